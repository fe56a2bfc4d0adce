.. ============================================================================
.. power_recovery.rst  power split of release 1.2 and the recovery attempts
.. ============================================================================

=====================================================================
Run record: power and hold split, and recovery attempts (recovery_r1)
=====================================================================

1 Power by class in release 1.2
===============================

The sign-off power check writes the power of every instance at the
workload (typical corner) to its instance table. ``make power-split``
(scripts/power_split.py) sorts the rows of that table by class, reading the
final netlist of the same run for the clock network and the hold buffers'
paths, and was run on the sign-off folders of run release_r9 (release 1.2,
commit de3f060). A register is gated when its clock comes through an
integrated clock gate, and free when it comes straight from the tree. The
table below gives the slice.

================  =====  ========  ==========  ==========  ========
Class             Cells  Area um2  Dynamic mW  Leakage mW  Total mW
================  =====  ========  ==========  ==========  ========
gated registers   5000   1824.6    0.847       0.004       0.852
free registers    1518   555.8     2.090       0.003       2.093
clock gates       288    130.8     0.372       0.012       0.384
clock tree        157    39.1      2.114       0.001       2.115
hold buffers      3284   267.3     0.318       0.000       0.318
timing repair     3266   283.5     1.064       0.025       1.089
slew repair       3      0.3       0.000       0.000       0.000
port buffers      609    51.1      0.158       0.000       0.158
spare cells       336    30.6      0.039       0.000       0.039
other logic       14336  1596.4    1.510       0.035       1.545
SRAM macros       6                2.206       0.773       2.979
table total       28803  4779.5    10.719      0.853       11.572
================  =====  ========  ==========  ==========  ========

The slice's ``power_mw`` of 24.572 mW is this table's 11.572 mW and the six
macros' budgets of 13.000 mW. Those budgets and the macros' own 2.979 mW do
not change with the layout, which leaves 8.592 mW that can. The free
registers and the clock tree are the two largest classes, at 2.09 and
2.11 mW. Of the free registers, the sector data (512 flops, 0.795 mW) and
the line state's allocated, arrival and poison bits (640 flops, 0.765 mW)
load every cycle, although a sector reaches a slice in about a quarter of
the cycles.

The table below gives the block's own cells. Its ``power_mw`` of 228.283 mW
is this table's 31.708 mW and the eight slices' 196.575 mW.

================  =====  ========  ==========  ==========  ========
Class             Cells  Area um2  Dynamic mW  Leakage mW  Total mW
================  =====  ========  ==========  ==========  ========
gated registers   5239   1909.6    4.742       0.002       4.744
free registers    1018   371.1     1.634       0.000       1.634
clock gates       170    119.1     1.085       0.015       1.100
clock tree        251    49.2      2.433       0.001       2.434
hold buffers      3733   301.2     1.389       0.000       1.389
timing repair     6244   617.2     4.270       0.061       4.330
slew repair       7476   924.2     12.640      0.111       12.751
port buffers      3355   342.4     1.704       0.000       1.704
spare cells       504    45.8      0.054       0.000       0.054
other logic       6781   532.0     1.559       0.009       1.568
table total       34779  5211.9    31.509      0.199       31.708
================  =====  ========  ==========  ==========  ========

The sector bus's repeaters make the slew repair class, 40% of the block's
own power. The hold buffers draw 1.389 mW here, far more than in the slice,
because most of them sit on the flit data inputs, which switch at the
workload.

2 Hold buffers by path
======================

Each hold buffer is put in the class of the endpoints that it feeds, through
buffers, and of the startpoints behind it, up to 12 cell levels back. The
table below gives both levels of release 1.2.

