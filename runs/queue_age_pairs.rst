.. ============================================================================
.. queue_age_pairs.rst  sector queue age bits under the testbench
.. ============================================================================

==========================================
Run record: sector queue age-bit pairs
==========================================

1 Result
========

The sector queue orders its eight positions with a matrix of age bits, in
which ``older[a][b]`` is set when the sector at position a entered before
the one at b. The sign-off command draws its mutants from the netlist, one
fault on one pair of positions in one slice copy at a time, and earlier
draws hit two such faults that the bench missed (run record of stream table
and queue mutants, section 4). A probe of hand-mutated RTL found that the
bench of release 1.0 caught only 154 of 280 faults of five kinds on the 56
ordered pairs of positions in slice 0. Commit f1553c3 replaces the
held-sector episode with six fill patterns run from every position in every
slice, and the probe then catches 256 of 280 in each of the eight slice
copies and in the ECO's slice 0. The 24 that remain, the same in every
copy, are faults of the second pick on pairs five to seven positions apart.
They are proved unobservable at the queue's outputs under the slice's
credit bound, and the bound is proved for every slice (section 5).

2 Probe
=======

The probe wrote one copy of ``rtl/slice/sector_queue.sv`` for each fault,
acting only in the chosen slice copy, and ran the bench's tests of
designs/longan_rru.json in the simulator until one failed. A fault counts as
caught when a test fails, prints no BENCH PASS or runs out of time, and the
unmutated copy had to pass every test first. The kinds are given in the
table below, each for every ordered pair (a, b).

======  ==================================================================
Kind    Fault on ``older[a][b]``
======  ==================================================================
clear   never set, so a does not count as older than b
set     set when position a fills and b does not
head    ignored when b asks whether it heads its bank
first   ignored in the first pick of b
second  ignored in the second pick of b
======  ==================================================================

The probe is a diagnosis and not part of the repository, since scoring
mutants is the sign-off command's own check. Its figures below name the
bench that each run used, and the sign-off runs of section 4 give the
figures of record.

3 Episodes
==========

The old ``hold_pass`` held the oldest sector on four beat reads of its bank
while four flits filled the queue behind it, with the sectors of that bank
a chosen distance behind. It ran three pairs of positions in each slice.
Most of the survivors needed a sector held while four to seven positions
filled behind it across the wrap, or two ready sectors of other banks
beside it.

``hold_pass(turn, reads, pattern)`` now fills the queue of every slice
from position ``turn`` with one of six patterns, written in the bench as
strings of flits. A pattern gives each sector's bank relative to the held
one, and the reads give the banks that the stream heads read in the held
sector's first cycles. Every line is chosen through ``bank_of`` of the
reference model, so the same episodes serve the ECO's folded bank map and
eco/queue_episode.patch keeps only its ``queue_pass`` hunks. Sectors of the
held bank are halves of allocated lines and the others are of unallocated
lines 120 to 127, whose bits cover any line's. Two sectors taken as one
therefore lose an allocated half, so that line is never sent, or count one
unallocated sector fewer in the error counters. A half that leaves in one
cycle with another of its bank shows as a data mismatch on its beat. Each
pattern runs at all eight turns, 48 rounds of about 215 cycles.

The table below gives the probe's counts of caught faults, of 56 pairs each,
on the bench before (release 1.0) and after commit f1553c3. Every catch
after the change is in ``+test=credits``.

=======================  =====  ===  ====  =====  ======  =====
Tree and slice           clear  set  head  first  second  total
=======================  =====  ===  ====  =====  ======  =====
frozen, slice 0, before  37     48   21    33     15      154
frozen, slice 0, after   56     56   56    56     32      256
frozen, slice 7, before  34     45   19    28     16      142
frozen, slice 7, after   56     56   56    56     32      256
ECO, slice 0, before     42     46   31    38     18      175
ECO, slice 0, after      56     56   56    56     32      256
=======================  =====  ===  ====  =====  ======  =====

A last run of the probe on commit f1553c3 covered all eight slice copies
of the frozen tree, 2,240 faults, and caught 2,048. Every copy gave the
counts of the rows after the change, with the same 24 survivors.

In the four-state simulator ``+test=credits`` grows from 17,980 to 25,442
cycles on the frozen bench and from 17,972 to 26,110 on the ECO's. The
sign-off runs of section 4, which run the bench in Verilator, read 25,414
and 26,104 cycles. Both lie well inside the bench's watchdog. Most catches of the second-pick kind rest on the unallocated sector count,
which ``check_counters`` compares at the end of the test.

4 Sign-off runs
===============

The bench, coverage and mutant checks of all four configurations were run
on commit f1553c3 (``signoff run ... --only
lock,design,bench,coverage,mutants -j 5``). The table below gives their
figures beside release_r3's.

=================  ================  ================  ==================  ==================
Configuration      Mutants, r3       Mutants, now      Coverage, r3        Coverage, now
=================  ================  ================  ==================  ==================
rru_slice          29/30, 17/20      29/30, 17/20      98.4% / 97.9%       98.4% / 97.9%
longan_rru         27/30, 19/20      27/30, 19/20      98.6% / 97.6%       98.6% / 97.6%
rru_slice_eco      29/30, 17/20      29/30, 17/20      98.4% / 97.9%       98.4% / 97.9%
longan_rru_eco     27/30, 19/20      27/30, 19/20      98.6% / 97.6%       98.6% / 97.6%
=================  ================  ================  ==================  ==================

