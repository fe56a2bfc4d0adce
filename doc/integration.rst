..
   ============================================================================
   integration.rst  notes for the chip team
   ============================================================================

=============================
Longan-RRU integration notes
=============================

1 Design
========

Longan-RRU sits between the memory link layer and eight core clusters. It
takes one 544-bit read-return flit per cycle from the link on its west edge,
reorders the 256-bit sectors in eight hardened slices, and returns each 64-byte
line as two beats on the return bus of the slice named by the line's tag, on
the north edge (slices 0 to 3) or the south edge (slices 4 to 7). The request
side allocates each tag on the west edge before its first sector arrives.
Software reaches the control bit and the error counters through an AHB-Lite
slave on the east edge. The ports, registers and every case where requests
meet are specified in the Longan-RRU interface.

2 Clocks and resets
===================

The block needs two clocks, which may be asynchronous to each other. The
table below gives them in each mode.

============  ===========  ===========  ===============================
Clock         ``func``     ``shift``    Reaches
============  ===========  ===========  ===============================
``core_clk``  1.0 ns       10 ns        link, allocate port, slices,
                                        returns
``fab_clk``   2.0 ns       10 ns        AHB-Lite port and its registers
============  ===========  ===========  ===============================

``scan_en`` is high in mode ``shift`` and must be low in functional
operation. The crossings between the clocks lie inside the block and are
bounded by its own constraints (Longan-RRU timing budgets, section 4).

Each clock and reset enters the block on one pin, as the table below lists.
The block's port table (section 7) gives the layer and position of each.

==============  =====  =======================================================
Port            Edge   Reaches
==============  =====  =======================================================
``core_clk``    west   a balanced trunk along the strip, one tap under each
                       slice column, the slices and the strip
``core_rst_n``  west   the core reset synchronizer in the west end
``fab_clk``     east   the fabric tree in the east end
``fab_rst_n``   east   the fabric reset synchronizer in the east end
==============  =====  =======================================================

The insertion delay of each clock, from its pin to the mean arrival at the
registers, is part of the block's Liberty view (``min_clock_tree_path`` and
``max_clock_tree_path``), and the port budgets count from that arrival.
Inside each slice, ``core_clk`` enters on the ingress edge, and its mean
arrival at the slice's registers is 163.2 ps at SS, 122.2 ps at TT and
99.3 ps at FF in release 1.1 (release_r7's views; 145.6, 110.4 and 90.7 ps in
release 1.0), later than before because the registers behind clock gates
take their clock through the gates. The slice's ``core_rst_n`` is a synchronous reset driven by
the column reset register in the strip, and is timed as a strip input.

Each block reset is active low, asserts at once and is released by a
synchronizer inside the block, two clock edges after the pin rises. The pins
are bounded by a maximum delay of 1,000 ps to their synchronizers, with hold
and removal cut. The chip must apply the resets as follows:

#. Start both clocks. Every register resets synchronously, so each clock must
   run during its domain's reset.
#. Hold ``core_rst_n`` and ``fab_rst_n`` low for at least 32 ns.
#. Release them in either order.
#. Start traffic on each interface as sections 3, 4 and 6 describe.

A core reset alone may be applied at any time. It drops every line in flight
and clears the counters, keeps CTRL, and ends with four ``credit_return``
pulses. A fabric reset alone may be applied at any time. It returns CTRL to 1
and leaves the core domain running. The Longan-RRU specification, section 9,
gives the derivation of the minimum length and what each reset clears.

3 Link layer
============

The link layer must keep these rules:

- It shares ``core_rst_n`` with the block. A core reset clears its credits,
  and it discards the returns of reads issued before the reset.
- It starts with no credit and holds at most four. Each ``credit_return``
  pulse gives one credit, usable from the cycle of the pulse.
- Every flit of type 1 to 15 spends one credit. Idle flits (type 0) spend
  none and return none, and may be sent at any time.
- It sends a non-idle flit only while it holds a credit. A flit without credit
  is dropped and counted in CNT_NOCREDIT, and its sectors are lost.