=============  ===============  ===============  ===============  ===============
Path class     Slice buffers    Slice um2 / uW   Block buffers    Block um2 / uW
=============  ===============  ===============  ===============  ===============
scan shift     1517             111.9 / 29.8     259              19.6 / 30.3
input port     1451             130.7 / 233.1    3373             273.7 / 1340.8
SRAM inputs    237              18.7 / 51.5      0                0 / 0
other gate     9                0.7 / 0.7        11               0.8 / 2.8
same gate      3                0.2 / 0.2        0                0 / 0
output port    0                0 / 0            18               1.3 / 1.1
slice pins     0                0 / 0            13               1.1 / 0.0
gate enables   0                0 / 0            6                0.5 / 0.0
spare flops    25               1.9 / 0.3        8                0.6 / 0.3
other          42               3.3 / 2.4        45               3.6 / 13.6
all            3284             267.3 / 318.1    3733             301.2 / 1388.9
=============  ===============  ===============  ===============  ===============

Input ports and scan hops hold nearly all of them. At the block, 3,297 of
the 3,373 input port buffers sit on ``flit_data``, up to seven BUFx2 and
BUFx4 in a chain. Those chains come from the port budget's minimum delay of
0 at the mean clock arrival, against flit registers clocked up to 46 ps
later at FF with the 5% derate. Paths launched and captured on different
clock gates       need almost none (nine in the slice, 11 in the block).

3 Hold gaps
===========

``make hold-gap`` times each routed level of release_r9 twice in one
session a corner, on placement estimates and on the sign-off parasitics,
and reads flat timing's hold slack of every endpoint. The tables count the
endpoints with under 50 ps of extracted slack, where hold repair acts. A
negative gap means that the later view reads less slack.

======================  ========================  ========================
Slice endpoints, FF     Extracted minus estimate  Flat minus slice alone
                        median / 5% / worst, ps   median / 5% / worst, ps
======================  ========================  ========================
other gate (1746)       -0.7 / -4.2 / -13.3       0.0 / 0.0 / 0.0
scan shift (6428)       -0.1 / -2.2 / -12.2       0.0 / 0.0 / 0.0
input port (940)        -0.2 / -3.8 / -11.5       +38.6 / -8.0 / -9.7
SRAM inputs (772)       +1.1 / -7.0 / -18.1       0.0 / 0.0 / 0.0
same gate (111)         -0.2 / -6.6 / -8.3        0.0 / 0.0 / 0.0
======================  ========================  ========================

======================  ========================  ========================
Block endpoints, FF     Extracted minus estimate  Flat minus block alone
                        median / 5% / worst, ps   median / 5% / worst, ps
======================  ========================  ========================
other gate (2304)       +0.9 / -1.2 / -6.3        0.0 / 0.0 / 0.0
scan shift (6223)       -0.2 / -1.3 / -26.7       0.0 / 0.0 / 0.0
input port (664)        +0.6 / -2.0 / -7.9        +11.3 / 0.0 / -0.5
slice pins (4)          +0.9 / -1.7 / -1.7        -12.1 / -14.3 / -14.3
spare flops (51)        -0.4 / -8.1 / -25.2       0.0 / -0.5 / -0.5
======================  ========================  ========================

At SS only 239 slice and 81 block endpoints lie under 50 ps, nearly all
scan hops, with gaps under 7 ps. Inside a level, flat timing reads exactly
what the level alone reads, so the margin of 6 ps that the slice's repair on
extracted routes kept for flat timing serves only its input ports. There
flat timing reads the paths from ``ret_ready`` up to 9.7 ps worse, and
every one of them keeps over 12 ps. The estimate gap at registers is
small at the median but reaches 13.3 ps in the slice, which is the slice's
margin on estimates.

4 Attempts
==========

Each attempt was laid out through GDS in a folder of its own and read with
``signoff run --only slack,electrical,power`` and the power split.

4.1 Delay cells for hold repair (recovery_h1)
---------------------------------------------

Both levels bar the cells named ``*xp*`` for their small pins, and with them
the delay cells HB1xp67 to HB4xp67, so hold repair strung BUFx2 and BUFx4.
Hold repair, and only it, now takes the RVT delay cells (flow/common/hold.tcl).
The margins stayed as they were.

