.. ============================================================================
.. release_r11.rst  make signoff of every level, commit a5de0dd (release 1.3)
.. ============================================================================

=====================================================================
Run record: make signoff of every level, release_r11 (a5de0dd)
=====================================================================

1 Result
========

``make signoff SIGNOFF_RECORD=--record`` was run on a fresh clone of commit
a5de0dd with an empty build folder (``THREADS=8 SIGNOFF_JOBS=10
CHECK_THREADS=4 FLAT_JOBS=4``), from 17:29 to 20:25 UTC, with the sign-off
lock in a folder that did not exist at the start
(``SIGNOFF_LOCK=/var/cache/longan/release_r11lock/signoff.lock``). The
commit holds all of release 1.3: the power and area recovery, the drop of
sector copies of an earlier use with the flat hold allowance on the core
scan ports, the swap of SLVT cells with setup slack to LVT after the block's
routed repair (commit a037d3a) and the metal ECO's bench of 12 runs (commit
9f753d2). The run rebuilt both levels from RTL to GDS, ran the whole
sign-off of each with ``--record`` and the project's own checks, then the
bank map ECO of both levels and the metal-only ECO of the register port with
their sign-off runs and checks. It ran to its end. The table below gives the
verdict of each step.

===================================  ===============================================
Step                                 Result
===================================  ===============================================
rru_slice, whole sign-off            SIGNOFF PASS, 28 checks, record written
slice power and IR, one slice        PASS, 0.60% VDD and 0.55% VSS
bump list against the layout         PASS, 112 VDD and 136 VSS bumps
spare cells of both routed levels    PASS (16 groups in the slice, 24 in the block)
longan_rru, whole sign-off           SIGNOFF PASS, 29 checks, record written
equivalence, placed slice            EQUIVALENT (exit 0)
four-state reset                     PASS, no control output unknown in three starts
scan shift                           PASS, 37 chains shifted 128 bits each
flat timing, frozen                  PASS in func and shift at SS and FF
targets                              FAIL on tag RAM power at one beat per cycle
                                     alone (2.17 mW against 1.5 mW, listed open);
                                     SLVT share 14.1% and 26.0%, utilization
                                     (56.44%), channels (5.04 um), clocks,
                                     workload power, level power (21.9 and
                                     205.9 mW), power goals and hold area pass
port tables                          PASS, both tables current
bank map ECO tree, synthesis,        PASS; the ECO stage's own timing at SS setup
layout                               +3.5 ps, hold +16.4 ps, at FF hold +0.8 ps
bank map ECO proof                   EQUIVALENT (exit 0)
rru_slice_eco, whole sign-off        SIGNOFF PASS, 29 checks, record written
block ECO DEF against the frozen     PASS, every section equal
longan_rru_eco, whole sign-off       SIGNOFF PASS, 30 checks, record written
flat timing, bank map ECO            PASS in func and shift at SS and FF
metal ECO tree, synthesis, plan,     PASS; 26 gates and two flops of the cone
layout, GDS                          mapped onto 29 spare cells, 48 nets rewired;
                                     the stage's own timing at SS setup +11.1 ps,
                                     at FF hold +10.1 ps
longan_rru_metal_eco, whole          SIGNOFF PASS, 30 checks, record written
sign-off
metal ECO equivalence with the       EQUIVALENT (exit 0)
patched RTL
four-state reset, metal ECO          PASS, no control output unknown in three starts
netlists
scan shift, metal ECO netlists       PASS, 37 chains shifted 128 bits each
flat timing, metal ECO               PASS in func and shift at SS and FF
===================================  ===============================================

All five sign-off configurations gave SIGNOFF PASS. Of the project's checks
only the targets check failed, on the tag RAM power at one beat per cycle
(2.17 mW against 1.5 mW), the open row of signoff/pending, as in release
1.2, so ``make signoff`` ended with exit status 2. The block's SLVT share
was 26.0% of 34,774 cells (section 3). Commit a5de0dd is release 1.3.

