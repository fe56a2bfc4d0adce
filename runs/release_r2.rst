.. ============================================================================
.. release_r2.rst  make signoff of every level on a clean clone
.. ============================================================================

===================================================
Run record: make signoff of every level, release_r2
===================================================

1 Result
========

``make signoff SIGNOFF_RECORD=--record`` was run on a fresh clone of commit
ff6256b with an empty build folder (``THREADS=8 SIGNOFF_JOBS=10
CHECK_THREADS=4``, from 14:01 to 17:22 UTC). It rebuilt the slice and the
block from RTL to GDS, ran the whole sign-off of each, the single-slice power
and IR run and the project's own checks, and then the bank map ECO of both
levels with their own whole sign-off runs and flat timing. Every whole run
wrote its figures to runs/signoff.csv, so its record check reads N/A in this
run and compares from the next one. The table below gives the verdict of
each step.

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
longan_rru_eco, whole sign-off      SIGNOFF OPEN, 29 checks pass, mutants
                                    open (25 of 30, listed); record written
flat timing, ECO                    PASS in func and shift at SS and FF
==================================  ===============================================

.. code-block:: text

   SIGNOFF PASS rru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS longan_rru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   targets: FAIL power_one_slice fakeram7_64x256 at most 1.53 mW (u_slice6/u_bank0.u_ram), budget 2.5 mW;
            fakeregfile_128x64 at most 2.17 mW (u_slice6/u_tag_a.u_ram), budget 1.5 mW
   SIGNOFF PASS rru_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   same_def: PASS, build/eco/longan_rru/8_eco.def holds the layout of build/longan_rru/8_final.def
   OPEN  mutants      1 of 2 items passed, 1506 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN longan_rru_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   signoff: some steps failed

``make signoff`` ended with status 2, from the targets check alone; the
block ECO's open mutant row lets its run end with status 0.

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
Mutants, all                29 of 30          29 of 30          26 of 30          25 of 30
Mutants, control            17 of 20          17 of 20          18 of 20          17 of 20
Slice rate, sectors/kcycle  1000              1000              1000              1000
Stride, sectors/kcycle      n/a               1000              n/a               1000
Head latency, cycles        10                10                10                10
DRC, LVS                    clean             clean             clean             clean
Verdict                     PASS              PASS              PASS              OPEN
==========================  ================  ================  ================  ================

The frozen configurations' bench has no stride test, and on the frozen RTL
the stride test gives 630 (section 5). The block's placed cells are 37,332
of its own and 8 x 35,598 in the slices, 322,116 in all, which the
specification, section 12.4, breaks down.

3 Worst paths
=============

The slice's worst paths were listed by scripts/worst_paths.tcl on the run's
netlists and parasitics (``make worst-paths-slice``, with the ECO slice's
sign-off netlist and parasitics for the ECO), after the run. Slack, skew,
cell delay and wire delay are in ps; skew is the capture clock's latency
less the launch clock's.

The table below gives the five worst setup paths of rru_slice in mode func
at SS.

====================================  ==========================================  =====  =====  =====  =====  ==========================================================  =====
Startpoint                            Endpoint                                    Slack  Skew   Cells  Wires  Largest cell                                                Delay
====================================  ==========================================  =====  =====  =====  =====  ==========================================================  =====
``scan_in[3]``                        ``u_ingress.sector_data[73]$_DFF_P_/SI``    7.1    -26.1  100.4  0.7    ``input605`` (HB1xp67_ASAP7_75t_R)                          49.5
``scan_in[2]``                        ``u_ingress.sector_data[67]$_DFF_P_/SI``    19.9   -27.2  98.0   1.6    ``input604`` (BUFx4_ASAP7_75t_R)                            50.1
``scan_in[1]``                        ``u_line_state.err_busy[1]$_DFF_P_/SI``     20.7   -29.7  95.5   0.5    ``hold8410`` (BUFx4_ASAP7_75t_R)                            35.5
``scan_in[0]``                        ``u_line_state.link[110][5]$_DFFE_PP_/SI``  22.2   -28.8  104.3  0.2    ``hold7944`` (HB2xp67_ASAP7_75t_R)                          54.7
``u_ingress.take_stream[1]$_DFF_P_``  ``scan_out[0]``                             52.8   1.5    117.1  1.6    ``u_ingress.take_stream[1]$_DFF_P_`` (SDFHx2_ASAP7_75t_SL)  77.6
====================================  ==========================================  =====  =====  =====  =====  ==========================================================  =====

