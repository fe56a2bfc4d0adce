.. ============================================================================
.. release_r8.rst  make signoff of every level, release 1.1
.. ============================================================================

=====================================================================
Run record: make signoff of every level, release_r8 (release 1.1)
=====================================================================

1 Result
========

``make signoff SIGNOFF_RECORD=--record`` was run on a fresh clone of commit
d8bf716 with an empty build folder (``THREADS=8 SIGNOFF_JOBS=10
CHECK_THREADS=4 FLAT_JOBS=4``), from 13:12 to 15:46 UTC. The clone stood
beside the lock's folder, so the lock check compared the locked files, and
the sign-off lock was a file in a folder that did not exist at the start
(``SIGNOFF_LOCK=/var/cache/longan/r8lock/signoff.lock``); the recipe made it.
The run rebuilt the slice and the block from RTL to GDS, ran the whole
sign-off of each with ``--record``, the single-slice power and IR run and
the project's own checks, and then the bank map ECO of both levels with
their own whole sign-off runs and flat timing. Every whole run wrote its
figures to runs/signoff.csv. The run ran to its end, and commit d8bf716 is
release 1.1. The table below gives the verdict of each step.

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
port tables                         PASS, both tables current
ECO tree, synthesis, layout         PASS; the ECO stage's own timing at SS setup
                                    +7.4 ps, hold +37.5 ps, at FF setup +83.2 ps,
                                    hold +6.6 ps
ECO proof against the patched RTL   EQUIVALENT (exit 0)
rru_slice_eco, whole sign-off       SIGNOFF PASS, 29 checks, record written
block ECO DEF against the frozen    PASS, every section equal
longan_rru_eco, whole sign-off      SIGNOFF PASS, 30 checks, record written
flat timing, ECO                    PASS in func and shift at SS and FF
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
   port-tables-check: doc/tables/rru_slice_ports.rst is current
   port-tables-check: doc/tables/longan_rru_ports.rst is current
   SIGNOFF PASS rru_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   same_def: PASS, build/eco/longan_rru/8_eco.def holds the layout of build/longan_rru/8_final.def
   SIGNOFF PASS longan_rru_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat: ok   func  SS  setup      2.7 ps  hold     37.9 ps  tns        0.0 ps
   flat: ok   func  FF  setup    191.2 ps  hold     10.6 ps  tns        0.0 ps
   flat: ok   shift SS  setup    327.3 ps  hold     37.9 ps  tns        0.0 ps
   flat: ok   shift FF  setup    629.5 ps  hold     10.6 ps  tns        0.0 ps
   signoff: some steps failed

Of all the steps, only the targets check failed, on the tag RAM power row,
which is the one row of signoff/pending (run record of tag RAM power). The
run's ``make`` therefore ended with status 2 after the line ``signoff: some steps failed``. The slice's and the
block's final DEFs are byte for byte those of release_r7 (MD5 c0e8f184 and
b3194b33), and every figure of the frozen levels equals release_r7's.

2 Before and after
==================

The tables below give the main figures of the four configurations in
release 1.0 (run release_r3, its run record) and release 1.1 (this
run), from their sign-off reports.

==========================  ================  ================  ================  ================
Slice                       rru_slice 1.0     rru_slice 1.1     rru_slice_eco     rru_slice_eco
                                                                1.0               1.1
==========================  ================  ================  ================  ================
Outline, um                 164.16 x 132.03   164.16 x 124.47   164.16 x 132.03   164.16 x 124.47
Die area, um2               21,674            20,433            21,674            20,433
Utilization                 56.19%            56.56%            56.21%            56.75%
Synthesized cells           29,829            21,595            29,347            21,606
Placed cells                35,598            28,724            35,618            29,036
Cell area, um2              5,332             4,714             5,336             4,752
Setup, func SS              +7.2 ps           +5.9 ps           +17.2 ps          +11.5 ps
Hold, func FF               +6.4 ps           +4.4 ps           +6.4 ps           +4.1 ps
Setup, shift SS             +5.41 ns          +5.41 ns          +5.42 ns          +5.41 ns
Hold, shift FF              +6.4 ps           +4.4 ps           not recorded      +4.1 ps
IR drop, VDD / VSS          0.41% / 0.39%     0.27% / 0.26%     0.41% / 0.39%     0.27% / 0.26%
Clock skew                  14 ps             19 ps             14 ps             20 ps
Clock insertion             not recorded      186 ps            not recorded      186 ps
Clock-pin slew, TT          28.9 ps           32.2 ps           28.9 ps           33.0 ps
Power, workload, TT         30.4 mW           24.0 mW           30.5 mW           24.1 mW
Coverage, lines             98.4%             98.4%             98.4%             98.4%
Coverage, branches          97.9%             97.9%             97.9%             97.9%
Mutants, all                29 of 30          29 of 30          29 of 30          29 of 30
Mutants, control            17 of 20          17 of 20          17 of 20          17 of 20
Slice rate, sectors/kcycle  1000              1000              1000              1000
Stride, sectors/kcycle      n/a               n/a               1000              1000
Head latency, cycles        11                11                10                10
DRC, LVS                    clean             clean             clean             clean
Verdict                     PASS              PASS              PASS              PASS
==========================  ================  ================  ================  ================