.. code-block:: text

   SIGNOFF PASS rru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS longan_rru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat: ok   func  SS  setup      9.2 ps  hold     27.7 ps  tns        0.0 ps
   flat: ok   func  FF  setup    190.5 ps  hold      5.5 ps  tns        0.0 ps
   flat: ok   shift SS  setup    370.1 ps  hold     31.1 ps  tns        0.0 ps
   flat: ok   shift FF  setup    626.9 ps  hold      8.1 ps  tns        0.0 ps
   targets: ok   slvt        rru_slice 14.1% SLVT of 28249 cells, longan_rru 26.0% SLVT of 34774 cells, at most 28%
   targets: FAIL power_one_slice fakeram7_64x256 at most 1.53 mW (u_slice6/u_bank0.u_ram), budget 2.5 mW;
            fakeregfile_128x64 at most 2.17 mW (u_slice6/u_tag_a.u_ram), budget 1.5 mW
   targets: ok   power_goals rru_slice 21.86 mW, goal at most 23.75 mW, longan_rru 205.87 mW, goal at most 218.50 mW
   targets: ok   hold_area   rru_slice 1719 hold buffers, 117.1 um2, goal at most 187.1 um2, longan_rru 1088 hold buffers, 90.5 um2, goal at most 210.8 um2
   SIGNOFF PASS rru_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   same_def: PASS, build/eco/longan_rru/8_eco.def holds the layout of build/longan_rru/8_final.def
   SIGNOFF PASS longan_rru_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat: ok   func  SS  setup      9.2 ps  hold     16.3 ps  tns        0.0 ps
   flat: ok   func  FF  setup    191.5 ps  hold      0.6 ps  tns        0.0 ps
   SIGNOFF PASS longan_rru_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   equiv: exit 0
   flat: ok   func  SS  setup      9.3 ps  hold     16.3 ps  tns        0.0 ps
   flat: ok   func  FF  setup    190.9 ps  hold      0.6 ps  tns        0.0 ps
   signoff: some steps failed

2 Before and after
==================

The table below gives the main figures of release 1.2 (run release_r9) and
of this run, from their sign-off reports and the targets check. The slice's
and the slice ECO's DEFs are byte for byte those of run release_r10, so the
slice's figures are that run's as well.

=====================  ============  ============  ==============  ==============
Slice                  rru_slice     rru_slice     rru_slice_eco   rru_slice_eco
                       1.2           1.3           1.2             1.3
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
                       1.2           1.3           1.2             1.3             1.2             1.3
=====================  ============  ============  ==============  ==============  ==============  ==============
Placed cells, own      34,771        34,774        34,771          34,774          34,771          34,774
Cell area, own, um2    5,211.8       5,151.6       5,211.8         5,151.6         5,211.8         5,151.6
Setup, func SS         +17.7 ps      +9.2 ps       +17.7 ps        +9.2 ps         +16.4 ps        +9.3 ps
Hold, func FF          +5.7 ps       +7.3 ps       +5.6 ps         +7.7 ps         +5.6 ps         +7.7 ps
Setup, shift SS        +288 ps       +370 ps       +288 ps         +370 ps         +288 ps         +370 ps
IR drop, VDD           1.30%         1.09%         1.30%           1.09%           1.30%           1.09%
Clock skew             23 ps         30 ps         23 ps           30 ps           23 ps           30 ps
Clock-pin slew, TT     26.4 ps       28.8 ps       26.4 ps         28.8 ps         26.5 ps         28.8 ps
Power, workload, TT    228.3 mW      205.9 mW      228.6 mW        206.8 mW        228.6 mW        206.8 mW
Hold buffers           3,733,        1,088,
                       301.2 um2     90.5 um2
