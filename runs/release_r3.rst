.. ============================================================================
.. release_r3.rst  make signoff of every level, release 1.0
.. ============================================================================

=====================================================================
Run record: make signoff of every level, release_r3 (release 1.0)
=====================================================================

1 Result
========

``make signoff SIGNOFF_RECORD=--record`` was run on a fresh clone of commit
c3f2c09 with an empty build folder (``THREADS=8 SIGNOFF_JOBS=10
CHECK_THREADS=4 FLAT_JOBS=4``, from 19:13 to 21:37 UTC, 144 minutes). It
rebuilt the slice and the block from RTL to GDS, ran the whole sign-off of
each, the
single-slice power and IR run and the project's own checks, and then the
bank map ECO of both levels with their own whole sign-off runs and flat
timing. Every whole run wrote its figures to runs/signoff.csv, so its record
check reads N/A. Commit c3f2c09 is release 1.0. The table below gives the
verdict of each step.

==================================  ===============================================
Step                                Result
==================================  ===============================================
rru_slice, whole sign-off           SIGNOFF PASS, 28 checks, record written
slice power and IR, one slice       PASS, 0.51% VDD and 0.45% VSS at 42.3 mW
bump list against the layout        PASS, 112 VDD and 136 VSS bumps
longan_rru, whole sign-off          SIGNOFF PASS, 29 checks, record written
equivalence, placed slice           EQUIVALENT (exit 0)
four-state reset                    PASS, no control output unknown in three starts
scan shift                          PASS, 37 chains shifted 128 bits each
flat timing, frozen                 PASS in func and shift at SS and FF
targets                             FAIL on tag RAM power at one beat per cycle
                                    (2.17 mW against 1.5 mW, listed open);
                                    utilization (56.19%), channels
                                    (5.04 um), SLVT, clocks, workload power
                                    and clock slew pass
port tables                         PASS, both committed tables current
ECO tree, synthesis, layout         PASS; fold 20 cells and 54 nets, repair
                                    76 and 6 cells
ECO proof against the patched RTL   EQUIVALENT (exit 0)
rru_slice_eco, whole sign-off       SIGNOFF PASS, 29 checks, record written
ECO block DEF against the frozen    PASS, every section equal
longan_rru_eco, whole sign-off      SIGNOFF PASS, 30 checks, record written
flat timing, ECO                    PASS in func and shift at SS and FF
==================================  ===============================================

.. code-block:: text

   SIGNOFF PASS rru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS longan_rru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   targets: FAIL power_one_slice fakeram7_64x256 at most 1.53 mW (u_slice6/u_bank0.u_ram), budget 2.5 mW;
            fakeregfile_128x64 at most 2.17 mW (u_slice6/u_tag_a.u_ram), budget 1.5 mW
   == FAILED: make --no-print-directory check-targets
   SIGNOFF PASS rru_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   same_def: PASS, build/eco/longan_rru/8_eco.def holds the layout of build/longan_rru/8_final.def
   SIGNOFF PASS longan_rru_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat: ok   func  SS  setup     15.4 ps  hold     28.5 ps  tns        0.0 ps
   flat: ok   func  FF  setup    191.0 ps  hold     10.2 ps  tns        0.0 ps
   signoff: some steps failed

``make signoff`` ended with status 2, from the targets check alone. Of its
steps, only check-targets failed, on the tag RAM power row, which is the
only row of signoff/pending.

The slice, block and ECO slice layouts are byte for byte those of release_r2
(the final DEFs have the same MD5 sums), since the RTL, the scripts and the
tools are unchanged and every stage runs with pinned thread counts. What
changed since release_r2 is the testbench (``+test=latency`` and
``+test=credits``), the ECO's flat timing inputs, and the number of flat
sessions run side by side.

2 Figures
=========

The table below gives the main figures of the four configurations, from
their sign-off reports.