The table below gives the five worst hold paths of rru_slice in mode func at
FF.

==============  ==========================================  =====  ====  =====  =====  ==================================  =====
Startpoint      Endpoint                                    Slack  Skew  Cells  Wires  Largest cell                        Delay
==============  ==========================================  =====  ====  =====  =====  ==================================  =====
``scan_in[0]``  ``u_line_state.link[110][5]$_DFFE_PP_/SI``  6.5    16.3  41.5   0.2    ``hold7944`` (HB2xp67_ASAP7_75t_R)  21.3
``scan_in[2]``  ``u_ingress.sector_data[67]$_DFF_P_/SI``    7.5    18.2  43.9   1.4    ``input604`` (BUFx4_ASAP7_75t_R)    22.4
``scan_in[3]``  ``u_ingress.sector_data[73]$_DFF_P_/SI``    8.6    18.4  43.0   0.6    ``input605`` (HB1xp67_ASAP7_75t_R)  19.7
``scan_in[1]``  ``u_line_state.err_busy[1]$_DFF_P_/SI``     11.1   14.6  44.6   0.4    ``hold8410`` (BUFx4_ASAP7_75t_R)    16.6
``in_line[6]``  ``u_ingress.sector_line[6]$_DFF_P_/D``      12.5   12.8  37.9   4.9    ``input591`` (BUFx2_ASAP7_75t_R)    18.9
==============  ==========================================  =====  ====  =====  =====  ==================================  =====

The scan inputs bind both ways. Each enters through a port buffer and a
hold buffer to a flop of the first chain stage, and its budget counts from
the mean clock arrival of the slice's port registers, while the flop's own
clock arrives 15 to 30 ps from that mean. ``in_line[6]`` is the tightest
functional hold path.

The table below gives the five worst setup paths of rru_slice_eco in mode
func at SS.

===============================  ========================================  =====  =====  =====  =====  ====================================================  =====
Startpoint                       Endpoint                                  Slack  Skew   Cells  Wires  Largest cell                                          Delay
===============================  ========================================  =====  =====  =====  =====  ====================================================  =====
``u_pick.pick_line[6]$_DFF_P_``  ``u_bank0.u_ram/we_in``                   17.2   -16.9  837.7  55.8   ``u_pick.pick_line[6]$_DFF_P_`` (SDFHx4_ASAP7_75t_L)  65.8
``scan_in[3]``                   ``u_ingress.sector_data[73]$_DFF_P_/SI``  17.3   -26.1  100.5  0.7    ``input605`` (HB1xp67_ASAP7_75t_R)                    49.6
``u_pick.pick_line[6]$_DFF_P_``  ``u_bank2.u_ram/we_in``                   19.8   -19.1  833.1  55.6   ``u_pick.pick_line[6]$_DFF_P_`` (SDFHx4_ASAP7_75t_L)  65.8
``scan_in[2]``                   ``u_ingress.sector_data[67]$_DFF_P_/SI``  19.9   -27.2  98.0   1.6    ``input604`` (BUFx4_ASAP7_75t_R)                      50.1
``scan_in[1]``                   ``u_line_state.err_busy[1]$_DFF_P_/SI``   20.7   -29.7  95.5   0.5    ``hold8410`` (BUFx4_ASAP7_75t_R)                      35.5
===============================  ========================================  =====  =====  =====  =====  ====================================================  =====

The table below gives the five worst hold paths of rru_slice_eco in mode
func at FF.

