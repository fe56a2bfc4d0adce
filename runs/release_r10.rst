.. ============================================================================
.. release_r10.rst  make signoff of every level, commit 5875a3a
.. ============================================================================

==============================================================
Run record: make signoff of every level, release_r10 (5875a3a)
==============================================================

1 Result
========

``make signoff SIGNOFF_RECORD=--record`` was run on a fresh clone of commit
5875a3a with an empty build folder (``THREADS=8 SIGNOFF_JOBS=10
CHECK_THREADS=4 FLAT_JOBS=4``), from 13:14 to 16:44 UTC, with the sign-off
lock in a folder that did not exist at the start
(``SIGNOFF_LOCK=/var/cache/longan/release_r10lock/signoff.lock``). The
commit holds the power and area recovery of release 1.3 and the drop of
sector copies of an earlier use with the flat hold allowance on the core
scan ports (run record of copies of an earlier use). The run rebuilt both
levels from RTL to GDS, ran the whole sign-off of each with ``--record`` and
the project's own checks, then the bank map ECO of both levels and the
metal-only ECO of the register port with their sign-off runs and checks. It
ran to its end. The table below gives the verdict of each step.

===================================  ===============================================
Step                                 Result
===================================  ===============================================
rru_slice, whole sign-off            SIGNOFF PASS, 28 checks, record written
slice power and IR, one slice        PASS, 0.60% VDD and 0.55% VSS at 35.1 mW
bump list against the layout         PASS, 112 VDD and 136 VSS bumps
spare cells of both routed levels    PASS (16 groups in the slice, 24 in the block)
longan_rru, whole sign-off           SIGNOFF PASS, 29 checks, record written
equivalence, placed slice            EQUIVALENT (exit 0)
four-state reset                     PASS, no control output unknown in three starts
scan shift                           PASS, 37 chains shifted 128 bits each
flat timing, frozen                  PASS in func and shift at SS and FF
targets                              FAIL on tag RAM power at one beat per cycle
                                     (2.17 mW against 1.5 mW, listed open) and on
                                     the block's SLVT share (31.1% against 28%);
                                     utilization (56.44%), channels (5.04 um),
                                     clocks, workload power, level power (21.9
                                     and 206.2 mW), power goals and hold area pass
port tables                          PASS, both tables current
bank map ECO tree, synthesis,        PASS; the ECO stage's own timing at SS setup
layout                               +3.5 ps, hold +16.4 ps, at FF setup +87.3 ps,
                                     hold +0.8 ps
bank map ECO proof                   EQUIVALENT (exit 0)
rru_slice_eco, whole sign-off        SIGNOFF PASS, 29 checks, record written
block ECO DEF against the frozen     PASS, every section equal
longan_rru_eco, whole sign-off       SIGNOFF PASS, 30 checks, record written
flat timing, bank map ECO            PASS in func and shift at SS and FF
metal ECO tree, synthesis, plan,     PASS; 26 gates and two flops of the cone
layout, GDS                          mapped onto 29 spare cells, 48 nets rewired
longan_rru_metal_eco, whole          SIGNOFF FAIL on the design check alone (a
sign-off                             bench of 13 runs, at most 12); 29 checks pass
metal ECO equivalence with the       EQUIVALENT (exit 0)
patched RTL
four-state reset, metal ECO          PASS, no control output unknown in three starts
netlists
scan shift, metal ECO netlists       PASS, 37 chains shifted 128 bits each
flat timing, metal ECO               PASS in func and shift at SS and FF
===================================  ===============================================

Four of the five sign-off configurations gave SIGNOFF PASS. The metal ECO's
whole run passed 29 checks and failed its design check alone: its bench had
13 runs, and the check allows 12, since the stale_copy test had joined the
ten base tests, the stride test and the register port's ERROR test. Commit
9f753d2 leaves stale_copy out of the metal ECO's bench, whose RTL is the
bank map ECO's but for the register port, and its design and bench checks
then passed on this run's build (``signoff run --only design,bench``). The
targets check failed on two rows. The tag RAM power at one beat per cycle (2.17 mW against 1.5 mW)
is the open row of signoff/pending, as in release 1.2. The block's SLVT
share was 31.1% of 34,774 cells against the limit of 28%, a new miss of
this layout, so commit 5875a3a is not a release (section 3).

