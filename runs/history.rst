.. ============================================================================
.. history.rst  releases, their runs and superseded figures
.. ============================================================================

==========================
Longan-RRU release history
==========================

1 Releases
==========

Each release of Longan-RRU is a commit on which ``make signoff
SIGNOFF_RECORD=--record`` ran to its end on a fresh clone with an empty
build folder. The table below gives each release, its commit and the run
that made it.

=======  ========  ============  ==============================================
Release  Commit    Release run   State
=======  ========  ============  ==============================================
1.0      c3f2c09   release_r3    previous release, still builds from its own
                                 commit
1.1      d8bf716   release_r8    previous release, still builds from its own
                                 commit
1.2      de3f060   release_r9    previous release, still builds from its own
                                 commit
1.3      a5de0dd   release_r11   current release, tag RAM power open
=======  ========  ============  ==============================================

2 Release 1.0
=============

2.1 Release run
---------------

Commit c3f2c09 became release 1.0 with run release_r3 (run record of
release_r3). The whole sign-off runs of ``rru_slice``, ``longan_rru`` and
both ECO configurations gave SIGNOFF PASS. Every project check passed
except the targets check, which failed on the tag RAM power at one beat per
cycle (2.17 mW against 1.5 mW) alone. The block ECO passed its mutant check
in release_r3 (27 of 30), against 25 of 30 in release_r2.

2.2 Bank map ECO
----------------

On the patched RTL the stride test gave 1,000 sectors per 1000 cycles,
against 630 on the frozen design (run record of release_r2, section 5). The
ECO lowered the head latency from 11 to 10 cycles (run record of release_r3,
section 5). The RTL, the bank map patch and the stride test did not change
from release 1.0 to release 1.1, and release 1.1 repeats these figures.

2.3 Building release 1.0 again
------------------------------

Release 1.0 still builds from its own commit. Its ``make signoff`` needs the
folder of its sign-off lock file, /var/cache/longan, to exist, or
``SIGNOFF_LOCK`` set to a file in a folder that exists. From commit dbfd5fc
the recipe makes that folder itself.

3 Release 1.1
=============

3.1 Changes
-----------

Release 1.1 gates the clock of every register group of 4 to 32 bits that
shares an enable. The gates are inferred by synthesis from the RTL's
enables, so the gating changes neither the RTL, nor the testbench, nor the
mutant draw (Longan-RRU specification, section 10.2). The slice's power at the workload
fell from 30.4 mW (release_r3) to 24.0 mW (release_r8), the block's from
277.4 to 222.4 mW, and the outlines were drawn again at 56%.

The following were closed in release 1.1:

- The register clock gates of both levels, with their test enables on
  ``scan_en``. The flops of each enable are shared out among its gates by
  place, and each gate is set at the centre of its flops. The farthest flop
  lies at most 23.0 um from its gate in the slice and 25.2 um in the top,
  and the median is 5.0 and 7.2 um (``make report-gates``).
- The slice outline of 461 rows and the block outline of 297.54 um height.
- The power targets of 25.0 mW for the slice and 230 mW for the block, held
  by the targets check (``power_levels``).
- The slice's ``ret_ready`` budget of 700 ps, since the top's hold buffer on
  that input took the setup margin.
- The slew of the ``scan_en`` tree, repaired on global routes with the case
  lifted.
- The block's M8 straps, which now give the north port buffers a VDD strap.
- The sign-off lock's folder, which ``make signoff`` now makes.

The sector bus's repeaters were measured at 12.9 mW of the top's 31.4 mW in
run cg_top_r1, and three changes to their plan were weighed. None recovered
power without costing timing, and none was made (run record of register
clock gating, section 6).

3.2 Earlier release runs
------------------------

Runs release_r4 (commit 060997f), release_r5 (0e4a69d) and release_r6
(4d337c2) did not finish (run record of release_r7, section 1). Run
release_r7 of commit f88c4d4 passed the whole sign-off of both frozen levels
and of the slice ECO, and failed the pin table check on the header line of
the block's table, which was generated again after it. It was stopped in the
block ECO's whole sign-off run, before the ECO's flat timing (run record of
release_r7, sections 1 and 7). Release 1.0 stayed the signed-off release
until release_r8 ran to its end.