==========================  ================  ================  ================  ================
Block                       longan_rru 1.0    longan_rru 1.1    longan_rru_eco    longan_rru_eco
                                                                1.0               1.1
==========================  ================  ================  ================  ================
Outline, um                 671.81 x 312.66   671.81 x 297.54   671.81 x 312.66   671.81 x 297.54
Die area, um2               210,049           199,892           210,049           199,892
Channels between slices     5.04 um           5.04 um           5.04 um           5.04 um
Synthesized cells           20,595            13,313            20,595            13,313
Placed cells, own           37,332            35,434            37,332            35,434
Placed cells, with slices   322,116           265,226           322,276           267,722
Cell area, own, um2         5,265             5,114             5,265             5,114
Setup, func SS              +9.6 ps           +9.8 ps           +9.6 ps           +6.0 ps
Hold, func FF               +10.1 ps          +10.6 ps          +10.1 ps          +10.6 ps
Setup, shift SS             +412 ps           +327 ps           +412 ps           +327 ps
Hold, shift FF              +10.1 ps          +10.6 ps          not recorded      +10.6 ps
IR drop, VDD / VSS          1.47% / 1.42%     1.38% / 1.19%     1.47% / 1.42%     1.38% / 1.19%
Clock skew                  23 ps             23 ps             23 ps             23 ps
Clock insertion             not recorded      588 ps            not recorded      588 ps
Clock-pin slew, TT          31.6 ps           25.7 ps           31.6 ps           25.7 ps
Power, workload, TT         277.4 mW          222.4 mW          277.7 mW          223.3 mW
Coverage, lines             98.6%             98.6%             98.6%             98.6%
Coverage, branches          97.6%             97.6%             97.6%             97.6%
Mutants, all                27 of 30          27 of 30          27 of 30          27 of 30
Mutants, control            19 of 20          19 of 20          19 of 20          19 of 20
Link rate, sectors/kcycle   2000              2000              2000              2000
Stride, sectors/kcycle      n/a               n/a               1000              1000
Head latency, cycles        11                11                10                10
DRC, LVS                    clean             clean             clean             clean
Verdict                     PASS              PASS              PASS              PASS
==========================  ================  ================  ================  ================

The slice ECO's utilization is not a check: the targets check reads the
frozen slice, and the figure adds the ECO's 38 um2 of cells to the frozen
slice's 11,558 um2 of 20,433. Release 1.0's hold in mode shift is the
release 1.0 README's figure for the frozen levels, equal to its hold in
mode func; the release 1.0 records give none for the ECO configurations.
Release 1.0's records give no clock insertion figure. The block's placed
cells with slices are its own and eight slice copies (8 x 29,036 for the
ECO, 8 x 35,618 in release 1.0). The block ECO's setup binds on
``ret_ready[5]`` into ``u_slice5/ret_ready``, +6.0 ps against +9.8 ps
frozen, since the ECO slice's timing view at SS asks more setup of that
input (its first table entries 59.6 and 60.9 ps against 53.3 and 57.1 ps).
The frozen configurations' bench has no stride test, and on the frozen RTL
the stride test gives 630 sectors per 1000 cycles (run record of release_r2,
section 5).

The table below splits each configuration's power at the workload (typical
corner) by part, from the power check's instance table, grouped by cell and
register name (as in the run record of release_r7, section 2). Logic, repeaters and
the repair and hold buffers are given together. The slice's power figure
adds the six macros' budgets (13.0 mW) to the table's total, and the
block's is its own table's total plus eight slice copies. Release 1.0's
records split the frozen levels only.

==============================  =========  =========  =========  =========  =========  =========
Part, mW                        Slice      Slice      Slice ECO  Top        Top        Top ECO
                                1.0        1.1        1.1        1.0        1.1        1.1
