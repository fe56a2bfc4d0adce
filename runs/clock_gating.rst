.. ============================================================================
.. clock_gating.rst  register clock gating runs of release 1.1
.. ============================================================================

===========================================
Run record: register clock gating
===========================================

1 Result
========

Release 1.1 gates the clocks of the registers that hold on most cycles, at
both levels, with gates that synthesis infers from the RTL's enables
(specification, section 10.2). The runs below led from the first gated
netlists to the layouts of the release run. Each found one fault, and the
fix went into the next run. The release run's figures are in the run record
of release_r7.

The table below gives the runs of this record.

============  ==========  =============================  ================================
Run           Level       Change                         Outcome
============  ==========  =============================  ================================
cg_synth      both        gate bounds tried in            4 to 32 bits chosen
                          synthesis
cg_slice_r1   slice       gated slice, 461 rows           electrical fails on the scan_en
                                                          tree, all else passes
cg_top_r1     block       gated top on cg_slice_r1        setup into ret_ready, clock-pin
                                                          slew, IR drop fail
cg_slice_r2   slice       scan_en tree repaired on        slack and electrical pass
                          global routes
cg_top_r2     block       flops shared out among the      gates nearer their flops, one
                          gates by place                  gate 147 um from its flops
cg_slice_r3   slice       ret_ready at 700 ps, gates      slack, electrical, clocks and
                          at the centre of their flops    power pass
cg_top_r3     block       gates at the centre of their    slack, electrical, clocks and
                          flops                           power pass; IR fails
cg_top_r4     block       M8 pairs spread evenly          setup misses by 108 ps in the
                                                          flow
cg_top_r5     block       M8 straps from 3.9 um           VDD drop 12.0% at the north
                                                          edge
cg_top_r6     block       M8 straps from 3.0 um and a     slack, electrical, clocks,
                          narrow VDD strap at the north   power and IR pass
                          edge
============  ==========  =============================  ================================

2 Synthesis
===========

The gates' bounds were chosen from synthesis alone, with the constraints of
release 1.0. The table below gives the slice's netlists. The area includes
the six macros (6,786 um2), and the clock figure is synthesis's estimate of
the layout.

================  =====  ==========  ======  ==========  ======================
Bits behind a     Gates  Gated bits  Cells   Area (um2)  Clock estimate
gate
================  =====  ==========  ======  ==========  ======================
no gating         0      0           29,835  10,952.7    met, 11 ps to spare
no bound          972    5,008       21,801  10,380.1    missed by 8 ps
4 to 32           280    5,008       21,697  10,227.5    met, 5 ps to spare
8 to 64           76     4,000       23,602  10,326.9    missed by 24 ps
================  =====  ==========  ======  ==========  ======================

Without a bound synthesis put at most six bits behind a gate, the most that
``ICGx1`` drives alone. With 8 to 64 bits the tree behind each gate was
deeper, and the later clock at the registers moved the gate's enable check
earlier by that much. The top took the same bounds: 170 gates over 5,239 bits,
13,321 cells and 2,380.5 um2, against 20,603 cells and 3,043.9 um2 without
gates. The equivalence checker proved the slice's netlist with no bound equal to the RTL
(``scan_en`` held at 0) without hints.

Synthesis's note counts 5,008 gated bits, while the netlist that it writes
and the routed layout have 5,000 flops behind the 280 gates (release_r7's
netlist, ``build/rru_slice/1_synth.v``, traced from each gate's clock
output to the flops). The eight are the diagonal bits of the sector queue's
age matrix, ``u_queue.older[i][i]`` (flat bits 0, 9, 18, ..., 63). The RTL
writes ``older[i][j]`` whenever position ``i`` or ``j`` is filled, so
``older[i][i]`` is written, always to 0, under ``fill0[i] || fill1[i]``,
the same enable as that position's ``bank``, ``line``, ``half`` and
``status`` fields (12 bits). Synthesis groups the 13 bits of each position
behind one gate and counts them, and then removes the diagonal bits, which
nothing reads (every use of ``older`` is guarded by ``j != i``), leaving
eight gates of 12 flops each. The netlist holds 56 of the 64 ``older``
flops, all with their multiplexers, and none of 0, 9, ..., 63; an RTL read
of the slice (``proc``, ``flatten``, ``memory``, ``opt_dff``) gives the
same 6,518 registers and 5,340 enabled bits as the netlist. Nothing is lost:
the eight flops never existed in any netlist, and the 5,000 gated plus 340
multiplexed bits are every enabled register of the slice.

3 Slice
=======

cg_slice_r1 was the first gated slice, on the outline of 461 rows. Its whole
sign-off run passed every check but two. The record check failed as it must
on figures that had changed from the release 1.0 record. The electrical
check failed on slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 298 s
         fail slew/func/SS: 10 pins over; worst rebuffer880/A 0.3416 ns (at most 0.32)

The ten pins were inverters of the ``scan_en`` tree, which now also drives
the test pins of 280 gates. ``scan_en`` is held constant by case analysis,
so the flow's repairs see no slew on it, and the tree built at placement was
never repaired again. The global route stage now lifts the case while it
repairs the electrical limits (cg_slice_r2), and the electrical and slack
checks then passed, with setup at +15.5 ps and hold at +6.4 ps.

cg_slice_r3 took the ``ret_ready`` budget of 700 ps (section 4) and the
placement of the gates at the centre of their flops. Its slack, electrical,
clocks and power checks passed, with setup at +5.9 ps and hold at +4.4 ps,
both on the scan input ``scan_in[3]``. The worst functional paths had
+18.3 ps of setup (``ret_ready`` to ``u_return.skid_count[0]``) and +12.4 ps
of hold (``in_half[1]`` to ``u_ingress.sector_half[1]``).

