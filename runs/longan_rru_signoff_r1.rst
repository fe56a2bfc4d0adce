.. ============================================================================
.. longan_rru_signoff_r1.rst  first whole sign-off run of the block
.. ============================================================================

======================================
Run record: first whole block sign-off
======================================

1 Result
========

The first whole sign-off run of the block was made on the clean route of
the layout run record (band straps held back from the slice edges), with
the slice's GDS from its routed database. It took 56 minutes at six jobs,
most of it in the DRC deck. Twenty checks passed. The report's last line
reads:

.. code-block:: text

   SIGNOFF FAIL longan_rru (not signed off): 20 passed; failed: mutants,
   gatesim, routing, ir, drc, slack, electrical, levels; open: goals

The block's layout checks that passed include placement, grid, macros, LVS
and power (276 mW), and the timing checks sdc, constrained, exceptions,
clocks and corners. Equivalence with the synthesized netlist and with the
RTL both passed.

2 Failures and their causes
===========================

The table below lists each failing check, its figure and its cause.

===========  ====================================  ==============================================
Check        Figure                                Cause
===========  ====================================  ==============================================
routing      7,632 M5 shorts, 788 spacing          the configuration still named the slice's own
             markers, all at the slice edges       LEF, whose obstruction covers the pins; the
                                                   layout was routed against the opened copy
ir           VDD 5.48%, VSS 6.67% (limit 2.0%)     mesh straps of 1.6 um every 21.6 um, and 8 um
                                                   of M2 rail from the west port buffers to the
                                                   first M5 strap
drc          14,462 V6 spacing, 243 M6 width,      the M5 to M8 stacks of the grid: default V6
             44 M6 width-multiple markers          cut pitch, and M6 pads as tall as the M8 strap
slack        hold at FF -1.95 ps, ret_ready[3]     window of a few ps at the slices' ret_ready
                                                   pins (see the layout run record)
electrical   alloc_addr[28] without a buffer       a repair rebuilt logic onto the port net
gatesim      every run fails at                    the slice's stream assertion fails on the
             stream_table.sv:276                   top's bench from every start state
mutants      25 of 30 caught (83.3%, at least 85)  the bench misses five slice mutants
levels       slice run FAIL, RTL changed since     the slice's own whole run
goals        bench_slice_sectors_per_kcycle 959    slice ingress rate (already pending)
===========  ====================================  ==============================================

The last four belong to the slice and the bench, not to the block's
layout.

3 Fixes
=======

The following changes were made to the block's files after this run.

* The configuration names the opened slice abstract
  (``build/longan_rru/slice/rru_slice.lef``), which the layout was made
  with. The router's own check on that abstract had found no marker.
* The grid's M5 to M8 stacks take a cut pitch of 0.078 um and at most six
  rows of cuts, which keeps V6 spacing and M6 pad heights within the rules.
* The mesh straps are 2.0 um wide (the kit's most) every 10.8 um, and the
  first M5 strap stands 1.8 um from the west edge.
* After the repairs on global routes, every input port whose net no longer
  meets exactly one buffer gets one again, and the repair on extracted
  wires no longer rebuilds logic.

The first try at the grid, with M5 straps every 5.4 um and mesh straps
every 6.4 um, left -685 ps of setup after repair on global routes: the
stacks took so many M6 tracks that the long strip nets fell to M4 and drew
chains of small buffers. It was abandoned.
