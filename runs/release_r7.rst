.. ============================================================================
.. release_r7.rst  make signoff of every level, release 1.1
.. ============================================================================

=====================================================================
Run record: make signoff of every level, release_r7 (release 1.1)
=====================================================================

1 Result
========

``make signoff SIGNOFF_RECORD=--record`` was started on a fresh clone of
commit f88c4d4 with an empty build folder (``THREADS=8 SIGNOFF_JOBS=10
CHECK_THREADS=4 FLAT_JOBS=4``, at 10:58 UTC). The clone stood beside the
lock's folder, so the lock check compared the locked files. The sign-off lock
was set to a file in a folder that did not exist at the start
(``SIGNOFF_LOCK=/var/cache/longan/r7lock/signoff.lock``), and the recipe made
that folder before the first whole run. The run rebuilt the slice and the
block from RTL to GDS and ran the whole sign-off of each with ``--record``,
the single-slice power and IR run and the project's own checks, and was in
the block ECO's whole sign-off run when it was stopped at 12:50 UTC, so
that the work could land within the session. Release 1.1 is therefore not named yet: that needs
one such run of f88c4d4 to its end. The table below gives the verdict of each step
that the run reached.

==================================  ===============================================
Step                                Result
==================================  ===============================================
rru_slice, whole sign-off           SIGNOFF PASS, 28 checks, record written
slice power and IR, one slice       PASS, 0.44% VDD and 0.55% VSS at 36.6 mW
bump list against the layout        PASS, 112 VDD and 136 VSS bumps
longan_rru, whole sign-off          SIGNOFF PASS, 29 checks, record written
equivalence, placed slice           EQUIVALENT (exit 0)
four-state reset                    PASS, no control output unknown in three starts
scan shift                          PASS, 37 chains shifted 128 bits each
flat timing, frozen                 PASS in func and shift at SS and FF
targets                             FAIL on tag RAM power at one beat per cycle
                                    (2.17 mW against 1.5 mW, listed open);
                                    utilization (56.56%), channels (5.04 um),
                                    SLVT, clocks, workload power, level power
                                    (24.0 and 222.4 mW) and clock slew pass
port tables                         FAIL: the committed block table named the
                                    DEF of a development build in its header
                                    line; every row equals the run's
ECO tree, synthesis, layout         PASS; the ECO stage's own timing at SS setup
                                    +7.4 ps, hold +37.5 ps, at FF setup +83.2 ps,
                                    hold +6.6 ps
ECO proof against the patched RTL   EQUIVALENT (exit 0)
rru_slice_eco, whole sign-off       SIGNOFF PASS, 29 checks, record written
block ECO DEF against the frozen    PASS, every section equal
longan_rru_eco, ECO flat timing     stopped in the run
==================================  ===============================================

.. code-block:: text

   SIGNOFF PASS rru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS longan_rru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan: 37 chains shifted 128 bits each, all as expected
   flat: ok   func  SS  setup      5.8 ps  hold     38.1 ps  tns        0.0 ps
   flat: ok   func  FF  setup    197.1 ps  hold     10.6 ps  tns        0.0 ps
   flat: ok   shift SS  setup    327.3 ps  hold     38.1 ps  tns        0.0 ps
   flat: ok   shift FF  setup    629.5 ps  hold     10.6 ps  tns        0.0 ps
   targets: ok   power_levels rru_slice 24.0 mW, at most 25.0 mW, longan_rru 222.4 mW, at most 230.0 mW
   targets: FAIL power_one_slice fakeram7_64x256 at most 1.53 mW (u_slice6/u_bank0.u_ram), budget 2.5 mW;
            fakeregfile_128x64 at most 2.17 mW (u_slice6/u_tag_a.u_ram), budget 1.5 mW
   port-tables-check: doc/tables/longan_rru_ports.rst differs from the layout and constraints

So release_r7 could not have been the release run even to its end: the
block's pin table of commit f88c4d4 had been generated from the DEF of the
development run cg_top_r6 under its own path, which the table's header line
names, and the check compares whole files. Every row of the table equals the
run's, since the DEFs are byte for byte the same. The table is generated
again from the default path after the run, so that the next release run of
main compares equal. The run was stopped at 12:50 UTC in the block ECO's whole sign-off run.