4 Block
=======

cg_top_r1 was the first gated top, on the views of cg_slice_r1. Its whole
sign-off run failed five checks:

.. code-block:: text

   fail setup/func/SS: -0.004284 ns (at least 0), ret_ready[5] to u_slice5/ret_ready
   fail slew/func/TT: 86.789 ps (at most 60), u_column2.column_bus[488]$_DFFE_PP_/CLK; 233 of 6257 pins over
   fail drop/VDD: 9.1116 % (at most 2), 63.8 mV at output18516 (622.323, 297.27)
   fail rru_slice: no run of its own has judged this GDS
   (and record, on the changed figures)

The path into ``ret_ready`` passed the port buffer and a hold buffer of
42 ps, which the top's hold repair adds because the slice's shortest paths
from that pin need 51.6 ps of hold at FF. The slice took the budget of
620 ps, which left the top 70 ps for both buffers and the wire. The slice
now takes 700 ps (Longan-RRU timing budgets, section 3), and its own repair
shortens its paths from the pin to meet that.

The clock-pin slews came from gates whose 32 flops lay across a whole column
register array: synthesis gives a wide enable's bits to its gates by bit
index, and the top sets its registers in arrays by the slice pins that they
serve. The farthest flop lay 49 um from its gate at the median and 74 um at
worst. Before global placement the layout now shares each enable's flops out
among its gates by place (cg_top_r2), which brought the median to 13 um, but
the placer left one gate of ``u_column3.column_bus`` 147 um from its flops.
After global placement each gate is now set at the centre of its flops
(cg_top_r3): the farthest flop lies 7.1 um from its gate at the median and
25.2 um at worst, and the clocks check passed. cg_top_r3's slack,
electrical, clocks and power checks passed, with setup at +25.6 ps and hold
at +5.3 ps.

The level check failed because the slice had been rebuilt after its run.

5 Block supply
==============

The VDD drop of cg_top_r1 and cg_top_r3 lay in the north port-buffer band.
The block's M8 straps run east to west in pairs, VSS and then VDD 3.2 um
above it, every 10.8 um from 4.0 um. At the height of release 1.0 the last
pair's VDD strap lay in the north band. At 297.54 um the last pair's VDD
strap would lie outside the die (297.8 to 299.8 um) and is left out, so the
nearest lies 4.5 um below the band and its port buffers drew their current
along the M5 straps.

Spreading the pairs evenly (cg_top_r4) put a VDD and a VSS strap into both
bands, but also a fourth pair over the strip, and the sector bus missed
setup in the flow by 108 ps on its way to column 3 (TNS 24.6 ns), most likely
because the via stacks from M5 to M8 under that pair take M6 and M7 tracks
that the bus runs on. Starting the straps at 3.9 um (cg_top_r5) left the
strip's pattern as in cg_top_r3, and timing met again (setup +17.2 ps, hold
+0.6 ps at sign-off), but the last VDD strap still did not fit, and the drop
read 12.0% at the north edge.

The straps now start at 3.0 um, so that the last VSS strap lies in the north
band, and a narrow VDD strap is added along the north edge, as pdngen's
pattern leaves one along the south edge (cg_top_r6). Its slack, electrical,
clocks, power and IR checks passed: VDD drop 1.37%, setup +9.8 ps and hold
+10.6 ps. The release run's layout of the block is byte for byte this one.

6 Strip repeaters
=================

The top's own power in cg_top_r1 was 31.4 mW, of which 23.3 mW went to
28,215 buffers and inverters (``make report-bus-power`` on that run's power
table). The sector bus from the issue register (``u_slot_decode.sector_bus``)
to the four column register banks took 7,170 of them and 12.9 mW, 9.45 mW of
it switching. The table below gives the largest groups.

==============================  =========  ========  =========
Bus                             Repeaters  Power     Switching
==============================  =========  ========  =========
``u_slot_decode.sector_bus``    7,170      12.90 mW  9.45 mW
behind no flop (ports, slices)  10,322     5.43 mW   2.91 mW
``u_tag_alloc.addr``            636        1.12 mW   0.84 mW
``u_column0`` to ``3``          6,911      3.00 mW   2.34 mW
``.column_bus``
==============================  =========  ========  =========

Three changes to the sector bus's plan were weighed. Routing it on M6 and M7
was tried on the placed top of cg_top_r2: its 4,174 placement repeaters were
removed and the electrical repair was run again with the bus's nets given
M6 to M7, with the stock estimates, and with M7's wire values for every
signal. It placed 3,457, 3,480 and 3,565 repeaters, so the layer changes the
count by under 3%. The count is set by the load of four column banks on each
bit and by the repair of the one-cycle path from the issue register to the
farthest column (about 530 um), not by the wire's resistance. Wider spacing
would lengthen that path, which already binds the top's setup.

Holding still the segments that no flit needs would mask each bit at the
column boundaries by where the flit goes. A segment then switches only in a
cycle in which it, or the cycle before it, carries a flit. With each flit's
two sectors spread evenly over the four columns, the segment beyond column 2
carries a flit in 44% of flit cycles and the one beyond column 1 in 75%, so
masking would save about 31% and 6% of those segments' switching, about
1 mW of the bus's 12.9 mW. It would add an RTL change in the top, two gates
in every bit's path and a mask register, and no such change was made. A
register copy of the bus for each column would remove the shared trunk, but
the four copies together are about 2.5 times as long as the trunk, and at
44% of cycles each they would switch about as much as it does.
