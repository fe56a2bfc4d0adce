.. ============================================================================
.. eco_bank_map_layout.rst  layout of the bank map ECO
.. ============================================================================

=====================================
Run record: layout of the bank map ECO
=====================================

1 Cause
=======

The frozen bank function ``line[1:0]`` is pure wiring. Synthesis kept
``bank_map`` as a module of eight buffers, and layout removed the buffers,
so in the routed slice the bank nets are the line nets of the pick and
ingress registers. The fold of the specification, section 16, adds two XOR2
levels between those registers and every bank load:

.. code-block:: text

   bank[0] = line[0] ^ line[2] ^ line[4] ^ half
   bank[1] = line[1] ^ line[3] ^ line[5] ^ line[6]

Three of the five instances have bank loads. The read map
(``u_bank_control.u_read_map``) drives the read compare of the write
crossbar, the sector queue's ready check and ``u_return.read_bank``. The two
queue maps drive the 16 ``u_queue.bank`` registers. The bank outputs of the
two maps in ``g_map`` of ``u_bank_control`` are unused.

The write crossbar select is the slice's closest bank path. Before the ECO
it had 105.9 ps at SS from ``pick_line[1:0]``, which are x4 SLVT flops,
while the other fold inputs come from x1 RVT flops up to 37 ps later. One
XOR2 level costs 25 to 35 ps at SS on LVT and SLVT cells.

2 Flow
======

The ECO runs on the frozen routed database (build/rru_slice/6_final.odb),
which it only reads, and follows it through a content stamp. The stages are
given in the table below.

=====================  =====================  ==========================================
Target                 Script                 Work
=====================  =====================  ==========================================
``eco-fold-slice``     bank_loads.py          bank loads of the routed netlist
                       fold.tcl               fold cells, pins moved, incremental route
``eco-repair-slice``   repair.tcl             two rounds of setup and hold repair
``eco-final-slice``    final.tcl              fill, checks, 6_eco.odb, .def and .v
``eco-gds-slice``      stream_gds.py          6_eco.gds
``eco-views-slice``    views.tcl              LEF, netlist, Liberty and SPEF, a corner a session
``eco-equiv-slice``    project's proof        6_eco.v against the patched RTL
``eco-top``            top.tcl                block timed on the ECO views, 8_eco.odb
``eco-gds-top``        merge_gds.py           8_eco.gds with the ECO slice
``eco-flat-timing``    project's flat timing  both levels on the ECO netlists
=====================  =====================  ==========================================

The bank loads come from the frozen synthesis netlist, where ``bank_map``
is a module. A leaf pin reached from the bank net through buffers and
inverters is a bank load, and one reached from the line net only is a line
load. In the routed netlist the same leaves are found below the register
outputs, with the polarity of the signal at each. Scan inputs stay on the
line. Repair had rebuilt one AO33 of the read compare as three gates, whose
two bank pins are recognised from the cells that they replaced. The
classification is given in the table below.

==================================  =====  =====  ===========
Map and bit                         Bank   Line   Pins moved
==================================  =====  =====  ===========
``u_read_map`` bank[0]              19     260    19
``u_read_map`` bank[1]              22     22     22
``u_queue.g_map[0].u_map`` bank[0]  9      9      9
``u_queue.g_map[0].u_map`` bank[1]  8      10     8
``u_queue.g_map[1].u_map`` bank[0]  9      9      9
``u_queue.g_map[1].u_map`` bank[1]  8      9      8
==================================  =====  =====  ===========

Each bit gets two first-level XOR2 cells on the register outputs and an
output cell for each polarity that its loads take (XOR2 and XNOR2 on the
read map, XOR2 on the queue maps). The cells start at the centroid of what
they connect, and the legalizer takes them to free sites while every other
cell is held. The touched nets lose their wires, and an incremental global
route and the router rewire them. Repair keeps off the clock tree and the
port buffers, and holds hold at a margin of -0.1 ps, so that it pads no
path that the fold did not touch.

3 Figures
=========

The table below gives the slice before and after the ECO. In-flow figures
come from the stage logs on the flow's own extraction. The sta figures come
from build/eco_layout/bank_select.tcl and hold_ff.tcl on the views, and the
sign-off figures from ``signoff run signoff/rru_slice_eco.toml --only ...``
into build/eco_layout/signoff and from the frozen slice's own run.

=========================================  ==========  ==========  ==========
Figure                                     Frozen      Fold only   ECO
=========================================  ==========  ==========  ==========
Cells added                                            20          20
Cells resized (of them moved, up to 2 um)              0           74 (17)
Nets rerouted                                          54          54 + 262
Setup WNS, SS, in flow                     +3.6 ps     -81.6 ps    +11.9 ps
Setup TNS, SS, in flow                     0           -40.5 ns    0
Hold WNS, FF, in flow                      +9.6 ps     +9.6 ps     +9.7 ps
Setup WNS, SS, sta                         +3.5 ps                 +12.1 ps
Hold WNS, FF, sta                          +6.8 ps                 +6.8 ps
Write crossbar select, SS, sta             +105.9 ps               +12.1 ps
Ingress line to queue bank, SS, sta        +570.9 ps               +491.4 ps
Setup, func SS, sign-off                   +7.2 ps                 +17.2 ps
Hold, func FF, sign-off                    +6.4 ps                 +6.4 ps
Cell area                                  5,331.6 um2             5,336.3 um2
=========================================  ==========  ==========  ==========