Three earlier release runs of this job did not finish. release_r4 (commit
060997f, from 09:12) passed the whole sign-off of both frozen levels, the
single-slice run, the bump check, the equivalence proof of the placed slice,
the four-state reset and the scan shift, and then stopped in flat timing:
in mode shift sta passes no rising edge through a clock gate whose test pin
is held at 1, so every register behind a gate had no clock, and the session
failed on a mean arrival of minus infinity. A first fix lifted the case on
``scan_en`` in the shift sessions (commit 0e4a69d). Tried on release_r4's
build, those sessions then timed ``scan_en`` itself as data into every test
pin and failed by 5.0 ns of setup and 24.9 ps of hold on paths that are
static in shift, so the sessions now keep ``scan_en`` at 1 and hold only the
gates' test pins at 0 (commit f88c4d4). release_r5 (commit 0e4a69d) and
release_r6 (commit 4d337c2) were stopped in their first whole run: the first
when the slice ECO's frozen check, tried on release_r4's build, failed on its
list of moved cells, which named 17 cells of the release 1.0 layout (the
list now holds the 170 cells that the ECO moves on this layout, commit
4d337c2), and the second when the first shift fix was found to fail.

The slice's and the block's final DEFs of release_r4 and release_r7 are byte
for byte those of the development runs cg_slice_r3 and cg_top_r6 (same MD5
sums), which were made with other thread counts, so the layouts repeat.

2 Before and after
==================

The table below gives the main figures of the frozen levels in release 1.0
(run release_r3) and release 1.1 (this run), from their sign-off reports.
The ECO configurations were not reached (section 5).

==========================  ================  ================  ================  ================
Figure                      rru_slice 1.0     rru_slice 1.1     longan_rru 1.0    longan_rru 1.1
==========================  ================  ================  ================  ================
Outline, um                 164.16 x 132.03   164.16 x 124.47   671.81 x 312.66   671.81 x 297.54
Die area, um2               21,674            20,433            210,049           199,892
Synthesized cells           29,829            21,595            20,595            13,313
Placed cells                35,598            28,724            37,332            35,434
Cell area, um2              5,332             4,714             5,265             5,114
Utilization                 56.19%            56.56%
Setup, func SS              +7.2 ps           +5.9 ps           +9.6 ps           +9.8 ps
Hold, func FF               +6.4 ps           +4.4 ps           +10.1 ps          +10.6 ps
Setup, shift SS             +5.41 ns          +5.41 ns          +412 ps           +327 ps
IR drop, VDD / VSS          0.41% / 0.39%     0.27% / 0.26%     1.47% / 1.42%     1.38% / 1.19%
Clock skew                  14 ps             19 ps             23 ps             23 ps
Clock insertion             not recorded      186 ps            not recorded      588 ps
Clock-pin slew, TT          28.9 ps           32.2 ps           31.6 ps           25.7 ps
Power, workload, TT         30.4 mW           24.0 mW           277.4 mW          222.4 mW
Coverage, lines             98.4%             98.4%             98.6%             98.6%
Coverage, branches          97.9%             97.9%             97.6%             97.6%
Mutants, all                29 of 30          29 of 30          27 of 30          27 of 30
Mutants, control            17 of 20          17 of 20          19 of 20          19 of 20
Slice rate, sectors/kcycle  1000              1000              1000              1000
Head latency, cycles        11                11                11                11
DRC, LVS                    clean             clean             clean             clean
Verdict                     PASS              PASS              PASS              PASS
==========================  ================  ================  ================  ================

The block's placed cells are 35,434 of its own and 8 x 28,724 in the
slices, 265,226 in all (322,116 in release 1.0), which the specification,
section 12.4, breaks down.

The table below splits each level's power at the workload (typical corner)
by part, from the power check's instance table, grouped by cell and
register name. Release 1.0's split is that of its power table grouped the
same way. Logic and repeaters are given together, since the grouping of
inverters between them differs between the two splits. The slice's power
figure adds the six macros' budgets (13.0 mW) to the table's total.

==============================  ============  ============  ============  ============
Part                            Slice 1.0     Slice 1.1     Top 1.0       Top 1.1
==============================  ============  ============  ============  ============
registers with an enable        6.3           1.28          7.8           4.76
other registers                 1.6           1.66          1.6           1.62
register clock gates                          0.27                        1.09
clock tree buffers              3.3           1.78          3.2           2.47
logic, repeaters and repair     3.2           3.02          21.4          20.53
buffers
macros (Liberty)                3.0           2.98
**table total**                 **17.4**      **10.99**     **34.0**      **30.47**
power_mw of the run             30.4          24.0          277.4         222.4
==============================  ============  ============  ============  ============