With a turnaround of one or two cycles from a pulse to the flit that spends
it, four credits carry one flit per cycle. A longer turnaround lowers the
link rate below two sectors per cycle.

4 Request side
==============

The request side must keep these rules:

- It shares ``core_rst_n`` with the block. After a core reset it holds no
  allocated tag.
- It may allocate from the first cycle out of core reset. A request side that
  cannot see the block's synchronizer waits for the first ``credit_return``
  pulse.
- It allocates a line no later than the cycle in which the flit with the
  line's first sector is on the link.
- It never allocates a tag whose line is still allocated. Such an allocation
  is ignored and counted in CNT_BUSY.
- It allocates a tag again only after the beat with ``ret_last`` for that
  tag's line has been taken on the return bus.
- It uses line numbers below ``LINES`` (128 as planned) in ``alloc_tag[6:0]``.

The link reaches two sectors per cycle only when traffic is spread over the
slices, since each slice sends at most one beat per cycle. Until the ECO of
the specification's section 16.1, a tag stride of four lines within one slice
puts all of that slice's sectors on one bank and halves its rate.

5 Return bus
============

Each slice drives its own return bus, a valid and ready handshake with the
fields of the interface document, section 6. A beat is taken at an edge with
``ret_valid`` and ``ret_ready`` high, and its fields hold while it waits.
Beats of one stream come in allocation order, first beat before second, and
streams interleave freely. ``ret_valid`` does not depend on ``ret_ready`` in
the same cycle, so a cluster may compute ``ret_ready`` from the beat. A
cluster that holds ``ret_ready`` low stalls only its own slice's returns.

6 Registers
===========

The AHB-Lite register map (CTRL, STATUS and seven error counters) is given in
the Longan-RRU interface, section 7. Software should read STATUS.CORE_READY
before reading counters, because counter reads return 0 while the core domain
is in reset. CTRL.CRIT_FIRST is quasi-static and should be changed only while
no line is in flight.

7 Floorplan abstract
====================

The block is a hard macro of 671.814 x 297.54 um on the slice of release 1.1
(164.16 x 124.47 um). The table below gives its pins by edge, with the layers
that the chip connects to.

=======  ==========================================================  =======
Edge     Pins                                                        Layers
=======  ==========================================================  =======
west     ``flit_``, ``alloc_``, ``credit_return``, ``core_clk``,     M4, M6
         ``core_rst_n`` (615 pins along the 40 um of the strip)
north    ``ret_`` of slices 0 to 3 (1,328 pins)                      M7
south    ``ret_`` of slices 4 to 7 (1,328 pins)                      M7
east     ``ahb_``, ``fab_clk``, ``fab_rst_n``, ``scan_`` (163 pins)  M4, M6
=======  ==========================================================  =======

Each slice's return pins lie along its own stretch of the north or south edge,
so a cluster connects above or below its slice. The block uses M1 to M7 for
signals and carries its power mesh on M8 and M9.

The position, layer and order of every pin, with its budget in each mode, are
generated from the routed layouts and the constraints by ``make port-tables``
into the Longan-RRU block pins and port budgets (doc/tables/longan_rru_ports.rst)
and the Longan-RRU slice pins and port budgets (doc/tables/rru_slice_ports.rst).
``make port-tables-check`` fails while a committed table differs from what the
layout and constraints give.

8 Supply and IR drop
====================

The block's supply pins, VDD and VSS, are straps on M9, 2 um wide, each net
every 10.8 um, the first VDD strap centred at x = 7.2 um and the first VSS
strap at x = 4.0 um. The supply enters through a flip-chip bump array over
the whole block, which the sign-off run of the block takes as its power
sources. The table below gives the bump array assumed. ``make bumps-top``
writes the feed points into the block's sign-off configuration from the
routed layout, and ``make check-bumps-top`` fails when they differ from it.

================================  ==========================================
Item                              Value
================================  ==========================================
pad                               16 um, on the M9 straps of its own net
lattice                           40 um in x and y for each rail
VDD bumps                         columns from x = 30 um, one row along the
                                  middle of the strip, 112 bumps