=============================  ==============  ==============  ==============  ==============
Figure                         Slice 1.2       Slice h1        Block 1.2       Block h1
=============================  ==============  ==============  ==============  ==============
Hold buffers                   3284            2481            3733            2104
Hold buffer area, um2          267.3           159.5           301.2           153.5
Hold buffer power, mW          0.318           0.121           1.389           0.335
Timing repair power, mW        1.089           1.085           4.330           3.400
Slew repair power, mW          0.000           0.000           12.751          11.780
Table total, mW                11.572          11.307          31.708          28.795
Setup / hold, func, ps         +7.5 / +5.0     +7.7 / +7.7     +17.7 / +5.7    +13 / +10
=============================  ==============  ==============  ==============  ==============

The block's own power fell by 2.9 mW: its hold chains on the flit inputs had
also loaded the data paths, which setup repair then drove harder.
The routed slice and block had no router violations.

4.2 Lower hold margin on estimates (recovery_m1)
------------------------------------------------

With the delay cells, the slice's margin on estimates was set to 5 ps, from
the estimate gap's 5th percentile. Extracted hold then read -0.6 ps, the
repair on extracted routes added 694 hold cells, and setup fell from +14.2
to +4.9 ps, for 148.7 um2 of hold buffers against 159.5. The margin stays
at 13 ps.

4.3 Power recovery on the routed slice (recovery_r1)
----------------------------------------------------

A stage after detailed routing (flow/rru_slice/recover.tcl) resizes cells
on paths with over 15 ps of setup slack on the extracted routes, routes what
changed and repairs on extracted routes again. It leaves alone the clock
cells, port buffers, spares, hold cells and the fanout cones of the line
registers that the bank map ECO changes and of ``ret_ready``, 16,303 cells
in all. It resized 1,682 cells (507 smaller, 1,258 to another threshold
flavour) and rerouted 3,386 nets. The slice's power fell from 24.307 to
24.260 mW, with setup at +10.0 ps and hold at +9.0 ps. The bank map ECO
closed on this slice with its stage timing at SS setup +9.1 ps and FF hold
+8.9 ps (release 1.2: +11.4 and +6.4 ps).

4.4 Power recovery on the routed block
--------------------------------------

The same procedure at the top, with ``ret_ready``'s fanin cones left alone,
resized 7,892 cells, which took setup slack to 10.4 ps at a margin of 15 ps
and to 4.5 ps at a margin of 10 ps. Both times the repair took its changes
back, so the block has no recovery stage.

4.5 Register enables in the slice RTL
-------------------------------------

The sector data registers now load only when their sector's valid is set,
and the allocation address only with the allocation's valid (specification,
section 5.1). No reader sees a held value, since each register's own valid
bit is the registered copy of the same input valid. The line state's
allocated, arrival and poison bits take an enable for each group of four
lines (20 flops), the OR of the events that can change the group, written so
that a held group keeps exactly the value it would have computed. A proof
(``make proof-line-state``) shows the new line state equal to release 1.2's
in every cycle. On release 1.2's flow, synthesis gave 338 clock gates,
6,204 gated and 314 free flops, against 288, 5,000 and 1,518, and the slice's
power at the workload fell from 24.57 to 22.3 mW: the ingress data and
address flops from 0.87 to 0.19 mW, the line state flops from 0.77 to
0.02 mW and the clock tree from 2.12 to 1.51 mW. The locked testbench passes,
and coverage and the mutant scores stay above their bars (section 5).

4.6 Bank fold on the gated slice
--------------------------------

On the slice with the enables of section 4.5, the bank map ECO's fold
missed setup by 190 ps at SS, against 106 ps on the slice of section 4.3,
and its two repair rounds ended at -46 ps. One ``XOR2x2`` output cell drove
a dozen loads spread over the slice in 120 ps. The fold now gives each bank
map output one cell for every four loads, in order along x (flow/rru_slice_eco/fold.tcl).
The fold then missed by 146 ps, and the repair closed the stage's own
timing at +1.6 ps (SS setup) and +9.3 ps (FF hold), with 62 cells moved,
each by at most 1.73 um. Those 62 cells are the new ``except`` list of the
``rru_slice_eco`` frozen table, whose frozen check then passed.

