.. ============================================================================
.. spare_cells.rst  spare cell base of both levels, first layouts
.. ============================================================================

=====================================================================
Run record: spare cell base of both levels (spares_r1 to spares_r3)
=====================================================================

1 Change
========

Release 1.2 puts 16 groups of 21 spare cells into the slice and 24 into the
block strip (Longan-RRU specification, section 12.5). A floorplan stage of
each level places the groups by query of the rows and bands, fixes them,
ties every gate input and flop D to the group's tie-low cell, and keeps the
gates from repair. The spare flops hang on their domain's ungated clock and
are stitched into its chains. Both levels were laid out on the released RTL
and scripts with only these stages added, and the sign-off command was run
on the first layouts before anything else depended on them.

2 First slice, spares_r1
========================

The slice was laid out through GDS and its views, and ``signoff run
signoff/rru_slice.toml --only logic,electrical`` was run with an output
folder of its own. The sign-off command took the unused spare cells without
a note in structure, equivalence, rtl and crossings. The electrical check
failed on one port buffer.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 20 s
   PASS  crossings    2 of 2 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  rtl          6 of 6 items passed, 125 s
   FAIL  electrical   12 of 13 items passed, 167 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

Chain 0 came to end on ``u_line_state.err_busy[1]``, whose QN also feeds a
gate (``_22424_``), and the stitcher joins ``scan_out`` to the last flop's
QN net. In release 1.1 a hold buffer happened to stand on that net. The
chains' order follows placement, which the fixed groups changed. The
placement stage now gives each scan output a buffer of its own at the pin,
marked dont_touch.

3 Slice, spares_r2
==================

With the scan output buffers the slice's whole sign-off run passed every
check but record, whose figures moved with the new layout (cell area
4,815.3 um2 against 4,713.9 recorded, power 24.58 mW against 24.00 mW). The
release run records them. The bank map ECO on this slice resized 13 cells,
which the legalizer moved by at most 1.31 um, and the ECO configuration's
frozen table lists them in place of release 1.1's 170. Its DEF was the same
with 4 and 8 threads.

The block's first layout on this slice closed at 0.12 ps of setup at SS at
the flow, on the strip's long paths from tag allocation and the slot decode
to column 3 (``u_tag_alloc.addr[6]`` to ``u_column3.slice_alloc_addr[6]``,
15 slew repair buffers along about 480 um). The repair on extracted routes
now aims 10 ps over zero, and the block closed at +11.06 ps setup and
+7.03 ps hold at the flow.

The targets check then failed on the slice's utilization: 57.06% of the
core (11,659 of 20,433 um2), over the target of 56% within one point. The
spare groups take 30.6 um2, and the new layout drew 18 um2 more hold
buffers, 23 um2 more timing repair buffers and 35 um2 more upsized logic
(``scripts/cell_count.py`` with the LEF sizes). The clock tree took 12 um2
less.

4 Slice, spares_r3
==================

Hold repair on estimates aims a margin over zero at the hold and global
route stages, and the repair on extracted routes holds 6 ps at the end. The
margin of the first two was tried at 12, 13, 14 and 15 ps from the same
placement, each run to the final stage in a folder of its own:

=========  ===========  ========================  ===========================
Margin     Utilization  Routed setup / hold       After the routed repair
=========  ===========  ========================  ===========================
15 ps      57.06%       +14.8 / +7.0 ps           (nothing to repair)
14 ps      56.98%       +12.1 / -1.5 ps           +4.6 / +7.3 ps
13 ps      56.89%       +12.5 / -0.9 ps           +6.1 / +6.3 ps
12 ps      56.85%       +12.9 / -0.1 ps           +3.2 / +8.1 ps
=========  ===========  ========================  ===========================

The slice takes 13 ps, which leaves the most setup of the three that meet the
utilization target. The bank map ECO on it resized 11 cells, which the
legalizer moved by at most 1.10 um, and the ECO configuration's frozen table
lists them. Its DEF was the same with 4 and 8 threads. The block on this
slice closed at +13.46 ps setup and +8.82 ps hold at the flow. The slice's
whole sign-off run passed every check but record, on power alone (24.57 mW
against 23.997 mW recorded, within 0.48 mW), which the release run
records.

The table below compares the layouts with release 1.1 (run release_r8).
The slice's figures come from its whole sign-off run, the block's from its
flow.

==================================  ================  ================
Figure                              release_r8        spares_r3
==================================  ================  ================
slice setup, func SS                +5.9 ps           +7.5 ps
slice hold, func FF                 +4.4 ps           +5.0 ps
slice placed cells                  28,724            28,797
slice utilization (cells, taps,     56.57%            56.89%
macros)
slice power, workload, TT           24.00 mW          24.57 mW
slice IR drop                       0.27%             0.48%
block flow setup, SS                +6.92 ps          +13.46 ps
block flow hold, FF                 +11.09 ps         +8.82 ps
==================================  ================  ================

The spare cells of a slice draw 38.8 uW at the workload (spares_r2), nearly
all of it in the 32 spare flops' clock pins (the power check's instance
table).

5 Checks of the spare cells
===========================

``make check-floorplan-slice`` holds the placed slice with its spare groups
(masters, fixed status, ties, clocks, the ingress band, centre column and
output buffer band), and ``make check-spares-top`` the block's, with the
four east-end groups on ``fab_clk`` and ``spare_20_buf0`` 0.655 um from the
``ahb_hresp`` pin. ``make check-spares`` passes on both routed layouts, and
``make check-spares-bad`` fails on a placed slice with group 5 taken out:

.. code-block:: text

   FAIL  30 spare AOI22xp33_ASAP7_75t_R, planned 32
   FAIL  group 5: no tie cell; spare_5_sdfh0 missing; spare_5_sdfh1 missing; ...
   check_spares: 9 failures in build/checks/bad/slice_spares.def
   check-spares-bad: the check failed on the missing group, as it must