The fold alone missed setup at 1,249 endpoints. On the worst path the late
RVT flop gave its output after 151 ps and the two XOR levels took 63 and
66 ps:

.. code-block:: text

   183.47  183.47   ^ u_pick.pick_line[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   150.87  334.34   v u_pick.pick_line[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    63.10  397.43   v u_bank_control.u_read_map.bank0_pair1_xor/Y (XOR2x1_ASAP7_75t_SL)
    65.51  462.95   v u_bank_control.u_read_map.bank0_xor/Y (XOR2x2_ASAP7_75t_SL)
   ...
   -81.64   slack (VIOLATED)

Repair sized 80 cells and then 6 more, and added none: the late pick flops
(``pick_line[2..6]``, ``pick_half``) to x2 and x4 SLVT or LVT, the read
map's first level to XOR2x2, and the read compare and queue ready cone up or
to SLVT (60 SLVT, 17 LVT, 1 RVT among the 78 changed cells). The write
crossbar select keeps 12.1 ps of its 105.9 ps, above the slice's 10 ps
setup margin. The frozen worst paths (``scan_in[3]`` into
``u_ingress.sector_data[73]``, +3.5 ps) gain about 8 ps because the
register that the port budgets take as their reference moved, not because
repair touched them: the mean arrival moved by 0.1 ps.

4 Checks
========

The table below gives the checks on the ECO slice.

================================================  ===========================
Check                                             Outcome
================================================  ===========================
``make eco-equiv-slice`` (6_eco.v, patched RTL)   equivalent, exit 0, 8 s
``make eco-equiv-slice-bad`` (frozen netlist)     not equivalent, as it must
sign-off, 13 checks                               PASS, 13 of 13
Router check after fill                           0 markers
check_placement, power grid                       clean
================================================  ===========================

The sign-off run took slack, electrical, frozen, placement, routing, equiv,
rtl, structure, grid, macros, clocks, parasitics and corners. Its first run
failed parasitics on 28 nets, the queue maps' fold nets and inputs. The
database keeps the brackets of flattened names escaped, and the new names
had them bare, so the SPEF named the nets as bus bits that the timer could
not find. fold.tcl now escapes them, and the run passes.

Two faults were found by the equivalence proof before that. A fold cell and
its net shared a name, which a Verilog netlist cannot hold. Then the fold
took ``line[6]`` into bank[0] and ``half`` into bank[1], the wrong way round
for ``{line[6], half}``. A random comparison of register inputs, macro pins
and outputs between the frozen synthesis with the patched ``bank_map`` and
the ECO netlist (256 patterns, 6,869 points) showed 64 to 78 points apart,
and none once fixed.

5 Block
=======

The slice keeps its abstract (the ECO LEF equals the frozen one), its pins
and its mean clock arrival (145.7 against 145.6 ps at SS), and the port
buffers are untouched, so the block only takes the new timing views and
GDS. Timed on its extracted routes with the ECO views, the block
(build/longan_rru/8_final.odb, routed 08:32) needed no repair. 8_eco.def
equals 8_final.def, and 8_eco.gds merges 6_eco.gds. The table below gives
the block's figures.

=====================================  ================  ================
Figure                                 Frozen            ECO
=====================================  ================  ================
Setup WNS, SS, in flow                 +7.53 ps          +7.5 ps
Hold WNS, in flow                      +10.25 ps         +10.2 ps
Flat func SS setup / hold              +19.1 / +36.8 ps  +17.1 / +36.8 ps
Flat func FF setup / hold              +195.4 / +8.7 ps  +195.7 / +8.3 ps
Flat shift SS setup / hold             not run           +322.8 / +36.8 ps
Flat shift FF setup / hold             not run           +654.6 / +7.9 ps
=====================================  ================  ================

Flat timing ran the project's script with each slice's sign-off netlist and
parasitics (the frozen slice's own run and the ECO run of section 4) and the
block's own extraction, one rules set for both corners. The ECO figures come
from ``make eco-flat-timing``, the frozen ones from the same targets with the
frozen slice's files. The worst flat paths are the block's ``ret_ready``
inputs and the scan ports, which the fold does not reach.

6 Runtime
=========

The whole chain (netlist of the frozen slice, bank loads, fold, two repair
rounds, fill, views at three corners, GDS, equivalence proof, block timing
and GDS) took 1 min 56 s on 4 threads. The fold stage and each repair round
take about 10 s, of which the router takes 1 to 3 s. The 13 sign-off checks
took 8 min. The four flat timing runs took 69 min one after the other, on a
machine shared with other runs.

7 Not checked
=============

- DRC and LVS of the ECO GDS, gate-level simulation, power, IR and the
  bench goals were not run in sign-off.
- The block's sign-off (signoff/longan_rru_eco.toml) was not run.
- Flat timing of the frozen slice in shift mode was not run.
- The block's flat figures use the flow's extraction of the block, not the
  sign-off extraction with its via resistances.
- Both frozen databases were rebuilt during the work (slice route at 06:53,
  block route at 08:32). The figures above are for those versions, and a
  later rebuild needs ``make eco-layout-slice eco-top eco-gds-top`` again.
