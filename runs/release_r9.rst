.. ============================================================================
.. release_r9.rst  make signoff of every level, release 1.2
.. ============================================================================

=====================================================================
Run record: make signoff of every level, release_r9 (release 1.2)
=====================================================================

1 Result
========

``make signoff SIGNOFF_RECORD=--record`` was run on a fresh clone of commit
de3f060 with an empty build folder (``THREADS=8 SIGNOFF_JOBS=10
CHECK_THREADS=4 FLAT_JOBS=4``), from 19:04 to 21:56 UTC. The clone stood
beside the lock's folder, and the sign-off lock was a file in a folder that
did not exist at the start (``SIGNOFF_LOCK=/var/cache/longan/r9lock/signoff.lock``).
The run rebuilt both levels from RTL to GDS with their spare cells, ran the
whole sign-off of each with ``--record`` and the project's own checks, then
the bank map ECO of both levels, and then the metal-only ECO of the register
port with its whole sign-off run and its own checks. It ran to its end, and
commit de3f060 is release 1.2. The table below gives the verdict of each
step.

===================================  ===============================================
Step                                 Result
===================================  ===============================================
rru_slice, whole sign-off            SIGNOFF PASS, 28 checks, record written
slice power and IR, one slice        PASS, 0.55% VDD and 0.52% VSS at 37.2 mW
bump list against the layout         PASS, 112 VDD and 136 VSS bumps
spare cells of both routed levels    PASS (16 groups in the slice, 24 in the block)
longan_rru, whole sign-off           SIGNOFF PASS, 29 checks, record written
equivalence, placed slice            EQUIVALENT (exit 0)
four-state reset                     PASS, no control output unknown in three starts
scan shift                           PASS, 37 chains shifted 128 bits each
flat timing, frozen                  PASS in func and shift at SS and FF
targets                              FAIL on tag RAM power at one beat per cycle
                                     (2.17 mW against 1.5 mW, listed open);
                                     utilization (56.89%), channels (5.04 um),
                                     SLVT, clocks, workload power, level power
                                     (24.6 and 228.3 mW) and clock slew pass
port tables                          PASS, both tables current
bank map ECO tree, synthesis,        PASS; the ECO stage's own timing at SS setup
layout                               +11.4 ps, hold +28.6 ps, at FF setup +83.8 ps,
                                     hold +6.4 ps
bank map ECO proof                   EQUIVALENT (exit 0)
rru_slice_eco, whole sign-off        SIGNOFF PASS, 29 checks, record written
block ECO DEF against the frozen     PASS, every section equal
longan_rru_eco, whole sign-off       SIGNOFF PASS, 30 checks, record written
flat timing, bank map ECO            PASS in func and shift at SS and FF
metal ECO tree, synthesis, plan,     PASS; 28 gates and two flops mapped onto 31
layout, GDS                          spare cells, 51 nets rewired, no DRC
longan_rru_metal_eco, whole          SIGNOFF PASS, 30 checks, record written
sign-off
metal ECO equivalence with the       EQUIVALENT (exit 0)
patched RTL
four-state reset, metal ECO          PASS, no control output unknown in three starts
netlists
scan shift, metal ECO netlists       PASS, 37 chains shifted 128 bits each
flat timing, metal ECO               PASS in func and shift at SS and FF
===================================  ===============================================

