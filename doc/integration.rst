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
table below gives them.

============  ==========  ===========  =======================================
Clock         Period      Pin edge     Use
============  ==========  ===========  =======================================
``core_clk``  1.0 ns      west         link, allocate port, slices, returns
``fab_clk``   2.0 ns      east         AHB-Lite port and its registers
============  ==========  ===========  =======================================

In scan shift both clocks run at 10 ns with ``scan_en`` high. ``scan_en``
must be low in functional operation.

Each reset is active low, asserts at once and is released by a synchronizer
inside the block, two clock edges after the pin rises. The chip must apply
them as follows:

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
the specification's section 16, a tag stride of four lines within one slice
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

The block is a hard macro of about 660 x 295 um. The table below gives its
pins by edge, with the layers that the top level uses.

=======  ==============================================================  =========
Edge     Pins                                                            Layers
=======  ==============================================================  =========
west     ``flit_``, ``alloc_``, ``credit_return``, ``core_clk``,         M4, M6
         ``core_rst_n`` (615 pins, about 60 um centred on the strip)
north    ``ret_`` of slices 0 to 3 (1,328 pins)                          M5
south    ``ret_`` of slices 4 to 7 (1,328 pins)                          M5
east     ``ahb_``, ``fab_clk``, ``fab_rst_n``, ``scan_``                 M4, M6
=======  ==============================================================  =========

Each slice's return pins lie along its own stretch of the north or south edge,
so a cluster connects above or below its slice. The block uses M1 to M7 for
signals throughout and carries its power mesh on M8 and M9. Its supply pins,
VDD and VSS, are straps on M9, and the chip's grid joins them from above. The
block's share of the 3% static IR drop is 2.0% at the top level and 1.0% in
each slice, so the chip's grid must keep its own drop within what remains.

8 Hand-off views
================

The Makefile builds every view from the repository and the installed tools.
The table below lists the views of each level.

===============  ========================================  =====================
View             Content                                   Levels
===============  ========================================  =====================
GDS              layout, slices merged into the top        block, slice
LEF              abstract with pins, obstructions and      block, slice
                 supply pins
Liberty          timing views at SS, TT and FF, each       block, slice
                 written in a session of its own
netlist          final Verilog netlist                     block, slice
SPEF             extracted parasitics of the final         block, slice
                 layout
SDC              constraints for modes ``func`` and        block, slice
                 ``shift``
===============  ========================================  =====================

The SDC selects its mode from the variable ``SIGNOFF_MODE`` (``func`` or
``shift``). The timing views are written from the SDC without its driving
cells, so that a port's arcs do not include the driver of the slow library.
The SRAM macros have a typical Liberty view only, so every figure that rests
on them is an estimate.

9 Port budgets
==============

The block's port budgets, in both modes, are given in the Longan-RRU
specification, section 13.1. They count from the mean clock arrival at the
block's port registers, not from the clock pins, so the chip's timing takes
the block's Liberty view, whose arcs include the block's own clock
insertion. Every input
is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF
load. The slices' budgets are internal to the block, and the Longan-RRU timing
budgets document derives them.