==============================  =========  =========  =========  =========  =========  =========
registers with an enable        6.3        1.28       1.29       7.8        4.76       4.76
other registers                 1.6        1.66       1.67       1.6        1.62       1.62
register clock gates                       0.27       0.27                  1.09       1.09
clock tree buffers              3.3        1.78       1.79       3.2        2.47       2.47
logic, repeaters and repair     3.2        3.02       3.11       21.4       20.53      20.53
buffers
macros (Liberty)                3.0        2.98       2.98
**table total**                 **17.4**   **10.99**  **11.11**  **34.0**   **30.47**  **30.47**
power_mw of the run             30.4       24.0       24.1       277.4      222.4      223.3
==============================  =========  =========  =========  =========  =========  =========

The slice's gate figure holds the eight clock gates of its macros as well
as the 280 register gates. The ECO adds 0.12 mW to the slice (its 312 new
cells and 1,698 resized ones) and nothing to the top's own cells; the block
ECO's 223.3 mW is 8 x 24.1 + 30.47.

3 Flat timing
=============

Flat timing reads both netlists and the parasitics of every slice copy in
one sta session for each mode and corner, four sessions at a time. The
frozen sessions read the netlists and parasitics of the rru_slice and
longan_rru sign-off runs, and the ECO's those of the rru_slice_eco and
longan_rru_eco runs. In mode shift the sessions hold the register clock
gates' test pins at 0 (section 4). The table below gives each session's
result beside release 1.0's.

==========  ======  ===========  ===============  ===============  ===============  ===============
Layout      Mode    Run          SS setup         SS hold          FF setup         FF hold
==========  ======  ===========  ===============  ===============  ===============  ===============
frozen      func    release_r3   +15.3 ps         +28.5 ps         +191.2 ps        +10.2 ps
frozen      func    release_r8   +5.8 ps          +38.1 ps         +197.1 ps        +10.6 ps
frozen      shift   release_r3   +412.4 ps        +28.5 ps         +649.9 ps        +10.2 ps
frozen      shift   release_r8   +327.3 ps        +38.1 ps         +629.5 ps        +10.6 ps
ECO         func    release_r3   +15.4 ps         +28.5 ps         +191.0 ps        +10.2 ps
ECO         func    release_r8   +2.7 ps          +37.9 ps         +191.2 ps        +10.6 ps
ECO         shift   release_r3   +412.4 ps        +28.5 ps         +649.9 ps        +10.2 ps
ECO         shift   release_r8   +327.3 ps        +37.9 ps         +629.5 ps        +10.6 ps
==========  ======  ===========  ===============  ===============  ===============  ===============

The table below gives the tightest crossing into and out of the slices in
mode func and the spread of the mean clock arrivals of the top's registers
and each slice's.

==========  ======================================  ======================================
Figure      Frozen, release_r8                      ECO, release_r8
==========  ======================================  ======================================
SS setup    +5.8 ps into ``u_slice5/ret_ready``     +2.7 ps into ``u_slice5/ret_ready``
            (+17.4 ps in release 1.0)
FF hold     +16.7 ps into ``u_slice7/ret_ready``    +15.5 ps into ``u_slice7/ret_ready``
SS spread   15.9 ps (618.5 to 634.4 ps)             15.9 ps (618.7 to 634.6 ps)
FF spread   12.3 ps (394.0 to 406.4 ps)             12.3 ps (394.1 to 406.5 ps)
==========  ======================================  ======================================

Release 1.0's spreads were 10.6 ps at SS and 6.4 ps at FF, frozen and ECO.
The ECO's setup into ``u_slice5/ret_ready`` at SS, +2.7 ps, is 3.1 ps
below the frozen layouts' and is the release's tightest margin; the block
ECO's own run reads the same input 3.8 ps below frozen (+6.0 against
+9.8 ps), since the ECO slice's timing view asks more setup of it
(section 2). Every other crossing has at least 9.0 ps of setup at SS and
15.5 ps of hold at FF.

4 Shift timing of the gated registers
=====================================

The sign-off timing of each level holds ``scan_en`` at 1 in mode shift by
case analysis, and with it the test pin of every register clock gate. Its
shift sessions of this run still clock every register: the slice's hold
6,518 clock sinks and the top's 6,257, as many as mode func (the register
lists add the slice's 6 macros and the top's 8 slices), and the timing audit
at SS lists 13,035 and 12,504 register data pins, none of them untimed, in
either mode. The scan inputs of the 5,000 and 5,239 flops behind gates are
timed there: at worst +10.8 ps of hold at FF (``scan_in[0]`` into
``u_line_state.link[86][3]``) and +5.41 ns of setup at SS in the slice, and
+10.6 ps of hold (``buffer_bus[0][470]`` to ``[483]``) and +5.51 ns of setup
in the top. No register of either level takes no clock in those sessions.
These figures were read from the run's ``timing/shift`` reports (sink and
slack rows, and the audit's data pins against its timed pins), with the
flops behind each gate traced from the final DEFs.

