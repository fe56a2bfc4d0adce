.. ============================================================================
.. rru_slice_signoff_r7.rst  first sign-off of the taller slice
.. ============================================================================

==============================================
Run record: first sign-off of the taller slice
==============================================

1 Result
========

The slice was grown from 164.16 x 126.90 um to 164.16 x 132.03 um for the
56% utilization target (specification, section 12.1) and run through the
whole sign-off (r7, layout of commit 98f2777, RTL fcc88f2). Every layout
check passed except one hold path. The bench, coverage, mutant and gate-level
runs failed on a testbench change that was being made in the working tree at
the time (the restored rate watch of the short-streams run), so they say
nothing about this layout. The record check failed because the outline
differs from the recorded one, as intended.

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.000888 ns (at least 0), scan_in[3] to
          u_ingress.sector_data[73]$_DFF_P_/SI; 1 of 14259 endpoints miss
     fail hold/shift/FF: -0.000888 ns, the same path
   FAIL  record       17 of 19 items passed
     fail core_area_um2: 21674, recorded as 20832 (within 417)
   PASS  drc, lvs, routing, ir, grid, placement, equiv, clocks, electrical

2 Cause and fix
===============

The scan input reaches its first flop through two buffers. Hold was repaired
on global-route estimates with a 15 ps margin, and the extracted route put
the capture register 18 ps after the reference register, against 2 ps in the
estimate, so the path missed by 0.9 ps. The slice flow had no repair on
extracted wires. The route stage now mends hold on the extracted routes with
a 6 ps margin, the amount by which hold inside the slice reads worse in flat
timing at the top (``routed_hold_margin``). In the next layout that step
found two endpoints, resized 59 cells and added 12 buffers. Worst hold rose
from +1.9 to +9.6 ps and worst setup fell from +13.1 to +3.6 ps, both in the
router's own extraction.

3 Figures
=========

The table below compares r6 (the old outline) with r7.

=========================  ==============  ==============
Figure                     r6              r7
=========================  ==============  ==============
Outline                    164.16 x 126.90 164.16 x 132.03
Die area                   20,832 um2      21,674 um2
Cell area                  5,284.4 um2     5,332.3 um2
Setup slack, SS            +14.1 ps        +20.0 ps
Hold slack, FF             +5.5 ps         -0.9 ps
Power, workload at TT      30.4 mW         30.4 mW
=========================  ==============  ==============

4 Rerun (r8)
============

The whole run was repeated on the layout of commit 3171ea6, with the repair
on extracted routes, from a clean checkout of that commit. Every check
passed except the record, whose outline figures were then renewed with
``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       17 of 19 items passed
     fail core_area_um2: 21674, recorded as 20832 (within 417)
   setup_slack_ns=0.007226 hold_slack_ns=0.006412 cell_area_um2=5331.6

The repair on extracted wires resized 59 cells, added 12 buffers and
rerouted 130 nets. Hold rose from -0.9 to +6.4 ps. The worst setup path is
now the mended path itself: scan_in[3] to u_ingress.sector_data[73] has
+7.2 ps at SS in func mode, where the scan input's budget is 0.8 ns, and its
hold buffers sit between a window of 6.4 ps of hold and 7.2 ps of setup. The
next setup path keeps its +20.0 ps.