3.3 Release run
---------------

Release 1.1 is commit d8bf716, made by run release_r8 (run record of
release_r8). The run was ``make signoff SIGNOFF_RECORD=--record`` on a fresh
clone of d8bf716 with an empty build folder and a missing lock folder, from
13:12 to 15:46 UTC. The table below gives the verdict of each configuration.

==================  ================  =====================================
Configuration       Verdict           Checks
==================  ================  =====================================
``rru_slice``       SIGNOFF PASS      28 passed, record written
``longan_rru``      SIGNOFF PASS      29 passed, record written
``rru_slice_eco``   SIGNOFF PASS      29 passed, record written, stride
                                      1,000, head latency 10
``longan_rru_eco``  SIGNOFF PASS      30 passed, record written, stride
                                      1,000, head latency 10
==================  ================  =====================================

Of the project's own checks, the equivalence proof of the placed slice gave
EQUIVALENT, and the four-state reset, the scan shift through all 37 chains,
the bump list and both pin tables passed. Flat timing passed at SS and FF in
both modes for the frozen layouts and for the ECO. The ECO netlist was
proved equal to the patched RTL, and the block ECO's DEF equals the frozen
one. The targets check failed on the tag RAM power alone, as in release 1.0.

``make handoff-frozen`` and ``make handoff-eco`` wrote the 44 views of both
levels, frozen and ECO, beside the run on its build, and ``make handoff``
after it found all of them current. The commits after d8bf716 up to
8650bc6 changed documents, run records, a probe script and the ECO
picture's make target only.

3.4 Bank map ECO
----------------

The bank map ECO of the Longan-RRU specification, section 16, was applied
again to the release 1.1 databases. Its timing repair resizes 150 cells of
the slice, and the legalizer moves them and 20 neighbours, each by at most
2.32 um. The slice ECO's frozen check passes with those 170 cells listed,
the ECO netlist is proved equal to the patched RTL, and the block ECO's
routed DEF equals the frozen one (run record of release_r8, section 5).

The table below gives the ECO configurations' figures in release_r8.

==================  ======================================================
Configuration       Figures
==================  ======================================================
``rru_slice_eco``   29 checks, 312 cells added, 1,698 resized, 170 moved,
                    setup +11.5 ps, hold +4.1 ps, 24.1 mW
``longan_rru_eco``  30 checks, setup +6.0 ps, hold +10.6 ps, 223.3 mW
==================  ======================================================

Both gave a stride of 1,000 sectors per 1000 cycles and a head latency of
10 cycles. The ECO's flat timing passed at SS and FF in both modes, with
+2.7 ps of setup into ``u_slice5/ret_ready`` at SS as its tightest margin.
The picture below shows the routed ECO slice (``make eco-picture-slice``).

.. image:: ../doc/images/rru_slice_eco_routed.png
   :alt: Routed ECO slice

3.5 Figures against release 1.0
-------------------------------

The table below gives the target figures of release 1.0 (run release_r3)
beside those of release 1.1 (run release_r8). Timing is in mode ``func``
unless a row names mode ``shift``, with setup at SS and hold at FF.

========================================  ===============  ===============  ===============  ===============
Figure                                    Slice,           Slice,           Block,           Block,
                                          release_r3       release_r8       release_r3       release_r8