4.7 Scan outputs and chain ends
-------------------------------

On the gated slice the paths from the chains' last flops to ``scan_out``
missed setup by 34 ps at global route: in mode func their budget leaves
200 ps at SS, and the scan output buffer, a ``BUFx2`` kept from repair,
took 65 ps of it at the 10 fF port load. The buffers are now ``BUFx4``; the
miss fell to 32 ps, and the repair on extracted routes closed it. The chain
ends moved to flops whose clocks arrive up to 51 ps from the mean, which
the port budget's reference takes; this stays a weakness (section 6).

4.8 Hold repair on global routes at the top (recovery_t1)
---------------------------------------------------------

With the gated slice's views the block's flow put 7,203 hold cells
(483.7 um2) into the block, 5,257 of them on the return outputs. The route
stage's repair on global routes found 662 misses of up to 11.2 ps at FF on
paths from the slices' ``ret_data`` to the block's ports. On those routes
the clock reached ``u_slice3/core_clk`` at 274 ps at FF, against 333 ps on
the extracted routes of the same layout, so the misses were not real: the
final layout read +112 ps on the same path with five delay cells, about
+36 ps without them. The route stage no longer repairs hold on global
routes; the clock tree stage repairs it on placement estimates and the
repair on extracted routes mends the rest. The block then kept 1,292 hold
cells (106.8 um2), the repair on extracted routes added nine, and the flow
ended at +12.3 ps setup and +5.3 ps hold.

5 Development run dev_r10
=========================

The slice was laid out from the RTL of commit ca36110 with every flow
change above, and ``signoff run --record signoff/rru_slice.toml`` gave
SIGNOFF PASS with 28 checks (commit 0754f44, run dev_r10, a development
run in the working build, not a release run; its record file was not
kept). The table below compares the slice with release 1.2.

================  ======================  ======================
Slice             Release 1.2 (r9)        dev_r10
================  ======================  ======================
power_mw          24.572 mW               22.205 mW
movable power     8.592 mW                6.214 mW
free registers    1518, 2.093 mW          314, 0.447 mW
gated registers   5000, 0.852 mW          6204, 0.970 mW
clock gates       288, 0.384 mW           338, 0.535 mW
clock tree        157, 2.115 mW           136, 1.582 mW
hold buffers      3284, 267.3 um2         2455, 152.6 um2
hold power        0.318 mW                0.098 mW
timing repair     1.089 mW                0.976 mW
other logic       1.545 mW                1.385 mW
placed cells      28,797                  28,430
utilization       56.89%                  56.46%
setup / hold      +7.5 / +5.0 ps          +9.9 / +5.5 ps
IR drop           0.48%                   0.65%
mutants           96.7% / 85%             96.7% / 90%
coverage          98.4% / 97.9%           98.4% / 98.0%
================  ======================  ======================

The hold buffers by path, against section 2: 1,688 on scan hops
(99.3 um2), 394 on input ports (30.7 um2), 321 at the SRAM inputs
(19.4 um2) and 52 elsewhere.

The block was then laid out on that slice's views, and ``signoff run
--record signoff/longan_rru.toml`` gave SIGNOFF PASS with 29 checks. The
table below compares it with release 1.2. Its ``power_mw`` adds the eight
slice figures of dev_r10.

================  ======================  ======================
Block             Release 1.2 (r9)        dev_r10
================  ======================  ======================
power_mw          228.283 mW              206.626 mW
own table         31.708 mW               28.983 mW
hold buffers      3733, 301.2 um2         1292, 106.8 um2
hold power        1.389 mW                0.263 mW
timing repair     4.330 mW                3.623 mW
slew repair       12.751 mW               11.967 mW
clock tree        2.434 mW                2.509 mW
placed cells      34,771                  32,526
setup / hold      +17.7 / +5.7 ps         +14.5 / +3.8 ps
IR drop           1.30%                   1.15%
mutants           90% / 95%               86.7% / 95%
================  ======================  ======================