All figures are in mW. The block's power_mw is its own cells' plus each
slice copy's, 8 x 24.0 + 30.47 = 222.4 mW. The slice's own cells and macros
fell from 17.4 to 11.0 mW against the target of 12.0 mW, and its power_mw
from 30.4 to 24.0 mW against 25.0 mW. The block fell from 277.4 to 222.4 mW
against 230 mW. In the slice the gates took the enabled registers' clock
pins from 6.3 to 1.3 mW and shrank the tree that drives them. The top's
enabled registers keep 4.8 mW, because its flit and column registers load on
most cycles of the workload, and its repeaters change little (section 6 of
the run record of register clock gating). The slice gained 1,656 hold
buffers (0.30 mW), since the gated registers take their clock later.

3 Timing
========

In mode func the slice's worst setup and hold paths at sign-off start at
its scan inputs, which carry no data in that mode, as in release 1.0. The
table below gives the worst paths of each level beside its worst functional
path, from the sign-off runs' reports (func, setup at SS, hold at FF).

=========  ====================================================  =========
Level      Path                                                  Slack
=========  ====================================================  =========
slice      worst setup, ``scan_in[3]`` to                        +5.9 ps
           ``u_ingress.sector_data[257]``/SI
slice      worst functional setup, ``ret_ready`` to              +18.3 ps
           ``u_return.skid_count[0]``/D
slice      worst hold, ``scan_in[3]`` to                         +4.4 ps
           ``u_ingress.sector_data[257]``/SI
slice      worst functional hold, ``in_half[1]`` to              +12.4 ps
           ``u_ingress.sector_half[1]``/D
top        worst setup and worst functional setup,               +9.8 ps
           ``ret_ready[5]`` to ``u_slice5/ret_ready``
top        worst hold, scan shift from                           +10.6 ps
           ``u_flit_ingress.buffer_bus[0][470]`` to ``[483]``
top        worst functional hold listed, ``ahb_haddr[3]`` to     +14.7 ps
           ``u_ahb_regs.counter_index[1]``/D (``fab_clk``)
=========  ====================================================  =========

The top's five worst hold paths of ``core_clk`` at FF are scan shifts
between neighbouring flops of one chain, so no functional hold path of that
clock is among the paths that the report lists. Flat timing (section 4)
times all of them with the slices' own netlists and parasitics.

4 Flat timing
=============

Flat timing reads both netlists and the parasitics of every slice copy in
one sta session for each mode and corner, four sessions at a time. The
frozen sessions read the netlists and parasitics of the rru_slice and
longan_rru sign-off runs, and the ECO's those of the rru_slice_eco and
longan_rru_eco runs. The table below gives each session's result.

======  ======  ===============  ===============  ===============  ===============
Mode    Run     SS setup         SS hold          FF setup         FF hold
======  ======  ===============  ===============  ===============  ===============
func    r3      +15.3 ps         +28.5 ps         +191.2 ps        +10.2 ps
func    r7      +5.8 ps          +38.1 ps         +197.1 ps        +10.6 ps
shift   r3      +412.4 ps        +28.5 ps         +649.9 ps        +10.2 ps
shift   r7      +327.3 ps        +38.1 ps         +629.5 ps        +10.6 ps
======  ======  ===============  ===============  ===============  ===============

The tightest crossing is setup into ``u_slice5/ret_ready`` at SS, +5.8 ps
(+17.4 ps in release 1.0), and hold into ``u_slice7/ret_ready`` at FF,
16.7 ps. The mean clock arrivals of the top and the eight slices spread over
15.9 ps at SS (618.5 to 634.4 ps) and 12.3 ps at FF (394.0 to 406.4 ps),
against 10.6 and 6.4 ps in release 1.0. In mode shift the sessions hold the
register clock gates' test pins at 0, so that sta passes the clock through
them (section 1).

5 ECO
=====

The bank map ECO was applied again, by its own patch and scripted stages,
to the release 1.1 databases. Its slice stage stopped at first on a gate
that repair had rebuilt (an XOR of a bank compare whose inversion repair had
moved to its other input), and the ECO's load search now lets such a gate
keep its polarity (commit 6d98b49). In release_r7 the ECO's slice stage, its
proof against the patched RTL, the slice ECO's whole sign-off run (SIGNOFF
PASS, 29 checks: frozen check with 312 cells added, none removed, 1,698
resized, 170 moved and 5,284 nets rerouted; setup +11.5 ps, hold +4.1 ps;
stride 1,000 sectors per 1000 cycles, head latency 10 cycles; mutants 29 of
30 and 17 of 20; 24.1 mW) and the block ECO's DEF check passed, and the run
was stopped in the block ECO's whole run. The figures below also come from
the ECO stages run on release_r4's build (the same frozen layouts and the same ECO scripts as
f88c4d4), with ``make eco-tree eco-synth-slice eco-layout-slice
eco-equiv-slice eco-gds-top check-eco-top-def`` and the slice ECO's frozen
check alone (``signoff run signoff/rru_slice_eco.toml --only frozen``).

