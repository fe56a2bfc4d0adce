.. ============================================================================
.. stale_copies.rst  sector copies of an earlier use, and the layouts after
.. ============================================================================

===============================================================================
Run record: copies of an earlier use and the new layouts (stale_s1 to stale_t8)
===============================================================================

1 Fault and mend
================

A sector that waited between the link port and the slice's arrival check
(S3) was checked against whatever use its line was in when it arrived
there. A copy of a half, sent while its line was still allocated, could wait
in the flit buffer behind flits held for another slice's credits, or in the
slice's sector queue behind sectors and release reads of its bank, while the
line was freed by its last beat and allocated again. It was then written as
a half of the new use, or made the new use's own half count as a duplicate.

The mend marks such sectors on their way (Longan-RRU specification,
sections 4.6 and 5.3; interface, sections 3 and 9.1). Each column register
takes its two slices' taken last beats (valid and line), one edge later. T1
and the four buffer entries compare their sectors with all eight in every
cycle, the mark follows the sector into the issue register, the column
register adds a take seen in T3, and the slice receives the mark on its new
port ``in_stale``. The slice compares S1 with the takes of the last two
cycles, and its queue entries and S3 with the last cycle's. A marked sector
finds its line unallocated at S3, so it is dropped and counted in
CNT_UNALLOC. The first version of the mend dropped the marked sector but
still let it set its line's arrival bit, which the bench found (section 2);
the per-line set terms now leave marked sectors out.

2 Test
======

The bench's test ``+test=stale_copy`` makes both cases of the fault: a copy
of slice 5's line 88 that waits in the sector queue behind six sectors whose
beats read its bank, and a copy of slice 1's line 124 that waits in the flit
buffer behind flits that have used all of slice 4's credits. It fails unless
the copy reaches the line check at least four cycles after the line's new
allocation was on the port, checks every beat against the model, and then
expects CNT_UNALLOC 1 and CNT_DUPLICATE 0. The model gives each line a use
number and counts a copy of an arrived half when the slice checks it. The
simulator's runs gave:

.. code-block:: text

   commit 43a6198 (before the mend)
   BENCH FAIL: stale_copy: cycle 399: slice 5 line 88 half 1: ret_data b8c48ab2..., expected ca26e936...
   BENCH FAIL: stale_copy: cycle 360: slice 1 line 124: beat for half 0, whose sector has not arrived
   commit 49b7abe (marks, arrival bit still set by a marked copy)
   BENCH FAIL: stale_copy: cycle 399: slice 5 line 88 half 1: ret_data a82f6976..., expected ca26e936...
   commit 9716239 and later
   BENCH PASS (seeds 1, 2, 3 and 5; the ten other tests pass)

On the frozen bank map the copy is checked 11 cycles (queue case) and 6
cycles (buffer case) after the new allocation reaches the slice, and under
the bank map ECO 4 and 2 cycles. The test passes in the trees of both ECOs.
A copy on the port in the cycle of its line's last take, and a copy checked
at the edge of the take, are predicted by the model but not made by the
test.

3 Layout runs
=============

Both levels were laid out again on the new RTL with the flat hold allowance
on every ``core_clk`` port, the core scan ports included. The table below
gives each run of the block, with the flow's figures after its routed repair
and, where run, sign-off's (``signoff run --only slack``).

=========  =============================================  ====================  ====================
Run        Change                                         Flow, setup / hold    Sign-off, setup / hold
=========  =============================================  ====================  ====================
stale_t1   marks in the strip, slice views without the    +10.7 / +6.4 ps
           arrival bit fix
stale_t2   the same on the fixed slice's views            -47.7 / +6.0 ps       -30.7 / +4.9 ps
stale_t3   issue register moved to the middle of the      not routed
           strip
stale_t4   issue register held in a placement region      placer stopped
stale_t5   area price of 20% for 1% of the period from    clock balance failed
           placement on
stale_t6   area price of 20% on the route stage only      +12.7 / +5.5 ps       +9.2 / -0.6 ps
stale_t7   stale_t6 and a routed hold margin of 10 ps     +11.1 / +10.1 ps      +9.2 / +7.3 ps
stale_t8   stale_t7 and SLVT cells with slack swapped to  +11.1 / +10.2 ps      +9.2 / +7.3 ps
           LVT after the routed repair
=========  =============================================  ====================  ====================

In stale_t2 the sector bus from the issue register at the west end to the
bank of column 3 (about 575 um) missed setup on all of its bits, by 30 to
37 ps, and the register port's error counts from column 0 to the east end by
as much. The repair on global routes ended at -59.3 ps, detailed routing at
-87.2 ps, and the routed repair stopped at -47.7 ps with the note that
further steps cost more area than its price allowed, with 26,000 um2 of
the strip free. Moving the issue register's 532 flops between the banks of
columns 1 and 2 (stale_t3) put both the buffer's read and the bus to
column 0 through the same stretch of the strip, and the router gave up
with 133,131 violations. A placement region for them (stale_t4) stopped the
placer with an internal error. With the area price set from placement on
(stale_t5), the slices' clocks could no longer be balanced to the strip
within 10 ps. With it on the route stage only (stale_t6), the repair on
global routes ended at -22.2 ps and the routed repair at +12.7 ps, with no
pin over its limits.

Sign-off then read hold at FF 6.4 ps under the flow on the ports into the
slices: ``ret_ready[4]`` -0.6 ps (flow +5.8 ps), ``scan_in[31]`` +0.2 ps
(+5.5) and ``scan_in[15]`` +0.3 ps (+5.6). It takes the ports' reference at
FF 8 ps later than the flow's extraction does (343.0 against 335.2 ps). The
routed repair now aims hold 10 ps over zero (stale_t7), and sign-off then
read +9.2 ps setup and +7.3 ps hold, and +9.2 and +7.7 ps for the block
with the bank map ECO's slice.

Run release_r10 of stale_t7's commit then found the block at 31.1% SLVT
cells against the limit of 28% (run record of release_r10, section 3). The
route stage now swaps SLVT cells with 60 ps or more of setup slack to LVT
after its routed repair (stale_t8): 1,791 cells, which leaves 26.0%, with
sign-off's slack and electrical checks as in stale_t7.

The slice (stale_s1) routed at +5.6 ps setup and +4.6 ps hold in the flow,
and sign-off read +3.3 and +7.9 ps. The bank map ECO on it adds 404
cells, resizes 2,876 and moves 224, each by at most 2.98 um, so the frozen
check's list of moved cells was written again from that run. Its own stage timing
is +3.5 ps setup at SS and +0.8 ps hold at FF, and sign-off read +2.6 and
+0.6 ps.

Flat timing on the sign-off parasitics of stale_s1 and stale_t7 (``make
check-flat-timing``) passed in mode ``func``: +9.2 ps setup at SS and
+5.5 ps hold at FF, whose worst input hold is now +8.6 ps at
``u_slice7/scan_in[3]`` (run dev_r10: -3.2 ps there). In mode ``shift`` SS
passed (+370.0 ps setup, +31.1 ps hold); the FF session was killed when the
machine ran out of memory beside other runs, and was not run again before
the release run.