Of the block's hold buffers, 1,133 (95.7 um2) sit on input ports and 86 on
scan hops. The targets check passed every row but the tag RAM power of
signoff/pending, with ``power_goals`` at 22.21 and 206.63 mW and
``hold_area`` at 152.6 and 106.8 um2. Flat timing failed at FF: hold in
mode func read -3.2 ps and in mode shift -1.6 ps, at ``u_slice7/scan_in[3]``
(``u_slice3`` -1.5 ps), while the block alone read +3.8 ps. Those are the
paths from the block's scan inputs into the slices' first chain flops,
which the flat timing of release 1.2 read at +10.4 ps with the block's hold
repair on global routes. The port tables check failed too: the slices'
pins had moved (section 6).

6 Pins of release 1.2 (pins_r1)
===============================

Both levels placed their signal pins from the netlist. With the gated RTL
the slice's pins moved by up to 95 um and changed order, and 3,308 of the
block's 3,434 pins moved with them, which the port tables check of dev_r10
caught. Release 1.3 keeps the pins and their order, so each level now places
its pins from a plan that scripts/pin_plan.py wrote from the layouts of
run release_r9. Laid out again in a folder of its own, the slice's 954
signal pins came out exactly as in release 1.2, and the block's 3,434 too,
but for 341 west and east pins whose shapes are 1 nm wider at the die
edge (70 nm where release 1.2 had 69 nm).

The table below gives these layouts, read with ``signoff run --only``
(slack, electrical and power) and flat timing at FF in both modes. No
whole sign-off run has read them yet.

================================  ======================  ======================
Figure                            Slice                   Block
================================  ======================  ======================
power at the workload             21.937 mW               own table 27.751 mW
setup / hold, func, SS / FF       +1.3 / +1.5 ps          +9.7 / +6.1 ps
hold buffers                      2018, 143.9 um2         1115, 90.7 um2
placed cells                      28,216                  31,415
cell area                         4677.2 um2              4598.8 um2
flat setup / hold, func FF                                +206.8 / +3.0 ps
flat setup / hold, shift FF                               +622.9 / +3.2 ps
================================  ======================  ======================

With the slices at 21.937 mW the block's ``power_mw`` would be about
203.2 mW. The slice's worst setup and hold paths are both the scan inputs'
(``scan_in[2]`` to ``u_ingress.sector_data[367]``, and ``scan_in[0]`` to
``spare_0_sdfh0``), squeezed between the 800 ps input budget of mode func
and the hold repair at the first flop; the repair on extracted routes
reached +0.7 ps of its 6 ps aim there. Flat timing's tightest hold into a
slice was +9.7 ps at ``u_slice3/scan_in[3]``, and its tightest overall the
block's own ``flit_data`` inputs at +3.0 ps.

7 What stays open
=================

- A whole ``make signoff`` of the pin plan base, with the bank map and
  metal-only ECOs on it, and then the release run. On the layouts of section
  5, whose pins had moved, dev_r10 gave SIGNOFF PASS for ``rru_slice_eco``
  (29 checks), ``longan_rru_eco`` (30 checks, its DEF equal to the frozen
  block's) and ``longan_rru_metal_eco`` (30 checks; 31 spare cells used, 51
  nets rewired), and the bank map ECO's proof gave EQUIVALENT. Its ECO flat
  timing failed at FF hold as the frozen one did (-3.1 ps in mode func,
  -1.5 ps in shift; func SS setup +11.2 ps). The metal ECO's own checks
  after its sign-off run were not run.
- The slice's scan input paths close with under 2 ps in both setup and
  hold. The chain heads are chosen by place, not by clock arrival.
- The slice's recovery stage saves 0.05 mW; the block has none.