VSS bumps                         columns from x = 10 um, rows half a pitch
                                  off the VDD rows, on the strip's edges,
                                  136 bumps
connection                        every strap under a pad, at points 4 um
                                  apart along the strap
================================  ==========================================

The rows follow the strip, so the flit datapath and the clock leaf buffers at
the west end of the strip keep a bump of each rail within about 13 um. The
static IR drop limit of 3% per rail is counted from the bumps and is shared
between the levels, because their drops add. The drop of the package and of
the bumps themselves is outside it, so the chip must hold every bump at the
nominal supply. The table below gives each level's share and the drop
measured.

==============  =========  ===============  ====================================
Level           Share      Measured         Run
==============  =========  ===============  ====================================
slice           1.0%       0.27% VDD,       release_r7, rru_slice sign-off
                           0.26% VSS
slice, one      1.0%       0.44% VDD,       release_r7, single-slice power and
beat a cycle               0.55% VSS        IR run (slice 6 activity)
block grid      2.0%       1.38% VDD,       release_r7, longan_rru sign-off
                           1.19% VSS
==============  =========  ===============  ====================================

The figures rest on static power of the workload test and on the SRAMs'
typical-only views.

9 Hand-off views
================

``make handoff`` writes every view of both levels, for the frozen layout and
for the ECO layout, into build/handoff/LEVEL/frozen and build/handoff/LEVEL/eco
(LEVEL is ``rru_slice`` or ``longan_rru``). It stops at once if an ECO layout
is missing, and ``make handoff-frozen`` writes the frozen views alone. The
layouts are read from folders that make variables name
(``HANDOFF_SLICE_FROZEN``, ``HANDOFF_TOP_FROZEN``, ``HANDOFF_SLICE_ECO`` and
``HANDOFF_TOP_ECO``). The table below lists the views of each level.

===========  ========================  ===============================================
View         Files                     Content
===========  ========================  ===============================================
GDS          LEVEL.gds                 final layout; the block's holds the slices'
                                       layout, and the SRAM macros, which the kit
                                       draws in no GDS, stay empty cells
LEF          LEVEL.lef                 abstract with signal and supply pins, and
                                       every layer in use blocked over the outline
Liberty      LEVEL_ss.lib,             timing model of mode ``func`` at each corner,
             LEVEL_tt.lib,             written in a session of its own from the
             LEVEL_ff.lib              constraints without their driving cells
netlist      LEVEL.v                   final Verilog netlist; the block instantiates
                                       ``rru_slice`` eight times
SPEF         LEVEL_ss.spef,            parasitics extracted from the final layout in
             LEVEL_tt.spef,            the session of each corner; the block's holds
             LEVEL_ff.spef             the top's nets, and each slice copy takes the
                                       slice's file
SDC          LEVEL_func.sdc,           constraints of each mode as the timer read
             LEVEL_shift.sdc           them on the final layout with all three
                                       corners loaded
===========  ========================  ===============================================

A timing view written with several corners loaded would take the slow
clock-to-output at the fast corner and hide hold misses at the next level,
so each corner has a session of its own. The driving cell is left out of the
views because a port's arcs would otherwise include the driver of the slow
library. The block's views are timed with the slice's views of the same
variant, and the run stops if the slice that the block was laid out with has
another outline.

The written SDC files need neither ``SIGNOFF_MODE`` nor the helper that the
source constraints read. Each port delay refers to the clock pin of the
register whose arrival lies nearest the mean at every corner
(``-reference_pin``), so these files hold for the layout they were written
from only. The SRAM macros have a typical Liberty view only, and every figure
that rests on them is an estimate.

10 Corners and modes
====================

The views are written at the three corners of the kit's libraries in the
table below. The kit has one set of extraction rules, so the parasitics of
the three corners agree to rounding.

======  ==========  ===========  ========================================
Corner  Supply      Temperature  Sign-off use
======  ==========  ===========  ========================================
SS      0.63 V      100 C        setup, hold
TT      0.70 V      25 C         clock-pin slew, power, IR drop
FF      0.77 V      0 C          hold
======  ==========  ===========  ========================================