.. code-block:: text

   SIGNOFF PASS rru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS longan_rru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat: ok   func  SS  setup      9.2 ps  hold     27.7 ps  tns        0.0 ps
   flat: ok   func  FF  setup    190.5 ps  hold      5.5 ps  tns        0.0 ps
   flat: ok   shift SS  setup    370.0 ps  hold     31.1 ps  tns        0.0 ps
   flat: ok   shift FF  setup    626.9 ps  hold      8.1 ps  tns        0.0 ps
   targets: FAIL slvt        rru_slice 14.1% SLVT of 28249 cells, longan_rru 31.1% SLVT of 34774 cells, at most 28%
   targets: FAIL power_one_slice fakeram7_64x256 at most 1.53 mW (u_slice6/u_bank0.u_ram), budget 2.5 mW;
            fakeregfile_128x64 at most 2.17 mW (u_slice6/u_tag_a.u_ram), budget 1.5 mW
   targets: ok   power_goals rru_slice 21.86 mW, goal at most 23.75 mW, longan_rru 206.17 mW, goal at most 218.50 mW
   targets: ok   hold_area   rru_slice 1719 hold buffers, 117.1 um2, goal at most 187.1 um2, longan_rru 1088 hold buffers, 90.5 um2, goal at most 210.8 um2
   SIGNOFF PASS rru_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   same_def: PASS, build/eco/longan_rru/8_eco.def holds the layout of build/longan_rru/8_final.def
   SIGNOFF PASS longan_rru_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat: ok   func  SS  setup      9.2 ps  hold     16.3 ps  tns        0.0 ps
   flat: ok   func  FF  setup    191.5 ps  hold      0.6 ps  tns        0.0 ps
   FAIL  design       13 of 14 items passed, 160 s
           fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL longan_rru_metal_eco (not signed off): 29 passed; failed: design; not applicable: antenna, rebuilt, faults, record
   equiv: exit 0
   flat: ok   func  SS  setup      9.3 ps  hold     16.3 ps  tns        0.0 ps
   flat: ok   func  FF  setup    190.9 ps  hold      0.6 ps  tns        0.0 ps
   signoff: some steps failed

The frozen slice's and block's DEFs are byte for byte those of the
development runs stale_s1 and stale_t7, and the slice ECO's frozen check
passed with the 224 moved cells listed from stale_s1.

2 Before and after
==================

The table below gives the main figures of release 1.2 (run release_r9) and
of this run, from their sign-off reports and the targets check.

=====================  ============  ============  ==============  ==============
Slice                  rru_slice     rru_slice     rru_slice_eco   rru_slice_eco
                       1.2           release_r10   1.2             release_r10
=====================  ============  ============  ==============  ==============
Placed cells           28,797        28,249        28,817          28,653
Cell area, um2         4,779.5       4,688.6       4,783.8         4,732.1
Utilization            56.89%        56.44%
Setup, func SS         +7.5 ps       +3.3 ps       +12.1 ps        +2.6 ps
Hold, func FF          +5.0 ps       +7.9 ps       +3.9 ps         +0.6 ps
Setup, shift SS        +5.41 ns      +5.40 ns      +5.41 ns        +5.40 ns
IR drop, VDD           0.48%         0.50%         0.48%           0.50%
Clock skew             18 ps         23 ps         18 ps           22 ps
Clock-pin slew, TT     34.8 ps       29.3 ps       34.8 ps         29.4 ps
Power, workload, TT    24.6 mW       21.9 mW       24.6 mW         22.0 mW
Hold buffers           3,284,        1,719,
                       267.3 um2     117.1 um2