sta, as the flow's own reports and flat timing use it, does otherwise. With
a case of 1 on ``SE`` (or on ``ENA``) of ``ICGx1_ASAP7_75t_R``, it disables
the cell's rising ``CLK`` to ``GCLK`` arc, which has no ``when`` condition,
and its falling arc with ``when: !ENA * !SE``; only the falling arc with
``when: (ENA) + (!ENA * SE)`` remains, so no rising edge reaches the flops.
``scripts/icg_case.tcl`` shows it on one gate and one flop:

.. code-block:: text

   === case: se1
   u_gate CLK GCLK constant SE=1
   u_gate CLK GCLK when: !ENA*!SE constant SE=1
   icg_case: se1 rising edge at u_flop/CLK: no
   === case: se0
   icg_case: se0 rising edge at u_flop/CLK: yes
   icg_case: as stated

With the expectation of the ``se1`` case turned round, the same script
prints ``icg_case: se1 differs from what the run record states`` and
``icg_case: FAIL`` and exits 1. With the cell name changed, the probe gave
the same for the RVT sizes ``ICGx2`` to ``ICGx5`` and ``ICGx8DC``; the
layouts' LVT and SLVT flavours of the gates were not probed. The flat timing's shift sessions therefore
hold the gates' test pins at 0, which keeps the rising arc and the same
clock arrivals, and time the gates' enable checks as well. The shift paths
of the gated registers are timed by the sign-off's shift sessions of each
level (SS, TT and FF), by hold at FF in mode func on the same tree and the
same ``Q`` to ``SI`` paths, by the flat timing's shift sessions, and in
function by the scan shift simulation through all 37 chains. None is timed
by none of them; ``scan_en`` itself is constant in each mode, and its change
between modes is timed in neither (specification, section 14).

5 ECO
=====

The bank map ECO was applied to the release 1.1 databases by its own patch
and scripted stages. The slice ECO's frozen check passed with 312 cells
added, none removed, 1,698 resized, 170 moved (each listed under
``frozen.except``) and 5,284 nets rerouted. The ECO's timing repair resized
150 cells, and the legalizer moved them and 20 of their neighbours, each by
at most 2.32 um. The block ECO's DEF equals the frozen block's in every
section, and its frozen check (ports, netlist, clock tree) passed. The ECO
netlist is proved equal to the patched RTL. The ECO raises the stride test
from 630 to 1,000 sectors per 1000 cycles and lowers the head latency from
11 to 10 cycles, as in release 1.0.

6 Hand-off
==========

``make handoff-frozen HANDOFF_THREADS=2`` ran on the run's build once both
frozen layouts were streamed (13:45 to 13:47 UTC), ``make handoff-eco
HANDOFF_THREADS=2`` once both ECO layouts were streamed (15:00 to 15:02),
each beside the run, and ``make handoff`` after the run (15:53, 3 s, which found all 44 views current and wrote none again). The 44
files below are under build/handoff; none of them is committed. Each
Liberty view is of mode func and was written in a session of its own
corner, the SPEF of each corner comes from that session, and the SDC of
each mode was written with all three corners loaded.