Timing in both modes carries 30 ps of setup and 10 ps of hold uncertainty, a
5% derate early and late on cells and nets, and 10% on the SRAM macros. The
modes are those of the clock table in section 2, and the Liberty views are
those of mode ``func``.

11 Port budgets
===============

The block's port budgets, in both modes, are given in the Longan-RRU
specification, section 13.1, and for each pin in the block's port table. They
count from the mean clock arrival at the block's port registers, not from
the clock pins, so the chip's timing takes the block's Liberty view, whose
arcs include the block's own clock insertion. Every input is timed with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load. The slices'
budgets are internal to the block, and the Longan-RRU timing budgets document
derives them.

12 Known weaknesses and limits
==============================

The signed-off views are those of release 1.3 (commit a5de0dd, run
release_r11). Every sign-off configuration of both levels and both ECOs gave
SIGNOFF PASS in that run, and the block misses the tag RAM power target
alone. The figures below are that run's unless a section names another. The
sections give the known weaknesses and limits, each with its reason.

12.1 Tag RAM power
------------------

The table below gives the one target that is missed, with its figure and
the run and check that gave it.

========================================  ==============  ========  ==================================
Item                                      Figure          Limit     Source
========================================  ==============  ========  ==================================
tag RAM power, one beat per cycle         2.17 mW         1.5 mW    release_r11, targets check
========================================  ==============  ========  ==================================

Both copies of the tag table are written at every allocation, so that
either copy can fill a line, and those writes alone cost about 1.35 mW on
each RAM. Three changes to the tag table brought the worse copy down from
the plan's estimate of about 2.7 mW to 2.17 mW: reads only for fills, no
write for lines loaded at allocation, and lone fills alternated between the
two copies (run record of tag RAM power at one beat per cycle, sections 2
and 3). Register clock gating does not reach the tag RAMs, whose clocks are
already gated for each access (Longan-RRU specification, section 10.1). The
item stays on the sign-off's list of open items. The figure rests on the
SRAMs' typical-only views and is an estimate.

12.2 Timing margins
-------------------

The table below gives the thinnest margins of release 1.3. Setup is at SS
and hold at FF, in mode ``func``, from the sign-off runs and the flat timing
of run release_r11.

==================================================  ==============
Margin                                              Figure
==================================================  ==============
slice, setup at the scan inputs (``scan_in[2]`` to  +3.3 ps
``u_ingress.sector_data[324]``)
slice, hold at the scan inputs (``scan_in[1]`` to   +7.9 ps
``u_ingress.take_crit[1]``)
slice with the bank map ECO, setup at the scan      +2.6 ps
inputs
slice with the bank map ECO, hold on a scan hop     +0.6 ps
(``u_streams.head_line[24]`` to
``u_pick.pick_line[4]``)
block's own run, setup (``u_column0``'s error       +9.2 ps
counts to ``u_error_counters.event_sum[18]``)
block's own run, hold at ``ret_ready[3]`` into      +7.3 ps
slice 3
block with the bank map ECO, own run, setup /       +9.2 / +7.7 ps
hold
flat timing, setup (``u_ahb_regs``'s                +9.2 ps
``counter_index[1]`` to ``held_count[29]``)
flat timing, hold (``flit_data[286]`` to            +5.5 ps
``u_flit_ingress.t1_bus[264]``)
flat timing, hold at a slice input                  +8.6 ps
(``u_slice7/scan_in[3]``)
flat timing after the bank map ECO, setup / hold    +9.2 / +0.6 ps
flat timing after the metal ECO, setup / hold       +9.3 / +0.6 ps
mean clock arrivals of the top and the eight        13.8 ps at SS,
slices, spread in flat timing                       6.5 ps at FF
==================================================  ==============

In mode ``func`` the slice's worst setup and hold paths start at its scan
inputs, which carry no data in that mode (run record of release_r7, section
3), and whose chain ends are not chosen by clock arrival (section 12.8).

The thinnest hold of the release is the ECO slice's scan hop, whose flop
the bank map ECO's repair resized. The ECO's hold repair aims just under
zero (-0.1 ps), so that it pads no path that the fold did not touch, and its
own stage timing reads +0.8 ps of hold at FF.