SLVT share                           14.1%
Head latency, cycles   11            11            10              10
ECO cells added,                                   20, 34, 11      404, 2,876,
resized, moved                                                     224
Verdict                PASS          PASS          PASS            PASS
=====================  ============  ============  ==============  ==============

=====================  ============  ============  ==============  ==============  ==============  ==============
Block                  longan_rru    longan_rru    longan_rru_eco  longan_rru_eco  metal ECO       metal ECO
                       1.2           release_r10   1.2             release_r10     1.2             release_r10
=====================  ============  ============  ==============  ==============  ==============  ==============
Placed cells, own      34,771        34,774        34,771          34,774          34,771          34,774
Cell area, own, um2    5,211.8       5,151.6       5,211.8         5,151.6         5,211.8         5,151.6
Setup, func SS         +17.7 ps      +9.2 ps       +17.7 ps        +9.2 ps         +16.4 ps        +9.3 ps
Hold, func FF          +5.7 ps       +7.3 ps       +5.6 ps         +7.7 ps         +5.6 ps         +7.7 ps
Setup, shift SS        +288 ps       +370 ps       +288 ps         +370 ps         +288 ps         +370 ps
IR drop, VDD           1.30%         1.09%         1.30%           1.09%           1.30%           1.09%
Clock skew             23 ps         30 ps         23 ps           30 ps           23 ps           30 ps
Clock-pin slew, TT     26.4 ps       28.8 ps       26.4 ps         28.8 ps         26.5 ps         28.8 ps
Power, workload, TT    228.3 mW      206.2 mW      228.6 mW        207.1 mW        228.6 mW        207.1 mW
Hold buffers           3,733,        1,088,
                       301.2 um2     90.5 um2
SLVT share             under 28%     31.1%
Head latency, cycles   11            11            10              10              10              10
Flat, func SS setup    +6.5 ps       +9.2 ps       +5.9 ps         +9.2 ps         +5.8 ps         +9.3 ps
Flat, func FF hold     +10.4 ps      +5.5 ps       +10.0 ps        +0.6 ps         +10.0 ps        +0.6 ps
Verdict                PASS          PASS          PASS            PASS            PASS            FAIL
=====================  ============  ============  ==============  ==============  ==============  ==============

The slice draws 21.86 mW at the workload, 2.71 mW under release 1.2, and
the block 206.17 mW, 22.1 mW under it, both under the recovery goals of
23.75 and 218.5 mW that the targets check holds. The hold buffers take
117.1 um2 in the slice and 90.5 um2 in the block, under the goals of 187.1
and 210.8 um2 (70% of release 1.2's).

3 SLVT share
============

The targets check counts the flavour of every standard cell in each final
netlist. The block had 12.8% SLVT cells after its clock tree (3,596 of
28,040) and 31.1% after its route stage (10,832 of 34,774). With area priced
low for the repairs on routes (run record of copies of an earlier use,
section 3), the repair on global routes chose SLVT buffers for most of the
6,700 cells that it added. The slice had 14.1%.

From commit a037d3a the route stage swaps SLVT cells whose output has at
least 60 ps of setup slack to the LVT cell of the same size, which keeps
footprint, pins and wires, the cell with the most slack first, until 26%
remain. In a development run from the same clock tree (stale_t8) it swapped
1,791 of 10,832 SLVT cells, the final netlist held 26.0% SLVT by the
targets check's count, and sign-off's slack and electrical checks gave
+9.2 ps setup and +7.3 ps hold with no pin over its limits, as before the
swap. Run release_r11 of commit a5de0dd was the first whole sign-off run
to take that commit (run record of release_r11).

4 Not run
=========

``make handoff-frozen`` wrote the views of both frozen levels beside the
run. ``make handoff-eco``, ``handoff-metal`` and ``make handoff`` were not
run, since this commit is not a release.

The picture of the routed block in the README is this run's, written by
``make picture-routed-top``, and the excerpts of the five sign-off reports
in runs/ and runs/signoff.csv are this run's as well.