==========================  ================  ================  ================  ================
Figure                      rru_slice         rru_slice_eco     longan_rru        longan_rru_eco
==========================  ================  ================  ================  ================
Outline, um                 164.16 x 132.03   164.16 x 132.03   671.81 x 312.66   671.81 x 312.66
Die area, um2               21,674            21,674            210,049           210,049
Synthesized cells           29,829            29,347            20,595            20,595
Placed cells                35,598            35,618            37,332            37,332
Cell area, um2              5,332             5,336             5,265             5,265
Utilization                 56.19%            56.21%
Setup, func SS              +7.2 ps           +17.2 ps          +9.6 ps           +9.6 ps
Hold, func FF               +6.4 ps           +6.4 ps           +10.1 ps          +10.1 ps
Setup, shift SS             +5.41 ns          +5.42 ns          +412 ps           +412 ps
IR drop, VDD / VSS          0.41% / 0.39%     0.41% / 0.39%     1.47% / 1.42%     1.47% / 1.42%
Clock skew                  14 ps             14 ps             23 ps             23 ps
Clock-pin slew, TT          28.9 ps           28.9 ps           31.6 ps           31.6 ps
Power, workload, TT         30.4 mW           30.5 mW           277.4 mW          277.7 mW
Coverage, lines             98.4%             98.4%             98.6%             98.6%
Coverage, branches          97.9%             97.9%             97.6%             97.6%
Mutants, all                29 of 30          29 of 30          27 of 30          27 of 30
Mutants, control            17 of 20          17 of 20          19 of 20          19 of 20
Slice rate, sectors/kcycle  1000              1000              1000              1000
Stride, sectors/kcycle      n/a               1000              n/a               1000
Head latency, cycles        11                10                11                10
DRC, LVS                    clean             clean             clean             clean
Verdict                     PASS              PASS              PASS              PASS
==========================  ================  ================  ================  ================

The frozen configurations' bench has no stride test, and on the frozen RTL
the stride test gives 630 sectors per 1000 cycles (release_r2, section 5).
The block's placed cells are 37,332 of its own and 8 x 35,598 in the
slices, 322,116 in all, which the specification, section 12.4, breaks down.
The worst setup and hold paths of every level are those listed in the
record of release_r2, section 3, since the netlists and layouts are the
same and every timing figure of the reports agrees with that run's.

3 Head latency
==============

``+test=latency`` now sends 18 arrival cases of a line's two halves, each
eight times over both settings of the critical-chunk control: both halves in
one flit with the first-sent half in either slot, and either half first with
the other one to four cycles later, the earlier half in either slot.
``FIGURE head_latency_cycles`` is the largest latency over all of them, as
the specification, section 8.1, defines it. The table below gives the
bench's figures of each case in cycles, first beat and second beat, on the
frozen bank map and after the ECO, from the RTL runs of the sign-off
configurations' bench checks.

=================================================  ===========  ===========
Case                                               Frozen map   After ECO
=================================================  ===========  ===========
both halves in one flit, first-sent in slot 0      9, 10        9, 10
both halves in one flit, first-sent in slot 1      10, 11       9, 10
first-sent half first, other 1 cycle later         9, 9         9, 9
first-sent half first, other 2 cycles later        9, 10        9, 9
first-sent half first, other 3 or 4 cycles later   9, 9         9, 9
other half first, first-sent 1 to 4 cycles later   9, 10        9, 10
``FIGURE head_latency_cycles``                     11           10
=================================================  ===========  ===========

Either slot of the earlier half gives the same figures in every gap case.
The figures equal the specification's table in section 8.1, and the bound
of 13 cycles holds with 2 cycles to spare. Review finding V3 is closed by
this figure.

The held case of review finding V1 runs after the figure and stays out of
it. Seven flits, each with second halves of two lines in bank 0 of slice 0,
are sent back to back and then one flit with the first half of a line of
idle slice 1. The first four issue at once on slice 0's eight credits, the
next three wait for credits that bank 0 returns one a cycle, and slice 1's
flit waits behind them in the flit buffer. The bench takes each flit's
arrival and its issue (the link credit pulse) and checks that the first
beat's latency equals its latency alone plus the cycles by which its issue
came later than alone:

.. code-block:: text

   held link: flit for idle slice 1 behind seven for bank 0 of slice 0 waited 5 cycles, first beat 14 cycles (9 alone)

Both the frozen and the ECO bench print this line. The check was seen to
fail on a copy of the bench that expects one cycle more.

4 Flat timing
=============

Flat timing reads both netlists and the parasitics of every slice copy in
one sta session for each mode and corner, four sessions at a time (each
took up to 9.6 GB). The frozen sessions read the netlists and the
parasitics of each corner that the rru_slice and longan_rru sign-off runs
wrote. The ECO's sessions now read those of the rru_slice_eco and
longan_rru_eco runs in the same way; in release_r2 they took the block's
parasitics from the ECO stage's own single extraction, for both corners.
The table below gives the result of each session beside release_r2's.