==============  ==========================================  =====  ====  =====  =====  ==================================  =====
Startpoint      Endpoint                                    Slack  Skew  Cells  Wires  Largest cell                        Delay
==============  ==========================================  =====  ====  =====  =====  ==================================  =====
``scan_in[0]``  ``u_line_state.link[110][5]$_DFFE_PP_/SI``  6.4    16.4  41.5   0.2    ``hold7944`` (HB2xp67_ASAP7_75t_R)  21.3
``scan_in[2]``  ``u_ingress.sector_data[67]$_DFF_P_/SI``    7.4    18.3  43.9   1.4    ``input604`` (BUFx4_ASAP7_75t_R)    22.4
``scan_in[3]``  ``u_ingress.sector_data[73]$_DFF_P_/SI``    7.8    18.5  43.1   0.6    ``input605`` (HB1xp67_ASAP7_75t_R)  19.7
``scan_in[1]``  ``u_line_state.err_busy[1]$_DFF_P_/SI``     11.0   14.7  44.6   0.4    ``hold8410`` (BUFx4_ASAP7_75t_R)    16.6
``in_line[6]``  ``u_ingress.sector_line[6]$_DFF_P_/D``      12.4   12.9  37.9   4.9    ``input591`` (BUFx2_ASAP7_75t_R)    18.9
==============  ==========================================  =====  ====  =====  =====  ==================================  =====

After the ECO the worst setup path is the late pick register
``pick_line[6]`` through both XOR levels of the read map to a bank's write
enable (+17.2 ps), whose flop the ECO's repair sized up. ``scan_in[3]``
gains 10 ps because the clock pin that the port budgets take as their
reference moved with the ECO (runs/eco_bank_map_layout.rst), and the other
scan inputs keep their slack. Hold moves by under 1 ps.

The block's five worst paths come from the run's own timing reports, which
time the slices by their Liberty views (slack in ns, mode func).

.. code-block:: text

   longan_rru, func SS setup     0.0096  flit_data[30] -> u_flit_ingress.t1_bus[331]
                                 0.0104  ret_ready[3]  -> u_slice3
                                 0.0104  ret_ready[7]  -> u_slice7
                                 0.0105  flit_data[30] -> u_flit_ingress.t1_bus[215]
                                 0.0122  flit_data[30] -> u_flit_ingress.t1_bus[339]
   longan_rru, func FF hold      0.0101  ret_ready[1]  -> u_slice1
                                 0.0101  ret_ready[5]  -> u_slice5
                                 0.0102  ahb_haddr[4]  -> u_ahb_regs.counter_index[2]
                                 0.0112  u_flit_ingress.buffer_bus[1][188] -> buffer_bus[1][304]
                                 0.0114  u_slot_decode.sector_bus[190] -> sector_bus[257]
   longan_rru_eco, func SS setup 0.0096  flit_data[30] -> u_flit_ingress.t1_bus[331]
                                 0.0104  ret_ready[3]  -> u_slice3
                                 0.0105  flit_data[30] -> u_flit_ingress.t1_bus[215]
                                 0.0105  ret_ready[7]  -> u_slice7
                                 0.0122  flit_data[30] -> u_flit_ingress.t1_bus[339]
   longan_rru_eco, func FF hold  0.0101  ret_ready[1]  -> u_slice1
                                 0.0101  ret_ready[5]  -> u_slice5
                                 0.0102  ahb_haddr[4]  -> u_ahb_regs.counter_index[2]
                                 0.0112  u_flit_ingress.buffer_bus[1][188] -> buffer_bus[1][304]
                                 0.0114  u_slot_decode.sector_bus[190] -> sector_bus[257]

The block's own paths are the same before and after the ECO; only the
``ret_ready`` paths into the slices move, by under 0.1 ps, with the ECO
slice's views.

At SS the flit input ``flit_data[30]``, which fans out to the flit
register's copies, and ``ret_ready`` into the slices bind. At FF
``ret_ready`` into the slices, an AHB address bit and the flit buffer's
register-to-register paths bind, each with about 10 ps, which is the hold
allowance that the layout gives the losing side of a port plus the margin
of repair.

4 Flat timing
=============

Flat timing reads both netlists and the parasitics of every slice copy in
one sta session for each mode and corner, two sessions at a time. The ECO's
sessions take the ECO slice's netlist and parasitics as its sign-off run
wrote them, and the block's own extraction of its ECO layout. The table
below gives the result of each session.

==========  ======  ===============  ===============  ===============  ===============
Layout      Mode    SS setup         SS hold          FF setup         FF hold
==========  ======  ===============  ===============  ===============  ===============
frozen      func    +15.3 ps         +28.5 ps         +191.2 ps        +10.2 ps
frozen      shift   +412.4 ps        +28.5 ps         +649.9 ps        +10.2 ps
ECO         func    +11.6 ps         +29.6 ps         +193.2 ps        +10.6 ps
ECO         shift   +404.2 ps        +29.6 ps         +647.6 ps        +10.6 ps
==========  ======  ===============  ===============  ===============  ===============