.. code-block:: text

   SIGNOFF PASS rru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS longan_rru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat: ok   func  SS  setup      6.5 ps  hold     31.9 ps  tns        0.0 ps
   flat: ok   func  FF  setup    199.4 ps  hold     10.4 ps  tns        0.0 ps
   flat: ok   shift SS  setup    288.3 ps  hold     31.9 ps  tns        0.0 ps
   flat: ok   shift FF  setup    601.7 ps  hold     10.4 ps  tns        0.0 ps
   targets: ok   utilization slice utilization 56.89% (11623 of 20433 um2 of core), target 56% within 1.0 point
   targets: FAIL power_one_slice fakeram7_64x256 at most 1.53 mW (u_slice6/u_bank0.u_ram), budget 2.5 mW;
            fakeregfile_128x64 at most 2.17 mW (u_slice6/u_tag_a.u_ram), budget 1.5 mW
   targets: ok   power_levels rru_slice 24.6 mW, at most 25.0 mW, longan_rru 228.3 mW, at most 230.0 mW
   SIGNOFF PASS rru_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   same_def: PASS, build/eco/longan_rru/8_eco.def holds the layout of build/longan_rru/8_final.def
   SIGNOFF PASS longan_rru_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat: ok   func  SS  setup      5.9 ps  hold     28.5 ps  tns        0.0 ps
   flat: ok   func  FF  setup    199.7 ps  hold     10.0 ps  tns        0.0 ps
   SIGNOFF PASS longan_rru_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   equiv: exit 0
   reset_x: start together, 291 core and 145 fabric samples, no control output unknown
   scan: 37 chains shifted 128 bits each, all as expected
   flat: ok   func  SS  setup      5.8 ps  hold     28.5 ps  tns        0.0 ps
   flat: ok   func  FF  setup    200.8 ps  hold     10.0 ps  tns        0.0 ps
   flat: ok   shift SS  setup    288.3 ps  hold     28.5 ps  tns        0.0 ps
   flat: ok   shift FF  setup    601.6 ps  hold     10.0 ps  tns        0.0 ps
   signoff: some steps failed

Of all the steps only the targets check failed, on the tag RAM power row,
which is the one row of signoff/pending (run record of tag RAM power), so
the ``make`` ended with status 2. The frozen slice's DEF is byte for byte
the one of run spares_r3 (MD5 ad28f3f4), and the metal ECO's record equals
metal_r1's.

2 Before and after
==================

The tables below give the main figures of each configuration in release
1.1 (run release_r8) and in this run, from their sign-off reports.

=====================  ============  ============  ==============  ==============
Slice                  rru_slice     rru_slice     rru_slice_eco   rru_slice_eco
                       1.1           1.2           1.1             1.2
=====================  ============  ============  ==============  ==============
Placed cells           28,724        28,797        29,036          28,817
Spare cells                          336                           336
Cell area, um2         4,713.9       4,779.5       4,751.7         4,783.8
Utilization            56.56%        56.89%
Setup, func SS         +5.9 ps       +7.5 ps       +11.5 ps        +12.1 ps
Hold, func FF          +4.4 ps       +5.0 ps       +4.1 ps         +3.9 ps
Setup, shift SS        +5.41 ns      +5.41 ns      +5.41 ns        +5.41 ns
IR drop, VDD           0.27%         0.48%         0.27%           0.48%
Clock skew             19 ps         18 ps         20 ps           18 ps
Clock-pin slew, TT     32.2 ps       34.8 ps       33.0 ps         34.8 ps
Power, workload, TT    24.0 mW       24.6 mW       24.1 mW         24.6 mW
Head latency, cycles   11            11            10              10
Stride, sectors/kcyc                               1000            1000
ECO cells added,                                   312, 1,698,     20, 34, 11
resized, moved                                     170
Nets rerouted                                      5,284           215
Verdict                PASS          PASS          PASS            PASS
=====================  ============  ============  ==============  ==============

=====================  ============  ============  ==============  ==============  ==============
Block                  longan_rru    longan_rru    longan_rru_eco  longan_rru_eco  metal ECO
                       1.1           1.2           1.1             1.2             1.2