SLVT share             under 28%     26.0%
Head latency, cycles   11            11            10              10              10              10
Flat, func SS setup    +6.5 ps       +9.2 ps       +5.9 ps         +9.2 ps         +5.8 ps         +9.3 ps
Flat, func FF hold     +10.4 ps      +5.5 ps       +10.0 ps        +0.6 ps         +10.0 ps        +0.6 ps
Verdict                PASS          PASS          PASS            PASS            PASS            PASS
=====================  ============  ============  ==============  ==============  ==============  ==============

Against run release_r10 (commit 5875a3a) only the block's SLVT share
(31.1% there), its power at the workload (206.17 mW there, 207.06 mW with
either ECO), its setup slack (by 0.03 ps at most) and the metal ECO's wire
length (by 1 um) changed; every other figure above is the same.

The slice draws 21.86 mW at the workload, 2.71 mW under release 1.2, and
the block 205.87 mW, 22.4 mW under it, both under the recovery goals of
23.75 and 218.5 mW that the targets check holds. The hold buffers take
117.1 um2 in the slice and 90.5 um2 in the block, under the goals of 187.1
and 210.8 um2 (70% of release 1.2's).

3 SLVT share
============

The block's route stage swapped 1,791 of its 10,832 SLVT cells to LVT
after its routed repair, those with 60 ps or more of setup slack at their
outputs and the most slack first, and stopped at 26% (its log: ``slvt
share: 1791 of 10832 SLVT cells swapped to LVT, 26.0% SLVT of 34774
cells``). The targets check counted 26.0% SLVT in the block's final netlist
and 14.1% in the slice's, against the limit of 28%. The swap keeps each
cell's footprint, so the router's wires stand as they were. Sign-off's
slack and electrical checks of the block passed after it, at +9.2 ps of
setup and +7.3 ps of hold, the figures of run release_r10 before the swap,
and the block's power at the workload fell from 206.17 to 205.87 mW.

4 ECO scripts and patches
=========================

Both ECOs ran on this layout with every script and patch of eco/ and
flow/: the bank map ECO's five patches, its fold, repair and final stages on
the slice and its stage on the block, and the metal ECO's register port
patches, plan and stage. Each of them changed the tree or the layout that it
works on, so no ECO script or patch is left unused. Since run release_r10
only the metal ECO's design file changed (its bench of 12 runs).

5 Hand-off
==========

``make handoff-frozen`` and ``make handoff-eco`` (``HANDOFF_THREADS=2``)
ran beside the run on its build once each variant's GDS stood (from 18:10
and 19:38 UTC), ``make handoff-metal`` (``HANDOFF_THREADS=4``) after it, at
20:26, and ``make handoff`` then found every view current. It wrote 55
files under build/handoff, which are not committed: for each of the five
variants (``rru_slice`` frozen and ECO, ``longan_rru`` frozen, ECO and metal
ECO) the GDS, LEF and netlist, Liberty and SPEF at SS, TT and FF, and the
SDC of modes func and shift. The metal ECO's views, in bytes:

.. code-block:: text

   longan_rru.gds 212891696    longan_rru_ss.lib 9146022    longan_rru_ss.spef 111561798
   longan_rru.lef 575358       longan_rru_tt.lib 8729338    longan_rru_tt.spef 111561850
   longan_rru.v 39560726       longan_rru_ff.lib 8460018    longan_rru_ff.spef 111561849
   longan_rru_func.sdc 1404308 longan_rru_shift.sdc 1407654

6 Not run
=========

The slice ECO's and the metal ECO's utilization is not a check, since the
targets check reads the frozen slice. DRC ran on a drawn share of each die's
windows (45 of the slice's 221, 408 of the block's 2,040), as in every release. The SRAM views are
typical only, and the power figures that rest on them are estimates.

The picture of the routed block in the README is this run's, written by
``make picture-routed-top``; it is byte for byte the picture of run
release_r10, since the swap of section 3 moves no cell or wire. The
excerpts of the five sign-off reports in runs/ and runs/signoff.csv are this
run's.