The mean clock arrival of the top's registers and of each slice's lies
within 10.6 ps at SS and 6.4 ps at FF for the frozen layouts, and within
12.7 and 6.9 ps for the ECO (bound 15 ps). The ECO's arrivals read about
20 ps earlier (579 to 592 ps at SS against 600 to 611 ps) because its
sessions take the block's parasitics from the ECO stage's own extraction,
while the frozen sessions take those that the sign-off command wrote; the
block's layout is the same in both. Setup at SS in func mode binds on the
flit input into the top's flit register in both (15.3 and 11.6 ps), and
hold at FF on the AHB address input ``ahb_haddr[4]`` into the counter index
register (10.2 and 10.6 ps), then on the flit buffer and decode paths.

The tables below give, for each slice copy, the worst slack of the paths
that enter and leave it, in ps, in mode func at SS and FF. The first is of
the frozen layouts.

========  ========  =======  ========  =======  ========  =======  ========  =======
Slice     SS in     SS in    SS out    SS out   FF in     FF in    FF out    FF out
          setup     hold     setup     hold     setup     hold     setup     hold
========  ========  =======  ========  =======  ========  =======  ========  =======
u_slice0  19.6      52.5     142.0     73.3     192.1     21.8     309.6     23.1
u_slice1  25.5      46.0     172.3     58.2     196.9     16.6     306.5     18.1
u_slice2  19.9      52.3     193.1     61.7     192.6     21.4     311.5     20.3
u_slice3  17.4      55.0     195.8     54.2     191.2     22.9     312.7     19.9
u_slice4  19.5      52.6     133.9     77.2     192.1     21.8     305.6     25.0
u_slice5  25.6      45.9     119.3     60.4     197.0     16.5     306.4     19.1
u_slice6  19.9      52.2     192.8     58.0     192.7     21.3     311.3     17.7
u_slice7  17.5      54.8     195.5     54.5     191.5     22.4     312.4     20.3
========  ========  =======  ========  =======  ========  =======  ========  =======

The table below gives the ECO layouts.

========  ========  =======  ========  =======  ========  =======  ========  =======
Slice     SS in     SS in    SS out    SS out   FF in     FF in    FF out    FF out
          setup     hold     setup     hold     setup     hold     setup     hold
========  ========  =======  ========  =======  ========  =======  ========  =======
u_slice0  22.7      51.4     143.2     73.7     197.2     21.9     308.2     23.7
u_slice1  23.7      50.4     176.9     56.2     197.4     21.8     308.3     17.4
u_slice2  20.7      53.8     193.5     54.5     194.9     24.6     311.3     20.0
u_slice3  18.2      56.6     196.4     52.6     193.2     26.3     312.8     19.1
u_slice4  22.6      51.6     143.5     78.0     197.1     21.9     308.2     25.8
u_slice5  23.9      50.2     132.4     58.6     197.5     21.7     308.1     18.5
u_slice6  20.8      53.6     193.1     56.7     195.0     24.5     311.0     17.3
u_slice7  18.1      56.5     196.1     52.9     193.5     25.9     312.4     19.5
========  ========  =======  ========  =======  ========  =======  ========  =======

The tightest crossing is setup into ``ret_ready`` at SS in both, 17.4 ps
frozen and 18.1 ps ECO, and hold into ``ret_ready`` at FF, 16.5 and
21.7 ps. The one set of slice port budgets holds for all eight copies.

5 ECO
=====

The ECO is the bank map patch of the specification, section 16, laid out by
scripted stages on the frozen routed slice and then timed at the block on
the ECO slice's views (flow/eco.mk). The table below gives setup and hold
before and after at both levels, with the sign-off command's figures.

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
Head latency, cycles          10          10          10          10
============================  ==========  ==========  ==========  ============

The slice's frozen table keeps ports, pins, pin order, outline and
placement; its except list names the 17 cells that the ECO's timing repair
resized, which the legalizer moved by at most 1.35 um, and the command
found every name in use. The command counts 577 nets rerouted, where the
stage records list 54 for the fold and 256 and 23 for the two repair
rounds; it counts every net whose wires differ, those that the router
changed beside the destroyed ones included. The block's frozen table starts
from the frozen block's final netlist and keeps ports, netlist and clock
tree, since its routed DEF equals the frozen one; ``make check-eco-top-def``
(scripts/same_def.py) compared the two DEFs section by section in the run
and found them equal, and on a copy with ``core_rst_n`` moved by four tracks
it fails, as it must.