==========================================  ===========  ===============
File                                        Bytes        Corners, modes
==========================================  ===========  ===============
longan_rru/frozen/longan_rru.gds            209,919,670  layout
longan_rru/frozen/longan_rru.lef                575,624  SS session
longan_rru/frozen/longan_rru.v               39,554,653  SS session
longan_rru/frozen/longan_rru_ff.lib           8,441,144  FF, func
longan_rru/frozen/longan_rru_ff.spef        106,749,010  FF
longan_rru/frozen/longan_rru_func.sdc         1,444,236  func, SS TT FF
longan_rru/frozen/longan_rru_shift.sdc        1,447,582  shift, SS TT FF
longan_rru/frozen/longan_rru_ss.lib           8,816,522  SS, func
longan_rru/frozen/longan_rru_ss.spef        106,749,010  SS
longan_rru/frozen/longan_rru_tt.lib           8,633,626  TT, func
longan_rru/frozen/longan_rru_tt.spef        106,749,010  TT
longan_rru/eco/longan_rru.gds               212,823,012  layout
longan_rru/eco/longan_rru.lef                   575,624  SS session
longan_rru/eco/longan_rru.v                  39,554,653  SS session
longan_rru/eco/longan_rru_ff.lib              8,424,266  FF, func
longan_rru/eco/longan_rru_ff.spef           106,749,010  FF
longan_rru/eco/longan_rru_func.sdc            1,444,236  func, SS TT FF
longan_rru/eco/longan_rru_shift.sdc           1,447,582  shift, SS TT FF
longan_rru/eco/longan_rru_ss.lib              8,909,873  SS, func
longan_rru/eco/longan_rru_ss.spef           106,749,010  SS
longan_rru/eco/longan_rru_tt.lib              8,648,832  TT, func
longan_rru/eco/longan_rru_tt.spef           106,749,010  TT
rru_slice/frozen/rru_slice.gds               67,325,926  layout
rru_slice/frozen/rru_slice.lef                  149,958  SS session
rru_slice/frozen/rru_slice.v                 14,892,944  SS session
rru_slice/frozen/rru_slice_ff.lib             2,595,882  FF, func
rru_slice/frozen/rru_slice_ff.spef           56,438,409  FF
rru_slice/frozen/rru_slice_func.sdc             453,146  func, SS TT FF
rru_slice/frozen/rru_slice_shift.sdc            454,100  shift, SS TT FF
rru_slice/frozen/rru_slice_ss.lib             2,622,718  SS, func
rru_slice/frozen/rru_slice_ss.spef           56,438,363  SS
rru_slice/frozen/rru_slice_tt.lib             2,602,008  TT, func
rru_slice/frozen/rru_slice_tt.spef           56,438,361  TT
rru_slice/eco/rru_slice.gds                  70,032,584  layout
rru_slice/eco/rru_slice.lef                     149,958  SS session
rru_slice/eco/rru_slice.v                    14,878,913  SS session
rru_slice/eco/rru_slice_ff.lib                2,596,817  FF, func
rru_slice/eco/rru_slice_ff.spef              57,365,915  FF
rru_slice/eco/rru_slice_func.sdc                453,146  func, SS TT FF
rru_slice/eco/rru_slice_shift.sdc               454,100  shift, SS TT FF
rru_slice/eco/rru_slice_ss.lib                2,628,233  SS, func
rru_slice/eco/rru_slice_ss.spef              57,365,868  SS
rru_slice/eco/rru_slice_tt.lib                2,606,965  TT, func
rru_slice/eco/rru_slice_tt.spef              57,365,867  TT
==========================================  ===========  ===============

The block's GDS holds the eight slices merged; its LEF, Liberty views and
netlist treat each slice as a macro, whose own views are those of the same
variant's slice.

7 What failed or went unchecked
===============================

- The targets check fails, as in release 1.0, on the tag RAM power at one
  beat per cycle, 2.17 mW against 1.5 mW (the only row of signoff/pending).
- The mean clock arrivals of the top and the eight slices spread over
  15.9 ps at SS in flat timing, above the 15 ps that the specification,
  section 13.4, plans; no check holds them to it (the targets check bounds
  each slice's mean to 50 ps of the top's).
- Flat timing reads +5.8 ps of setup into ``u_slice5/ret_ready`` at SS,
  the tightest crossing of the frozen block, against +17.4 ps in release
  1.0; after the ECO it reads +2.7 ps, and the block ECO's own run +6.0 ps.
- The slice's hold at its scan inputs is +4.4 ps (+4.1 ps after the ECO;
  +6.4 ps in release 1.0).
- The shift sessions of flat timing hold the gates' test pins at 0 in place
  of 1 (section 4) and also time the gates' enable checks, which shift does
  not need.
- Synthesis counts 5,008 gated bits in the slice, where its netlist and the
  layout have 5,000 flops behind gates: the eight are the unread diagonal
  bits of the sector queue's age matrix, which synthesis counts in their
  positions' groups and then removes (run record of register clock gating,
  section 2). Nothing is lost.
- The case probe of section 4 was run on the RVT gate cells only; the
  layouts' LVT and SLVT gates were not probed. The flat timing's shift
  sessions, which hold every gate's test pin at 0, passed on them.
- Slice mutant 7 and the stream table survivors stand as before (README).
- The SRAMs have typical views only, so every power and timing figure that
  rests on them is an estimate; asap7 has no LVS deck, so the LVS check
  traced metal and vias to the cells' pins and extracted no device.