==========  ======  ===========  ===============  ===============  ===============  ===============
Layout      Mode    Run          SS setup         SS hold          FF setup         FF hold
==========  ======  ===========  ===============  ===============  ===============  ===============
frozen      func    release_r2   +15.3 ps         +28.5 ps         +191.2 ps        +10.2 ps
frozen      func    release_r3   +15.3 ps         +28.5 ps         +191.2 ps        +10.2 ps
frozen      shift   release_r3   +412.4 ps        +28.5 ps         +649.9 ps        +10.2 ps
ECO         func    release_r2   +11.6 ps         +29.6 ps         +193.2 ps        +10.6 ps
ECO         func    release_r3   +15.4 ps         +28.5 ps         +191.0 ps        +10.2 ps
ECO         shift   release_r2   +404.2 ps        +29.6 ps         +647.6 ps        +10.6 ps
ECO         shift   release_r3   +412.4 ps        +28.5 ps         +649.9 ps        +10.2 ps
==========  ======  ===========  ===============  ===============  ===============  ===============

The table below gives the mean clock arrival of the top's registers and of
each slice's in mode func, in ps, for the ECO in both runs and for the
frozen layouts in this run (flat_timing clock tables).

==========  ==================  ==================  ==================
Level       ECO, release_r2     ECO, release_r3     Frozen, release_r3
==========  ==================  ==================  ==================
SS, top     591.5               610.6               610.6
SS, slices  578.9 to 585.4      600.1 to 609.3      600.0 to 609.3
SS, spread  12.7                10.6                10.6
FF, top     371.6               392.6               392.6
FF, slices  364.6 to 369.4      387.8 to 394.3      387.8 to 394.3
FF, spread  6.9                 6.4                 6.4
==========  ==================  ==================  ==================

With the sign-off parasitics the ECO's clock arrivals agree with the frozen
ones to 0.1 ps at both corners, as they must on the same block DEF, and the
spread is 10.6 ps at SS and 6.4 ps at FF (bound 15 ps). The 20 ps offset of
release_r2 came from the ECO stage's own extraction of the block, which
release_r2 read for both corners. The ECO's flat slacks now differ from the
frozen ones only where the ECO slice's own netlist and parasitics differ:
setup at SS binds on the flit input into the top's flit register (15.4 ps
against 15.3 ps frozen) and hold at FF on the AHB address input
``ahb_haddr[4]`` (10.2 ps in both). The ECO flat target of this commit was
also run on release_r2's sign-off outputs before this run, and its func
sessions read the same figures at SS and FF.

The table below gives, for each slice copy of the ECO layouts, the worst
slack of the paths that enter and leave it, in ps, in mode func at SS and
FF, with the parasitics of the sign-off runs. The frozen layouts' table is
that of release_r2, section 4, figure for figure.

========  ========  =======  ========  =======  ========  =======  ========  =======
Slice     SS in     SS in    SS out    SS out   FF in     FF in    FF out    FF out
          setup     hold     setup     hold     setup     hold     setup     hold
========  ========  =======  ========  =======  ========  =======  ========  =======
u_slice0  19.7      52.6     141.9     73.5     191.9     21.6     309.8     23.2
u_slice1  25.6      46.2     172.2     58.4     196.7     16.4     306.8     18.2
u_slice2  20.0      52.4     193.0     55.7     192.4     21.2     311.8     20.3
u_slice3  17.5      55.1     195.8     54.2     191.0     22.7     313.0     19.9
u_slice4  19.6      52.7     133.8     77.3     191.9     21.6     305.8     25.0
u_slice5  25.7      46.0     119.2     60.6     196.8     16.3     306.6     19.2
u_slice6  20.0      52.3     192.8     58.2     192.5     21.1     311.5     17.8
u_slice7  17.5      55.0     195.5     54.5     191.3     22.3     312.7     20.3
========  ========  =======  ========  =======  ========  =======  ========  =======

The tightest crossing of the ECO is setup into ``ret_ready`` at SS,
17.5 ps (17.4 ps frozen; release_r2 read 18.1 ps on the stage's own
extraction), and hold into ``ret_ready`` at FF, 16.3 ps (16.5 ps frozen;
21.7 ps in release_r2). The one set of slice port budgets holds for all
eight copies.