Each draw holds 13 to 18 sector queue mutants, and the bench catches all of
them both before and after, but for one in each slice draw that the command
proves equivalent. The scores therefore do not move, and the survivors are
those of release_r3.

5 Second pick, pairs five to seven apart
========================================

The 24 survivors drop the term ``older[a][b]`` from the second pick of
b, where b entered five, six or seven positions after a. ``make
proof-queue-pairs`` runs the queue beside a copy with one such term dropped,
with the same inputs from a reset edge, and proves by k-induction that the
two give the same outputs in every cycle (``leave``, the sector fields,
``leave_data`` and ``credit``). The data path is cut to one bit, since data
only passes from the lane store to the outputs under selects that never read
it. The harness asserts and proves the queue's own order invariants: the
count at most eight, the write pointer the read pointer plus the count,
sectors only between the pointers, and ``older`` a strict order that
matches the fill order for every two sectors present.

Every input is free but ``in_valid``, which the proof bounds with the
slice's credit loop. Each slice's sectors and credits go round a loop of
eight: the queue's count, its credit register, the column's credit
register, the strip's counter (reset to eight) and the three registers from
issue to the queue's input. So whenever the slice is out of reset, the
queue's count, the sectors arriving and the credits held in its credit
register add up to at most eight. A position that the read pointer passes
can then take a sector two cycles later at the earliest.

The table below gives the tasks of the target on commit 2cc78e0, which
took 3 min 54 s with ``-j 4``. The target reads each task's status and
fails on any task that ends otherwise, an undecided one included.

==============  ========================================  ========  ============
Tasks           Faults and bound                          Mode      Result
==============  ========================================  ========  ============
24 tasks pAB    the 24 survivors, credit bound            prove     all PASS
p12             ``older[1][2]``, which the bench catches  bmc 5     FAIL, step 3
held05          p05, count and arrivals at most eight     bmc 10    FAIL, step 8
own06           p06, the queue's own overflow check       bmc 10    FAIL, step 9
==============  ========================================  ========  ============

The last two tasks show that the bound carries the proof. With only the
count and the arrivals bounded, a sector enters a position the cycle after
the read pointer passes it. In the trace of held05 that sector enters
position 5, and a cycle later positions 7, 0 and 5 hold ready sectors of
three banks. The queue sends 7 first and 0 second, while the mutant picks 5
as a second sector as well, so the second sector's fields carry two sectors
at once. The reasoning that had been given for these pairs, that only one bank
is read in a cycle, missed a sector blocked by an older one of its bank
that leaves in the same cycle. The pairs five apart rest on the cycle that
a credit spends in the queue's credit register, and those six apart on a
position never being refilled in the cycle that frees it. Of the pairs
seven apart, p07 also passed under the queue's own check in a run outside
the target, and the other six were not run so.

The bound itself is proved by ``make proof-credit-loop``, which
``proof-queue-pairs`` runs first. Its harness holds the real core reset
synchronizer, the issue decision with the slices' credit counters
(``slot_decode``), the slice's column, the slice's input register and its
queue, with the slice's reset register repeated from ``rru_slice``. Flits,
the other slices' credits and the queue's read port are free, and every
register powers up free. The core reset is low in the first cycle and free
after it, sampled once a cycle, so it may come again at any time. One task
for each slice proves by k-induction that the queue's count, its arrivals
and its credit register add up to at most eight while the slice is out of
reset. The invariants behind it are asserted too. In normal operation the
loop's seven stages (the strip's counter, the column's credit register, the
issue and column sector registers, the arrivals, the count and the queue's
credit register) sum to exactly eight, and each of the six reachable phases
of the staggered reset has its own sum.

=============  =======================================================  ========  =============
Tasks          Assertion                                                Mode      Result
=============  =======================================================  ========  =============
s0 to s7       bound of eight, each slice                               prove     all PASS
bound7         bound of seven                                           bmc 24    FAIL, step 9
nocolumn       stages summed without the column's credit register       bmc 24    FAIL, step 9
pulse          bound of eight, clock and reset port free between edges  bmc 32    FAIL, step 29
=============  =======================================================  ========  =============

The whole target took 6 min 40 s with ``-j 4`` on commit 645f3d8, of which
the pulse task took about 3 minutes. The pulse task shows the one way round
the bound. A core reset pulse that falls between two clock edges clears the
top, whose synchronizer asserts at once, while the slice, which registers
its reset port, runs on and frees two positions. Once the top is released
the column passes those two credits to a strip that the reset has just
given eight, and the loop holds ten. The specification, section 9.2, asks
for a core reset of at least 32 ns, which spans many clock edges, so this
pulse lies outside the block's use.

6 Not checked
=============

The probe ran every slice copy of the frozen tree but only slice 0 of the
ECO's, and its counts before the change only for slices 0 and 7. Its
faults each drop or force one age term, while a fault of the sign-off
command, such as a fill condition held at one, may act on several terms at
once.