=====================  ============  ============  ==============  ==============  ==============
Placed cells, own      35,434        34,771        35,434          34,771          34,771
Spare cells                          504                           504             504 (31 used)
Cell area, own, um2    5,113.9       5,211.8       5,113.9         5,211.8         5,211.8
Setup, func SS         +9.8 ps       +17.7 ps      +6.0 ps         +17.7 ps        +16.4 ps
Hold, func FF          +10.6 ps      +5.7 ps       +10.6 ps        +5.6 ps         +5.6 ps
Setup, shift SS        +327 ps       +288 ps       +327 ps         +288 ps         +288 ps
IR drop, VDD           1.38%         1.30%         1.38%           1.30%           1.30%
Clock skew             23 ps         23 ps         23 ps           23 ps           23 ps
Clock-pin slew, TT     25.7 ps       26.4 ps       25.7 ps         26.4 ps         26.5 ps
Power, workload, TT    222.4 mW      228.3 mW      223.3 mW        228.6 mW        228.6 mW
Head latency, cycles   11            11            10              10              10
Stride, sectors/kcyc                               1000            1000            1000
Cells added, resized,                              0, 0            0, 0            0, 0, 0,
moved, removed                                                                     0
Nets rerouted                                                                      80
Verdict                PASS          PASS          PASS            PASS            PASS
=====================  ============  ============  ==============  ==============  ==============

The block's power at the workload rose by 5.9 mW, 0.6 mW in each slice (the
spare flops' clock pins, 0.04 mW, and a different clock tree) and the rest
in the top's own cells; it stands 1.7 mW under the limit of 230 mW. The
block's hold at FF in its own run fell to +5.7 ps. Flat timing reads
+10.4 ps there, and the flat clock spread of the top and eight slices is
12.9 ps at SS and 13.7 ps at FF, under the plan's 15 ps (release 1.1: 15.9
and 12.3 ps). The tightest flat margins are +6.5 ps (frozen), +5.9 ps (bank
map ECO) and +5.8 ps (metal ECO) at SS on the register port's counter
crossing (``u_ahb_regs.counter_index[0]`` to ``held_count[22]``), and
``u_slice5/ret_ready`` now has +13.0 ps in flat timing against +5.8 ps in
release 1.1.

3 Metal-only ECO
================

The stage mapped the cones of the change onto the east-end spares as in run
metal_r1, with the same plan, cells and nets. The listing below is
``record.py``'s output on this run's layout.