The stride rates come from ``make eco-stride-before`` and ``make
eco-stride-after`` on commit 8ff4887, run after release_r2 on the same
sources: the frozen RTL with the frozen bench and the stride test gives 630
sectors per 1000 cycles (head latency under the stride load 43 cycles), and
the patched RTL with the patched bench gives 1,000 (22 cycles). In the run,
the ECO slice's bench check gave ``bench_stride_sectors_per_kcycle`` 1000,
against the goal of 1000. The earlier ``eco-stride-before`` ran the patched
bench on the frozen RTL and stopped there on the bench's issue check, since
the patched reference model follows the folded map; 8ff4887 gives the
frozen run a bench tree of its own.

The block ECO's mutant check read 25 of 30 (83.3%, bar 26) in the draw of all modules and
17 of 20 in control logic in the run, with the bench of
ff6256b, and stood in signoff/pending. Its survivors in the draw of all
modules were the stream-table mutants 2, 25 and 26, which the stream-table
proof covers (make proof-stream-table, rerun on 2026-12-25 and passing in
every task; the ECO changes no proved module), and the queue age-matrix
mutants 0 and 22 of slices 0 and 2. Traced in the mutated netlist, they
act on one pair of positions each: ``older[1][2]`` of slice 0 set when
position 1 fills behind position 2, and ``older[3][1]`` of slice 2
cleared while position 1 is not filled. Under the folded map the two
halves of a line lie in different banks, so no episode held the oldest
sector long enough for the queue to fill behind it. Commit 82b9f52 adds
two episodes to the patched bench: ``hold_pass`` keeps the oldest sector
waiting on four reads of its bank while four flits fill the queue behind
it, in three pairs of positions in every slice, and a second
``queue_pass`` case puts the third ready sector two positions from the
first. Run after release_r2 on the committed tree (``signoff run
signoff/longan_rru_eco.toml --only mutants -j 4``), the check reads all 27
of 30 and control 19 of 20, and mutants 0, 22, 90 and 104 are caught in
``+test=credits``, which grows from 14,238 to 17,966 cycles. The row was
then removed (b579915). The slice ECO's mutant check, run the same way,
still reads 29 of 30 and 17 of 20; its survivors are 7, 98, 103 and 109,
as in the frozen slice.

The ECO slice's queue episode of ``+test=credits`` was rebuilt for the
folded map before the run (3d1c67f), which caught the slice ECO's mutant
105. Slice mutant 7 holds the read enable pin of tag copy B high while its
read clock gate keeps the real enable, so no read changes. A check at the
register file's pins was written and caught it, but the sign-off command's
design check fails a bench that reaches inside the design, so it was not
kept and 7 stays a survivor.

6 Hand-off views
================

``make handoff`` was run on the run's build after it (its four parts,
frozen and ECO of each level, with ``HANDOFF_THREADS=2``, and then ``make
handoff`` itself, which found every view current). It wrote the files below
under build/handoff; none of them is committed. Each Liberty view is of mode
func and was written in a session of its own corner; the SPEF of each
corner comes from that session; the SDC of each mode was written with all
three corners loaded. The port tables that ``make port-tables-check``
wrote there in the run equal the committed ones.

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

7 Not run or not judged
=======================

The stream-table proofs (``make proof-stream-table``), the stride runs of
section 5, the slice's worst-path listings and ``make handoff`` ran apart
from ``make signoff``, on the same sources or on the run's build, and so did
the mutant checks of both ECO configurations on the bench of 82b9f52. The
block's worst paths are those of its own sign-off reports, which time the
slices by their views; the flat worst paths of the block were not listed.
The DRC deck of the block ran on 436 of the die's 2,176 windows, as the
command draws them. The SRAMs have typical views only, so every power and
timing figure that rests on them is an estimate. The tag RAM power target
at one beat per cycle is missed and listed in signoff/pending; the target
check fails on it alone.

The record check of every configuration reads N/A in this run, because the
run wrote its figures (``--record``); the rows are committed, so the next
run compares with them.