5 ECO
=====

The ECO is the bank map patch of the specification, section 16, laid out by
scripted stages on the frozen routed slice and then timed at the block on
the ECO slice's views (flow/eco.mk). Its stages gave what they gave in
release_r2: the fold added 20 cells and rerouted 54 nets, the two repair
rounds added or resized 76 and 6 cells, and the ECO netlist was proved
equal to the patched RTL. The table below gives the figures before and
after at both levels, from the sign-off runs.

============================  ==========  ==========  ==========  ============
Figure                        rru_slice   ECO         longan_rru  ECO
============================  ==========  ==========  ==========  ============
Setup, func SS                +7.2 ps     +17.2 ps    +9.6 ps     +9.6 ps
Hold, func FF                 +6.4 ps     +6.4 ps     +10.1 ps    +10.1 ps
Setup, shift SS               +5.41 ns    +5.42 ns    +412 ps     +412 ps
Cells added (frozen check)                20                      0
Cells removed                             0                       0
Cells resized                             74                      0
Cells moved                               17                      not compared
Nets rerouted                             577                     not compared
Placed cells                  35,598      35,618      37,332      37,332
Stride, sectors per kcycle    630         1,000
Head latency, cycles          11          10          11          10
============================  ==========  ==========  ==========  ============

The slice's frozen table keeps ports, pins, pin order, outline and
placement, with the 17 cells that the repair resized (and the legalizer
moved by at most 1.35 um) under its except list. The block's frozen table
starts from the frozen block's final netlist and keeps ports, netlist and
clock tree; ``make check-eco-top-def`` found the block ECO's DEF equal to
the frozen one in every section. Unlike release_r2, the block ECO passed
its mutant check (27 of 30 and 19 of 20, with the bench's held-sector
episodes of 82b9f52), so all four configurations give SIGNOFF PASS.

6 Mutants
=========

The table below gives the sign-off command's mutant scores of the four
configurations, in the draw of all modules and in control logic, in
release_r2 and in this run.

=================  ================  ================  ===========================
Configuration      release_r2        release_r3        Survivors in release_r3
=================  ================  ================  ===========================
rru_slice          29/30, 17/20      29/30, 17/20      7; 98, 103, 109
longan_rru         26/30, 18/20      27/30, 19/20      2, 24, 25; 92
rru_slice_eco      29/30, 17/20      29/30, 17/20      7; 98, 103, 109
longan_rru_eco     25/30, 17/20      27/30, 19/20      2, 25, 26; 92
=================  ================  ================  ===========================

The frozen block's survivors 21 and 104 of release_r2 are caught by the
held-sector and near queue episodes that c3f2c09 brought from the ECO's
bench into the frozen bench (runs/stream_table_mutants.rst, section 4).
Survivors 2, 24, 25, 92, 98 and 103 are proved unobservable at the slice's
ports by ``make proof-stream-table``, which the command does not run, so
its score counts them. Slice survivor 7 holds tag copy B's read enable pin
high, changes no read, and can only be seen inside the design. Slice
survivor 109 was open at the time of the run. After it, the list invariant
behind its proof was shown inductive at the slice's 128 lines by 48 tasks,
one for each term and stream, and ``make proof-stream-table`` now proves
109 unobservable too (runs/stream_table_mutants.rst, section 4). The same
work found that the proof harness had held the mutated stream fixed, and
every mutant task was run again with it free and passed.

7 Hand-off views
================

The frozen views were written with ``make handoff-frozen
HANDOFF_THREADS=2`` on the run's build once both frozen layouts were
streamed (19:45 to 19:47 UTC), and the ECO views with ``make handoff-eco
HANDOFF_THREADS=2`` once the block ECO was streamed (20:54 to 20:56 UTC),
each beside the run's sign-off of the block. ``make handoff`` after the run
wrote nothing new: it found every view current against the stamps of its
sources. The files below are under build/handoff; none of them is
committed. Each Liberty view is of mode func and was written in a session of
its own corner, the SPEF of each corner comes from that session, and the SDC
of each mode was written with all three corners loaded. Every file has the
name and the size of release_r2's. The port tables that ``make
port-tables-check`` wrote there in the run equal the committed ones.