=========================================  =====================================
Step                                       Result on release_r4's build
=========================================  =====================================
ECO netlist against the patched RTL        EQUIVALENT (exit 0)
block ECO's DEF against the frozen one     PASS, every section equal
slice ECO's frozen check                   PASS, 6 of 6 items, with the 170
                                           moved cells listed
ECO whole sign-off runs, ECO flat timing   see release_r7 above
=========================================  =====================================

On this layout the ECO's timing repair resized 150 cells, and the legalizer
moved them and 20 of their neighbours, each by at most 2.32 um, where the
release 1.0 layout had 17 moved cells. The list of the slice ECO's frozen
table now holds these 170 cells.

6 Hand-off
==========

The frozen views were written with ``make handoff-frozen
HANDOFF_THREADS=2`` on the run's build once both frozen layouts were
streamed (11:34 to 11:36 UTC), beside the run's sign-off of the block, as in
release_r3. The ECO views (``make handoff-eco``) and a final ``make handoff``
were not run, since the run did not reach the block ECO. The files below are
under build/handoff; none of them is committed. Each Liberty view is of mode
func and was written in a session of its own corner, the SPEF of each corner
comes from that session, and the SDC of each mode was written with all three
corners loaded.

======================================  ===========  ===============
File                                    Bytes        Corners, modes
======================================  ===========  ===============
longan_rru/frozen/longan_rru.gds        209,919,670  layout
longan_rru/frozen/longan_rru.lef            575,624  SS session
longan_rru/frozen/longan_rru.v           39,554,653  SS session
longan_rru/frozen/longan_rru_ff.lib       8,441,144  FF, func
longan_rru/frozen/longan_rru_ff.spef    106,749,010  FF
longan_rru/frozen/longan_rru_func.sdc     1,444,236  func, SS TT FF
longan_rru/frozen/longan_rru_shift.sdc    1,447,582  shift, SS TT FF
longan_rru/frozen/longan_rru_ss.lib       8,816,522  SS, func
longan_rru/frozen/longan_rru_ss.spef    106,749,010  SS
longan_rru/frozen/longan_rru_tt.lib       8,633,626  TT, func
longan_rru/frozen/longan_rru_tt.spef    106,749,010  TT
rru_slice/frozen/rru_slice.gds           67,325,926  layout
rru_slice/frozen/rru_slice.lef              149,958  SS session
rru_slice/frozen/rru_slice.v             14,892,944  SS session
rru_slice/frozen/rru_slice_ff.lib         2,595,882  FF, func
rru_slice/frozen/rru_slice_ff.spef       56,438,409  FF
rru_slice/frozen/rru_slice_func.sdc         453,146  func, SS TT FF
rru_slice/frozen/rru_slice_shift.sdc        454,100  shift, SS TT FF
rru_slice/frozen/rru_slice_ss.lib         2,622,718  SS, func
rru_slice/frozen/rru_slice_ss.spef       56,438,363  SS
rru_slice/frozen/rru_slice_tt.lib         2,602,008  TT, func
rru_slice/frozen/rru_slice_tt.spef       56,438,361  TT
======================================  ===========  ===============

7 What failed or went unchecked
===============================

The following failed or went unchecked in this record:

- The block ECO's whole sign-off run (longan_rru_eco), the ECO's flat
  timing and its hand-off views were not finished in release_r7, which was
  stopped in the block ECO's run. Their figures of release 1.0 stand
  in runs/release_r3.rst; this record gives only the ECO stages of section 5
  on release_r4's build.
- The targets check fails, as in release 1.0, on the tag RAM power at one
  beat per cycle (the only row of signoff/pending).
- The mean clock arrivals of the top and the eight slices spread over
  15.9 ps at SS in flat timing, above the 15 ps that the specification,
  section 13.4, plans; no check holds them to it (the targets check bounds
  each slice's mean to 50 ps of the top's).
- Flat timing reads +5.8 ps of setup into ``u_slice5/ret_ready`` at SS, the
  tightest crossing of the block, against +17.4 ps in release 1.0.
- The slice's hold at its scan inputs is +4.4 ps (+6.4 ps in release 1.0).
- The shift sessions of flat timing hold the clock gates' test pins at 0 in
  place of 1, because sta passes no clock through a gate whose test pin is
  held at 1; the gates' enable checks are timed there as well, which shift
  does not need. The scan shift simulation covers the gates' open state.
- Synthesis counts 8 more gated bits in the slice (5,008) than the routed
  gates drive (5,000); the difference was not traced.