Sign-off takes the reference of the block's ports into the slices at FF
about 8 ps later than the flow's extraction, so the flow reads hold on those
inputs about 6 ps better than sign-off does. The block's routed hold repair
therefore aims 10 ps over zero.

The slice's ``ret_ready`` budget is 700 ps (Longan-RRU timing budgets,
section 3), which leaves room for the hold buffers that the top's repair
puts into that input. The spread of the mean clock
arrivals is within the 15 ps that the Longan-RRU specification, section
13.4, plans. No check holds the spread to 15 ps; the targets check bounds
each slice's mean arrival to 50 ps of the top's.

12.3 Register clock gates
-------------------------

The register clock gates are inferred by synthesis from the RTL's enables,
so the RTL stays frozen at commit fcc88f2 (Longan-RRU specification,
sections 10.2 and 17). Two of their effects are known:

- The layout sizes many gates up to ``ICGx8DC`` (0.700 um2), 48 of the
  slice's 280 and all 170 of the top's. A gate of four bits then costs more
  area than the multiplexers that it replaced, and saves clock power only
  (Longan-RRU design review, case G5).
- Synthesis counts 5,008 gated bits in the slice, 8 more than the 5,000
  flops that the layout's gates drive. The 8 are the unread diagonal bits
  of the sector queue's age matrix, which synthesis counts in their
  positions' gate groups and then removes, so no register is lost (run
  record of register clock gating, section 2; Longan-RRU design review,
  case G4).

12.4 Shift timing of the gated registers
----------------------------------------

The sign-off's own shift sessions hold ``scan_en`` at 1 and still clock
every register of both levels: 6,518 clock sinks in the slice and 6,257 in
the top, as in mode ``func``, with no register data pin untimed in the
timing audit (run record of release_r8, section 4).

OpenSTA, as the flow and flat timing use it, passes no rising edge through
``ICGx1_ASAP7_75t_R`` while ``SE`` is held at 1, because the constant
disables the gate's unconditional rising ``CLK`` to ``GCLK`` arc. The
project's case probe (``scripts/icg_case.tcl``) shows it on one gate and one
flop. The flat timing's shift sessions therefore hold the gates' test pins
at 0 instead, which keeps the rising arc and the same clock arrivals. They
also time the gates' enable checks, which shift does not need.

Every shift path of a register is timed by at least one of these sessions,
by hold at FF in mode ``func`` on the same tree and paths, or by the scan
shift simulation through all 37 chains (Longan-RRU specification, section
14). The change of ``scan_en`` between modes is timed in neither mode. The
case probe was run on the RVT gate cells only (``ICGx1`` to ``ICGx5`` and
``ICGx8DC``). The layouts' LVT and SLVT gates were not probed, and the flat
timing's shift sessions passed on them.

12.5 Mutants and proofs
-----------------------

The table below gives the mutants of the sign-off command's draws that
survive in its score in run release_r11, with the scores of all mutants and
of the control mutants.

==================  ====================  ==============  ==================================
Configuration       Survivors             Scores          Shown unobservable by
==================  ====================  ==============  ==================================
``rru_slice``       7; 101, 108           96.7% / 90%     no proof for 7 (below)
``rru_slice_eco``   7; 101, 108           96.7% / 90%     as ``rru_slice``
``longan_rru``      2, 9, 25, 26; 92      86.7% / 95%     ``make proof-take-address`` (9)
``longan_rru_eco``  2, 9, 27; 92          90% / 95%       9 proved on the frozen RTL only
metal ECO           2, 9, 26, 27; 92      86.7% / 95%     9 proved on the frozen RTL only
==================  ====================  ==============  ==================================

Besides slice mutant 7 and top mutant 9, every survivor lies in the stream
table (``rtl/slice/stream_table.sv``, lines 91, 104 and 261). ``make
proof-stream-table`` proves faults of those expressions unobservable at the
slice's ports, but the survivors of these draws were not matched one by one
to the faults that it proves, so their proof is not claimed here.