.. code-block:: text

   spare cell                 master                 takes                              x um       y um
   spare_20_buf1              BUFx2_ASAP7_75t_R      port_buffer_ahb_hresp            671.274   143.640
   spare_20_inv0              INVx1_ASAP7_75t_R      _21373_                          670.356   143.640
   spare_20_inv1              INVx1_ASAP7_75t_R      _27108_                          670.518   143.640
   spare_20_inv2              INVx1_ASAP7_75t_R      _27119_                          670.680   143.640
   spare_20_inv3              INVx1_ASAP7_75t_R      _27118_                          670.842   143.640
   spare_20_nand0             NAND2xp33_ASAP7_75t_R  _21376_                          667.332   143.640
   spare_20_nand1             NAND2xp33_ASAP7_75t_R  _27113_                          667.548   143.640
   spare_20_nand2             NAND2xp33_ASAP7_75t_R  _27109_                          667.764   143.640
   spare_20_nand3             NAND2xp33_ASAP7_75t_R  _27107_                          667.980   143.640
   spare_20_nor0              NOR2xp33_ASAP7_75t_R   _27115_                          668.196   143.640
   spare_20_nor1              NOR2xp33_ASAP7_75t_R   _27114_                          668.412   143.640
   spare_20_nor2              NOR2xp33_ASAP7_75t_R   _27112_                          668.628   143.640
   spare_20_nor3              NOR2xp33_ASAP7_75t_R   _27111_                          668.844   143.640
   spare_20_sdfh0             SDFHx1_ASAP7_75t_R     u_ahb_regs.error_second$_DFF_P_   664.632   143.640
   spare_20_sdfh1             SDFHx1_ASAP7_75t_R     u_ahb_regs.error_first$_DFF_P_   665.982   143.640
   spare_21_nand2             NAND2xp33_ASAP7_75t_R  _36219_                          657.234   138.510
   spare_21_nand3             NAND2xp33_ASAP7_75t_R  _34611_                          657.450   138.510
   spare_21_nor0              NOR2xp33_ASAP7_75t_R   _34608_                          657.666   138.510
   spare_21_nor1              NOR2xp33_ASAP7_75t_R   _27124_                          657.882   138.510
   spare_21_nor2              NOR2xp33_ASAP7_75t_R   _34593_                          658.098   138.510
   spare_21_nor3              NOR2xp33_ASAP7_75t_R   _27123_                          658.314   138.510
   spare_22_inv3              INVx1_ASAP7_75t_R      _27120_                          660.312   148.500
   spare_22_nand2             NAND2xp33_ASAP7_75t_R  _27504_                          657.234   148.500
   spare_22_nand3             NAND2xp33_ASAP7_75t_R  _27117_                          657.450   148.500
   spare_22_nor0              NOR2xp33_ASAP7_75t_R   _27122_                          657.666   148.500
   spare_22_nor1              NOR2xp33_ASAP7_75t_R   _27121_                          657.882   148.500
   spare_22_nor2              NOR2xp33_ASAP7_75t_R   _27116_                          658.098   148.500
   spare_22_nor3              NOR2xp33_ASAP7_75t_R   _21375_                          658.314   148.500
   spare_23_inv0              INVx1_ASAP7_75t_R      _21374_                          659.826   158.760
   spare_23_nor0              NOR2xp33_ASAP7_75t_R   _36220_                          657.666   158.760
   spare_23_nor3              NOR2xp33_ASAP7_75t_R   _36221_                          658.314   158.760

   net                             layers before           layers after
   _01192_                         M1 M2 M3                M1 M2 M3 M4
   ahb_hresp                       M1 M2 M3 M4 M5 M6       M1 M2 M3 M4 M5 M6
   metal_eco_net16                 (new)                   M1 M2 M3 M4 M5 M6
   metal_eco_net17                 (new)                   M1 M2 M3 M4
   metal_eco_net18                 (new)                   M1 M2 M3 M4
   metal_eco_net20                 (new)                   M1 M2 M3 M4
   metal_eco_net21                 (new)                   M1 M2
   metal_eco_net22                 (new)                   M1 M2 M3 M4
   metal_eco_net23                 (new)                   M1 M2 M3 M4
   metal_eco_net24                 (new)                   M1 M2
   metal_eco_net25                 (new)                   M1 M2
   metal_eco_net26                 (new)                   M1 M2 M3
   metal_eco_net27                 (new)                   M1 M2 M3 M4 M5
   metal_eco_net28                 (new)                   M1 M2 M3 M4
   metal_eco_net29                 (new)                   M1 M2
   metal_eco_net30                 (new)                   M1 M2 M3
   metal_eco_net31                 (new)                   M1 M2 M3 M4
   metal_eco_net32                 (new)                   M1 M2 M3 M4 M5
   metal_eco_net33                 (new)                   M1 M2 M3
   metal_eco_net34                 (new)                   M1 M2
   metal_eco_net35                 (new)                   M1 M2 M3 M4
   metal_eco_net36                 (new)                   M1 M2
   metal_eco_net37                 (new)                   M1 M2 M3 M4 M5 M6 M7
   metal_eco_net38                 (new)                   M1 M2 M3 M4
   metal_eco_net39                 (new)                   M1 M2
   metal_eco_net40                 (new)                   M1 M2
   metal_eco_net41                 (new)                   M1 M2
   metal_eco_net42                 (new)                   M1 M2 M3 M4 M5 M6 M7
   metal_eco_net43                 (new)                   M1 M2 M3 M4 M5 M6 M7
   metal_eco_net44                 (new)                   M1 M2 M3 M4 M5 M6 M7
   net15553                        M1 M2 M3                M1 M2 M3 M4
   net15554                        M1 M2 M3                M1 M2 M3 M4
   net15555                        M1 M2 M3 M4 M5 M6       M1 M2 M3 M4
   net15556                        M1 M2 M3 M4 M5 M6       M1 M2 M3 M4 M5
   net15557                        M1 M2 M3                M1 M2 M3 M4 M5 M6
   net15558                        M1 M2 M3                M1 M2 M3 M4 M5
   net15559                        M1 M2 M3                M1 M2 M3 M4
   net15560                        M1 M2 M3                M1 M2 M3 M4
   net16205                        M1 M2 M3 M4             M1 M2 M3 M4
   net2298                         M1 M2 M3                M1 M2 M3
   port_net34421                   M1 M2 M3 M4             M1 M2 M3 M4 M5
   port_net34422                   M1 M2 M3 M4 M5          M1 M2 M3 M4 M5
   port_net34423                   M1 M2 M3 M4             M1 M2 M3 M4 M5
   port_net34424                   M1 M2 M3 M4             M1 M2 M3 M4
   port_net34425                   M1 M2 M3 M4             M1 M2 M3 M4 M5 M6
   spare_20_low                    M1 M2 M3 M4             M1 M2 M3
   spare_20_sdfh0_scan             M1 M2 M3                M1 M2 M3
   spare_20_sdfh1_scan             M1 M2 M3 M4 M5          M1 M2 M3 M4 M5 M6 M7
   spare_21_low                    M1 M2 M3 M4             M1 M2 M3 M4
   spare_22_low                    M1 M2 M3 M4             M1 M2 M3 M4
   spare_23_low                    M1 M2 M3 M4             M1 M2 M3 M4

   31 spare cells, 51 nets, layers of the new wiring: M1 M2 M3 M4 M5 M6 M7

