.. ============================================================================
.. release_r1.rst  make signoff on a clean checkout
.. ============================================================================

==============================================
Run record: make signoff on a clean checkout
==============================================

1 Result
========

``make signoff`` was run on a fresh clone of commit df66446 with an empty
build folder (``THREADS=8 SIGNOFF_JOBS=10 CHECK_THREADS=4``). It rebuilt the
slice and the block from RTL to GDS, ran the whole sign-off of each, the
project's own checks, and then the bank map ECO of both levels with their
own sign-off configurations. The table below gives the verdict of each step.

==================================  =============================================
Step                                Result
==================================  =============================================
rru_slice, whole sign-off           SIGNOFF PASS, 29 checks
slice power and IR, one slice       PASS, 0.51% VDD and 0.45% VSS at 42.3 mW
longan_rru, whole sign-off          SIGNOFF PASS, 30 checks
bump list against the layout        PASS
equivalence, placed slice           EQUIVALENT (exit 0)
four-state reset                    PASS, no control output unknown
scan shift                          PASS, 37 chains shifted 128 bits each
flat timing                         func SS, shift SS and shift FF pass; the
                                    func FF session was killed for lack of
                                    memory (four sessions side by side)
targets                             FAIL on tag RAM power at one beat per cycle
                                    (2.17 mW against 1.5 mW); utilization,
                                    channels, SLVT, clocks, workload power pass
port tables                         FAIL, the committed block table came from an
                                    earlier layout (regenerated in 63b242f)
ECO tree, synthesis, layout, proof  PASS, ECO netlist EQUIVALENT to the patched
                                    RTL
rru_slice_eco, whole sign-off       29 checks pass, record fails: runs/signoff.csv
                                    had no row for the ECO configuration
longan_rru_eco, whole sign-off      see section 4
==================================  =============================================

.. code-block:: text

   SIGNOFF PASS rru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS longan_rru: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   targets: FAIL power_one_slice fakeregfile_128x64 at most 2.17 mW (u_slice6/u_tag_a.u_ram), budget 1.5 mW
   flat: ok   func  SS  setup     15.3 ps  hold     28.5 ps  tns        0.0 ps
   flat: ok   shift SS  setup    412.4 ps  hold     28.5 ps  tns        0.0 ps
   flat: ok   shift FF  setup    649.9 ps  hold     10.2 ps  tns        0.0 ps
   SIGNOFF FAIL rru_slice_eco (not signed off): 29 passed; failed: record

Flat timing reads the mean clock arrival of the strip's registers and of each
slice's within 10.6 ps at SS and 6.4 ps at FF (bound 15 ps), and the worst
flat hold at FF, in shift mode, is +10.2 ps where the earlier layout read
-0.7 ps. The func FF session was repeated alone on the run's outputs after
the run; its result is in section 3.

2 Figures
=========

The table below gives the main figures of both levels.

==========================  ================  ================
Figure                      rru_slice         longan_rru
==========================  ================  ================
Outline                     164.16 x 132.03   671.81 x 312.66
Die area                    21,674 um2        210,049 um2
Placed cells                35,598            37,332 (322,116 with the slices)
Cell area                   5,332 um2         5,265 um2
Setup, func SS              +7.2 ps           +9.6 ps
Hold, func FF               +6.4 ps           +10.1 ps
Setup, shift SS             +5.41 ns          +412 ps
IR drop, VDD / VSS          0.41% / 0.39%     1.47% / 1.42%
Clock skew                  14 ps             23 ps
Power, workload at TT       30.4 mW           277.4 mW
Mutants, all / control      93% / 70%         87% / 90%
==========================  ================  ================

3 Worst paths
=============

The slice's worst paths were listed by scripts/worst_paths.tcl on the run's
netlist and parasitics.

The table below lists the five worst setup paths of rru_slice in mode func at SS, in ps. Skew is the capture clock's latency less the launch clock's, and a path without clock latency has none.

====================================  ==========================================  =====  =====  =====  =====  ==========================================================  =====
Startpoint                            Endpoint                                    Slack  Skew   Cells  Wires  Largest cell                                                Delay
====================================  ==========================================  =====  =====  =====  =====  ==========================================================  =====
``scan_in[3]``                        ``u_ingress.sector_data[73]$_DFF_P_/SI``    7.1    -26.1  100.4  0.7    ``input605`` (HB1xp67_ASAP7_75t_R)                          49.5
``scan_in[2]``                        ``u_ingress.sector_data[67]$_DFF_P_/SI``    19.9   -27.2  98.0   1.6    ``input604`` (BUFx4_ASAP7_75t_R)                            50.1
``scan_in[1]``                        ``u_line_state.err_busy[1]$_DFF_P_/SI``     20.7   -29.7  95.5   0.5    ``hold8410`` (BUFx4_ASAP7_75t_R)                            35.5
``scan_in[0]``                        ``u_line_state.link[110][5]$_DFFE_PP_/SI``  22.2   -28.8  104.3  0.2    ``hold7944`` (HB2xp67_ASAP7_75t_R)                          54.7
``u_ingress.take_stream[1]$_DFF_P_``  ``scan_out[0]``                             52.8   1.5    117.1  1.6    ``u_ingress.take_stream[1]$_DFF_P_`` (SDFHx2_ASAP7_75t_SL)  77.6
====================================  ==========================================  =====  =====  =====  =====  ==========================================================  =====