Top mutant 9 holds bit 28 of ``u_ingress.take_addr`` at 0 in a cycle without
an allocation, in place of its held value. The address is read only in the
cycle after it loads, while ``take_valid`` is set, so the mutant changes no
output, but the sign-off command's own proof does not finish on it. ``make
proof-take-address`` proves it unobservable. Its induction shows that
every output of the slice stays the same when the slice's units read a free
address in each cycle without ``take_valid``, and the same proof fails when
they read it in every cycle. It narrows the sector data to two bits, one in
each half, since no control logic reads the data and the address never
reaches the data path; at the full 256 bits the induction had not finished
after 11 minutes.

Slice mutant 7 holds the read enable pin of tag copy B high while its read
clock gate keeps the real enable. It changes no read, and it is not caught
because the testbench may not look inside the design. The stream table
survivors count in the score because the command does not run the project's
proofs (run record of stream table and queue mutants, section 4).

The sector queue's age bits carry 280 faults, five kinds on each of the 56
ordered pairs of positions. A probe of hand-mutated RTL finds the testbench
catching 256 of them in every slice copy. The other 24, in the second pick
on pairs five to seven positions apart, are proved unobservable at the
queue's outputs by ``make proof-queue-pairs`` under the slice's credit bound
(run record of the sector queue age-bit pairs, section 5). ``make
proof-credit-loop`` proves that bound for every slice, for core resets of
the length that the Longan-RRU specification, section 9.2, asks for. A core
reset pulse that falls between two clock edges would break it. Such a pulse
clears the top, whose synchronizer asserts at once, while the slice, which
registers its reset port, runs on and frees two positions, and the loop then
holds ten credits. The minimum reset of 32 ns (section 2) keeps such a pulse
outside the block's use.

The command draws its mutants from the RTL as the block builds it, with 128
lines in every slice, and the locked testbench never builds a slice with
fewer. A slice with ``LINES`` below 128 has line numbers that name no line,
whose state bits are constants. ``make test-slice-lines`` runs one slice of
64 lines at its own ports. It checks every beat of lines 0 to 63 on all four
streams, counts allocations of lines 64, 95 and 127 in ``err_busy`` with no
sequence number taken, and counts 11 sectors for lines at or above 64 in
``err_unalloc`` and in no other count. ``make test-slice-lines-bad`` runs the
bench on a line state whose absent lines read as allocated, where the
sectors are taken and the bench fails (11 unallocated sectors expected, 0
counted). CI runs both. The bench was run at 64 lines only. Where the
documents give no rule for a slice driven without the strip, it reuses a
slice credit in the cycle after ``in_credit`` returns it, sums the counts
over 40 idle cycles, because the slice's count latency is not given, and
expects both of two equal sectors of an absent line in one cycle to count
as unallocated.

12.6 Models and decks
---------------------

The SRAM macros have typical views only, so every power and timing figure
that rests on them is an estimate. The kit has no LVS deck, so the LVS check
traces metal and vias to the cells' pins and extracts no device (run record
of release_r8, section 7).

12.7 Spare cells and the metal-only ECO
---------------------------------------

These hold for release 1.3 (Longan-RRU specification, sections 12.5 and
16.2). The counts of spare cells and nets and the slew are those of run
release_r11; the other figures are from the run records of the spare cell
base and of the metal-only ECO.

- The fabric domain has only the four east-end groups. The register port
  change takes 29 of their 80 gates, buffers and flops, among them 9 of the
  16 NOR2 gates and 11 of the 16 NAND2 gates. A second change there has 7
  NOR2 and 5 NAND2 gates left, with 8 AOI22 and 7 OAI22 gates, 11
  inverters, 7 buffers and 6 flops. The core domain's 20 strip groups and
  the slices' 16 groups are unused.