The frozen check of ``longan_rru_metal_eco`` against the block's routed DEF:

.. code-block:: text

   PASS  frozen  base_layers 0 changes, pins 0 changes, pin_order 0 changes,
                 outline 0 changes, ports 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 80

The table below gives the timing before and after the change.

====================================  =============  =============
Figure                                before         after
====================================  =============  =============
stage, setup SS / hold FF             +13.5 / +8.7   +13.5 / +8.7
                                      ps             ps
sign-off, setup / hold func           +17.7 /        +16.4 /
(block ECO / metal ECO)               +5.6 ps        +5.6 ps
flat, func SS setup / hold            +5.9 /         +5.8 /
                                      +28.5 ps       +28.5 ps
flat, func FF setup / hold            +199.7 /       +200.8 /
                                      +10.0 ps       +10.0 ps
====================================  =============  =============

The electrical check finds ``ahb_hresp`` behind the spare buffer (no port
meets logic without a buffer) and the block's slowest slew at
``spare_20_sdfh1/D``, 168.5 ps at SS against 320 ps. The bench on the
patched RTL passes all 16 items, with ``+test=ahb_errors``, and the
configuration's mutants reach 27 of 30 and 19 of 20 (control), the
survivors in the slice's stream table.

4 Hand-off
==========

``make handoff-frozen``, ``make handoff-eco`` and ``make handoff-metal``
(``HANDOFF_THREADS=2``) ran beside the run on its build once each variant's
GDS stood (19:37, 20:38 and 21:23 UTC, one to two minutes each), and ``make
handoff`` after the run found every view current. It wrote 55 files under
build/handoff, which are not committed: for each of the five variants
(``rru_slice`` frozen and ECO, ``longan_rru`` frozen, ECO and metal ECO) the
GDS, LEF and netlist, Liberty and SPEF at SS, TT and FF, and the SDC of
modes func and shift. The metal ECO's views, for example:

.. code-block:: text

   longan_rru.gds 204701640    longan_rru_ss.lib 9101285    longan_rru_ss.spef 101217690
   longan_rru.lef 575624       longan_rru_tt.lib 8788096    longan_rru_tt.spef 101217687
   longan_rru.v 39387084       longan_rru_ff.lib 8278828    longan_rru_ff.spef 101217689
   longan_rru_func.sdc 1497884 longan_rru_shift.sdc 1501230

5 What was not run
==================

The slice ECO's and the metal ECO's utilization is not a check, since the
targets check reads the frozen slice. DRC ran on a drawn share of each die's
windows (45 of the slice's 221, 408 of the block's 2,040), as in every
release. The SRAM views are typical only,
and the power figures that rest on them are estimates.