======================================  ===========  ===============
File                                    Bytes        Corners, modes
======================================  ===========  ===============
longan_rru/eco/longan_rru.gds           216,500,646  layout
longan_rru/eco/longan_rru.lef           575,381      SS session
longan_rru/eco/longan_rru.v             39,929,810   SS session
longan_rru/eco/longan_rru_ff.lib        8,347,066    FF, func
longan_rru/eco/longan_rru_ff.spef       101,051,544  FF
longan_rru/eco/longan_rru_func.sdc      1,497,884    func, SS TT FF
longan_rru/eco/longan_rru_shift.sdc     1,501,230    shift, SS TT FF
longan_rru/eco/longan_rru_ss.lib        8,742,556    SS, func
longan_rru/eco/longan_rru_ss.spef       101,051,551  SS
longan_rru/eco/longan_rru_tt.lib        8,759,782    TT, func
longan_rru/eco/longan_rru_tt.spef       101,051,546  TT
longan_rru/frozen/longan_rru.gds        216,266,716  layout
longan_rru/frozen/longan_rru.lef        575,381      SS session
longan_rru/frozen/longan_rru.v          39,929,810   SS session
longan_rru/frozen/longan_rru_ff.lib     8,346,872    FF, func
longan_rru/frozen/longan_rru_ff.spef    101,051,544  FF
longan_rru/frozen/longan_rru_func.sdc   1,497,884    func, SS TT FF
longan_rru/frozen/longan_rru_shift.sdc  1,501,230    shift, SS TT FF
longan_rru/frozen/longan_rru_ss.lib     8,743,179    SS, func
longan_rru/frozen/longan_rru_ss.spef    101,051,551  SS
longan_rru/frozen/longan_rru_tt.lib     8,759,947    TT, func
longan_rru/frozen/longan_rru_tt.spef    101,051,546  TT
rru_slice/eco/rru_slice.gds             75,506,626   layout
rru_slice/eco/rru_slice.lef             149,973      SS session
rru_slice/eco/rru_slice.v               16,685,563   SS session
rru_slice/eco/rru_slice_ff.lib          2,547,220    FF, func
rru_slice/eco/rru_slice_ff.spef         61,948,890   FF
rru_slice/eco/rru_slice_func.sdc        460,770      func, SS TT FF
rru_slice/eco/rru_slice_shift.sdc       461,724      shift, SS TT FF
rru_slice/eco/rru_slice_ss.lib          2,362,902    SS, func
rru_slice/eco/rru_slice_ss.spef         61,948,803   SS
rru_slice/eco/rru_slice_tt.lib          2,544,144    TT, func
rru_slice/eco/rru_slice_tt.spef         61,948,847   TT
rru_slice/frozen/rru_slice.gds          75,270,412   layout
rru_slice/frozen/rru_slice.lef          149,973      SS session
rru_slice/frozen/rru_slice.v            16,685,467   SS session
rru_slice/frozen/rru_slice_ff.lib       2,547,983    FF, func
rru_slice/frozen/rru_slice_ff.spef      61,916,895   FF
rru_slice/frozen/rru_slice_func.sdc     453,146      func, SS TT FF
rru_slice/frozen/rru_slice_shift.sdc    454,100      shift, SS TT FF
rru_slice/frozen/rru_slice_ss.lib       2,362,977    SS, func
rru_slice/frozen/rru_slice_ss.spef      61,916,808   SS
rru_slice/frozen/rru_slice_tt.lib       2,544,213    TT, func
rru_slice/frozen/rru_slice_tt.spef      61,916,855   TT
======================================  ===========  ===============

8 Not run or not judged
=======================

The stream-table proofs (``make proof-stream-table``), the stride runs and
``make handoff`` ran apart from ``make signoff``; the stride rates are
those of release_r2, section 5, on the same RTL and patches (630 frozen,
1,000 ECO), and the ECO bench check of this run gave
``bench_stride_sectors_per_kcycle`` 1000 (head latency under the
stride load 22 cycles). The block's worst paths are
those of its own sign-off reports, which time the slices by their views;
the flat worst paths of the block were not listed. The DRC deck of the
block ran on 436 of the die's 2,176 windows, as the command draws them. The
SRAMs have typical views only, so every power and timing figure that rests
on them is an estimate. The tag RAM power target at one beat per cycle is
missed and listed in signoff/pending; the targets check fails on it alone,
so ``make signoff`` ends with a failed step and the design is not signed
off on that target.