- The change's cone is synthesized afresh from its inputs, so the address
  decode and the accept term exist twice, once in the frozen logic and once
  in the spares (26 gates against the plan's 20).
- The spare gates are the kit's smallest. The slowest slew of the metal
  ECO's block at SS is at ``spare_22_nand1/A``, 153.7 ps against the limit
  of 320 ps, and one of the change's nets is routed up to M7.
- The router gave 101 nets new wiring: the 48 nets of the change (26 new
  and 22 rewired) and 53 neighbours. The frozen check keeps the base
  layers, pins and outline, not the other nets' metal, so neighbouring
  wires moved.
- The unused spare flops are clocked at every cycle. The 32 of a slice draw
  38.8 uW at the workload, most of the spare cells' cost in power.
- The chain stitcher can put the two flops of one group next to each other,
  QN straight into SI. Hold on such a pair missed by 13 ps on global-route
  estimates in the block and was mended by the repair on extracted routes.
- The slice's hold repair on estimates aims 13 ps over zero, not 15 ps, to
  keep the slice within one point of its 56% utilization target. On the
  spare cell base the slice had +14.8 ps of setup at sign-off with 15 ps
  and +7.5 ps with 13 ps.

12.8 Power recovery of release 1.3
----------------------------------

These hold for the power recovery of release 1.3 (Longan-RRU
specification, sections 10.3 and 10.4). In run release_r11 the slice drew
21.86 mW and the block 205.87 mW at the workload, with 117.1 and 90.5 um2
of hold buffers. Figures of other runs are from the run record of power
recovery.

- The block has no power recovery stage. Its repair gave every change back
  at setup margins of 15 and 10 ps, since the resized cells' new wires cost
  more slack than the margin left.
- The slice's recovery stage saves little (0.05 mW at the workload on the
  slice of release 1.2's RTL). Over half of the slice's cells are in the
  cones that it leaves alone for the bank map ECO.
- The bank map ECO's stage closes at +3.5 ps of setup at SS and +0.8 ps
  of hold at FF on its own timing, and needs an output cell for every four
  loads of each bank map where release 1.2 needed one. In run release_r11
  it adds 404 cells, resizes 2,876 and moves 224, where
  release 1.2 moved 11.
- The repairs on the block's routes take SLVT buffers where area is priced
  low, so the block's route stage swaps SLVT cells that have 60 ps or more
  of setup slack to the LVT cell of the same footprint after its routed
  repair, until 26% remain: 1,791 of 10,832 in run release_r11, which
  leaves 26.0% of 34,774 cells against the limit of 28%. The swap takes no
  new wire, and sign-off's slack and electrical checks pass after it.
- The chains now begin and end at flops whose clocks arrive up to 51 ps
  from the slice's mean, so the scan ports' paths in mode func closed only
  on the extracted routes. Choosing chain ends by clock arrival is not done.
- The block's hold repair no longer runs on global routes, so any real
  miss that the clock tree stage's estimates do not see is left to the
  repair on extracted routes, which reroutes what it changes.
- Top mutant 9 of the draw on the release 1.3 RTL (section 12.5) is proven
  unobservable only with the sector data narrowed to two bits.

12.9 Sectors of an earlier use
------------------------------

A sector belongs to the use of its line that is allocated when its flit is
on the link port (Longan-RRU interface, section 9.1). These hold for the
marks that carry this to the arrival check (Longan-RRU specification,
sections 4.6 and 5.3).

- The bench's ``stale_copy`` test makes one copy that waits in a slice's
  sector queue and one that waits in the flit buffer, each checked 6 to 11
  cycles after the line's new allocation reaches the slice (2 to 4 under
  the bank map ECO). A copy on the port in the very cycle of its line's
  last take, and a copy checked at the edge of that take, are predicted by
  the reference model but not made by any test.
- At the slice's own ports, a sector on ``in_`` in the cycle after its
  line's last beat is taken is marked as one of the earlier use. The strip
  sends no sector of a line's next use before the fourth cycle after that
  take, so this holds for every legal use of the block. A slice used
  without the strip must keep the same rule.
- A request side that allocates a tag again from four cycles before its
  last beat is shown (tolerated, section 9.1) has the earlier use's copies
  that are checked before that beat is taken counted against the new line.
- The marks add 64 wires from the column registers to the flit buffer at
  the west end of the strip, where the wiring is densest. The block's
  route stage prices area at 20% so that its repair closes the sector bus
  to column 3 (run record of copies of an earlier use, section 3).