The table below lists the five worst hold paths of rru_slice in mode func at FF, in ps. Skew is the capture clock's latency less the launch clock's, and a path without clock latency has none.

==============  ==========================================  =====  ====  =====  =====  ==================================  =====
Startpoint      Endpoint                                    Slack  Skew  Cells  Wires  Largest cell                        Delay
==============  ==========================================  =====  ====  =====  =====  ==================================  =====
``scan_in[0]``  ``u_line_state.link[110][5]$_DFFE_PP_/SI``  6.5    16.3  41.5   0.2    ``hold7944`` (HB2xp67_ASAP7_75t_R)  21.3
``scan_in[2]``  ``u_ingress.sector_data[67]$_DFF_P_/SI``    7.5    18.2  43.9   1.4    ``input604`` (BUFx4_ASAP7_75t_R)    22.4
``scan_in[3]``  ``u_ingress.sector_data[73]$_DFF_P_/SI``    8.6    18.4  43.0   0.6    ``input605`` (HB1xp67_ASAP7_75t_R)  19.7
``scan_in[1]``  ``u_line_state.err_busy[1]$_DFF_P_/SI``     11.1   14.6  44.6   0.4    ``hold8410`` (BUFx4_ASAP7_75t_R)    16.6
``in_line[6]``  ``u_ingress.sector_line[6]$_DFF_P_/D``      12.5   12.8  37.9   4.9    ``input591`` (BUFx2_ASAP7_75t_R)    18.9
==============  ==========================================  =====  ====  =====  =====  ==================================  =====


The block's five worst paths of the run's own timing reports are below
(slack in ns, func mode). At SS the flit input ``flit_data[30]`` to the flit
register and ``ret_ready`` into the slices bind; at FF ``ret_ready`` into the
slices and an AHB address bit bind, each with about 10 ps, which is the hold
allowance that the layout gives the losing side plus the margin of repair.

.. code-block:: text

   func SS setup   0.0096  flit_data[30] -> u_flit_ingress.t1_bus[331]
                   0.0104  ret_ready[3]  -> u_slice3
                   0.0104  ret_ready[7]  -> u_slice7
                   0.0105  flit_data[30] -> u_flit_ingress.t1_bus[215]
                   0.0122  flit_data[30] -> u_flit_ingress.t1_bus[339]
   func FF hold    0.0101  ret_ready[1]  -> u_slice1
                   0.0101  ret_ready[5]  -> u_slice5
                   0.0102  ahb_haddr[4]  -> u_ahb_regs.counter_index[2]
                   0.0112  u_flit_ingress.buffer_bus[1][188] -> buffer_bus[1][304]
                   0.0114  u_slot_decode.sector_bus[190] -> sector_bus[257]

The func FF session of flat timing, killed in the run, was repeated alone on
the run's netlists and parasitics (``make flat-timing-func_FF`` with
``FLAT_DIR=build/checks/flat_timing_rerun``): it passes with +10.2 ps of
hold. The table below gives, for each slice copy, the worst slack of the
paths that enter and leave it, in ps, at SS (func, from the run) and at FF
(func, from the repeat). The one set of slice port budgets holds for all
eight copies.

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

The tightest crossings are setup into ``ret_ready`` at SS (17.4 ps) and
hold into ``ret_ready`` at FF (16.5 ps); the next layout keeps them as they
are, since both clear the limits with margin and no port budget changes.

4 ECO
=====

The slice ECO (20 XOR cells, 75 bank loads moved, no placed cell moved) was
built from the frozen routed slice of the run and proved equal to the patched
RTL. Its whole sign-off passed 29 checks, the stride goal among them
(``bench_stride_sectors_per_kcycle`` 1000 against 630 on the frozen design,
``bench_head_latency_cycles`` 10), with setup +17.2 ps at SS and hold +6.4 ps
at FF; the frozen check found no change of ports, pins, pin order or
outline. The record check failed because runs/signoff.csv held no row for
the ECO configuration; the rows were added afterwards from that run's
figures.

The block's ECO found nothing to repair on the ECO slice's views (setup
+7.5 ps, hold +10.2 ps in the router), so its DEF is the frozen one and only
its GDS takes the ECO slice. The sign-off command's frozen check stops on a
start that is the final layout itself:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 34 s
           error run: frozen.start is the final layout itself

The block ECO's other checks ran on in the same run. Timing (42 of 42 items),
IR, LVS, routing, bench (15 items, the stride run among them) and gate-level
simulation passed; the mutant check failed with 24 of 30 mutants caught (80%
against 85%) on the ECO tree with the testbench of df66446, whose draw on
the patched RTL differs from the frozen one:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
     note: survivor 0 (all): sector_queue.sv:237: bit 0 of a constant inverted
           in 'older[i][j] <= 1'b0;', in the logic of u_slice0.u_queue.older
     note: survivor 2 (all): stream_table.sv:91: u_slice7.u_streams.pair[2]
           stuck at 0 in '!pair[s]', in the logic of u_slice7.u_streams.triple

The testbench of c49afeb and b0a1844, which kills further queue mutants, was
not yet in that run.

5 Not run or not judged
=======================

The ECO's flat timing was not run to its end in this run. The stream-table
proofs (make proof-stream-table) and the worst-path listing of the flat
block ran apart from make signoff. The testbench changed after df66446 (the
restored rate watch and its queue model, commits c49afeb and b0a1844); the
bench figures above come from the testbench of df66446.