========================================  ===============  ===============  ===============  ===============
setup                                     +7.2 ps          +5.9 ps          +9.6 ps          +9.8 ps
hold                                      +6.4 ps          +4.4 ps          +10.1 ps         +10.6 ps
setup, shift                              +5.41 ns         +5.41 ns         +412 ps          +327 ps
static IR drop, VDD / VSS                 0.41% / 0.39%    0.27% / 0.26%    1.47% / 1.42%    1.38% / 1.19%
IR drop at one beat per cycle, VDD / VSS  0.51% / 0.45%    0.44% / 0.55%
clock-pin slew, TT                        28.9 ps          32.2 ps          31.6 ps          25.7 ps
outline, um                               164.16 x 132.03  164.16 x 124.47  671.81 x 312.66  671.81 x 297.54
die area, um2                             21,674           20,433           210,049          199,892
slice utilization                         56.19%           56.56%
power at the workload, TT                 30.4 mW          24.0 mW          277.4 mW         222.4 mW
cell area, um2 (block: its own)           5,332            4,714            5,265            5,114
cells as synthesized                      29,829           21,595           20,595           13,313
cells as placed (block: with slices)      35,598           28,724           322,116          265,226
flat timing, SS, setup / hold                                               +15.3 / +28.5    +5.8 / +38.1
flat timing, FF, setup / hold                                               +191.2 / +10.2   +197.1 / +10.6
flat timing, shift, hold at SS / FF                                         +28.5 / +10.2    +38.1 / +10.6
flat timing, setup into                                                     +17.4 ps         +5.8 ps
``u_slice5/ret_ready``
clock mean arrival spread, SS / FF                                          10.6 / 6.4 ps    15.9 / 12.3 ps
ECO flat timing, SS, setup / hold                                           +15.4 / +28.5    +2.7 / +37.9
ECO flat timing, FF, setup / hold                                           +191.0 / +10.2   +191.2 / +10.6
ECO flat timing, shift, hold at SS / FF                                     +28.5 / +10.2    +37.9 / +10.6
block ECO's own run, setup                                                  +9.6 ps          +6.0 ps
========================================  ===============  ===============  ===============  ===============

Flat timing figures without a unit are in ps. The head latency (11 cycles,
10 after the ECO), the link and slice rates, coverage and the mutant scores
are the same in both releases.

4 Release 1.2
=============

Release 1.2 adds 16 groups of 21 spare cells to each slice and 24 to the
block strip, four of them at the east end on ``fab_clk`` (Longan-RRU
specification, section 12.5), and takes one change through them as a
metal-only ECO: unmapped register offsets answer with the two-cycle ERROR
response (section 16.2). On the way the slice's scan outputs got buffers of
their own, the block's repair on extracted routes a setup margin of 10 ps,
and the slice's hold repair on estimates a margin of 13 ps instead of 15 ps,
which keeps the slice at 56.89% utilization (run record of the spare cell
base). The bank map ECO was laid out again on the new base, with 11 moved
cells listed in its frozen table instead of 170. The metal ECO maps 28 gates
and two flops onto 31 spare cells and rewires 51 nets, with no cell added,
moved, sized or removed (run record of the metal-only ECO).

Run release_r9 of commit de3f060, from 19:04 to 21:56 UTC, gave SIGNOFF
PASS in all five configurations, and every project check passed but the
targets check, on the tag RAM power row alone (run record of release_r9).
``make handoff`` wrote 55 views. Against release 1.1 the slice's setup
rose from +5.9 to +7.5 ps, the block's from +9.8 to +17.7 ps, the block's
own hold fell from +10.6 to +5.7 ps, and the block's power at the workload
rose from 222.4 to 228.3 mW.

5 Release 1.3
=============

Release 1.3 recovers power and area (run record of power recovery), drops
sector copies that were sent for an earlier use of their line, and gives
the flat hold allowance to the block's core scan ports (run record of
copies of an earlier use).

Run release_r10 of commit 5875a3a, from 13:14 to 16:44 UTC, gave SIGNOFF
PASS in four configurations. The metal ECO's whole run failed only its
design check, on a bench of 13 runs where 12 are allowed, and of the
project's checks only the targets check failed, on the tag RAM power row
and on the block's SLVT share, 31.1% against 28% (run record of
release_r10). Commit a037d3a swaps SLVT cells with setup slack to LVT after
the block's routed repair, and commit 9f753d2 keeps the metal ECO's bench
at 12 runs.

Run release_r11 of commit a5de0dd, from 17:29 to 20:25 UTC, gave SIGNOFF
PASS in all five configurations, and every project check passed but the
targets check, on the tag RAM power row alone; the block's SLVT share was
26.0% (run record of release_r11). Commit a5de0dd is release 1.3. Against
release 1.2 the slice's power at the workload fell from 24.6 to 21.9 mW and
the block's from 228.3 to 205.9 mW, and the hold buffers from 267.3 to
117.1 um2 in the slice and from 301.2 to 90.5 um2 in the block. The slice's
setup margin fell from +7.5 to +3.3 ps and the block's from +17.7 to
+9.2 ps; the thinnest hold is +0.6 ps, on a scan hop of the slice with the
bank map ECO.
