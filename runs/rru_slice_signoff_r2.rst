.. ============================================================================
.. rru_slice_signoff_r2.rst  whole sign-off with buffered inputs
.. ============================================================================

=============================================
Run record: whole sign-off, buffered inputs
=============================================

1 Result
========

With a buffer on every input, the check ``electrical`` passed all 13 items,
and with it every check that reads the layout: placement, routing, DRC, LVS,
grid, IR drop, timing in both modes at SS, TT and FF, clocks, and both
equivalence checks. The run ended SIGNOFF FAIL on the testbench alone:

.. code-block:: text

   FAIL  bench        12 of 13 items passed
           fail run/test=credits: BENCH FAIL: credits: cycle 4468: slice 3 takes
           only 1153 sectors per 1000 cycles, where eight credits over six cycles
           give 1333
   FAIL  goals        0 of 1 items passed
           fail bench_slice_sectors_per_kcycle: 893 (at least 1000)

Coverage stopped on the same ``credits`` run. Gate-level simulation failed
every run from random start states (seeds 2 and 3, all ones) on the
assertion ``credits_conserved`` in the top's ``flit_ingress``, on the
synthesized and the routed netlist alike, so the slice netlist is not the
cause. Mutants passed with four survivors. The figures were written to the
project's sign-off record.

2 Timing margins
================

The worst setup and hold paths are both the scan inputs in mode ``func``.
The budget gives them 800 ps of input delay and a minimum of 0, counted from
the mean register clock arrival. The OCV derates on the 150 ps clock tree
take about 25 ps from each side of that window, which leaves the hold buffers
on ``scan_in`` room for +11.9 ps of setup at SS and +2.7 ps of hold at FF.
Paths between registers inside the slice keep 13.4 ps of hold at FF in the
flow's own extracted timing, which covers the 4 to 6 ps that flat timing at
the top loses.

3 Figures
=========

The table below compares the two whole runs.

============================  ==========  ==========
Figure                        Run 1       Run 2
============================  ==========  ==========
Setup slack (func, SS)        +17.4 ps    +11.9 ps
Hold slack (func, FF)         +5.0 ps     +2.7 ps
Clock skew                    17.4 ps     13.7 ps
Port skew                     10.4 ps     6.6 ps
Clock-pin slew at TT          28.6 ps     29.3 ps
Mean clock arrival, SS        174.5 ps    168.2 ps
Mean clock arrival, FF        101.8 ps    98.2 ps
IR drop                       0.42%       0.33%
Cell area                     4,995 um2   4,972 um2
Utilization                   56.8%       56.7%
Power (workload, TT)          29.9 mW     30.1 mW
Wire length                   336,660 um  333,597 um
Router and DRC markers        0           0
``electrical``                FAIL        PASS
============================  ==========  ==========

The mean clock arrivals above include the driving cell (BUFx4) that the
constraints put on ``core_clk``. The timing views, written without it, give
144.1 ps at SS, 108.6 ps at TT and 88.9 ps at FF, and these are the figures
to which the top's tree is balanced.

4 Not checked
=============

The SRAM timing views are typical only, so every path through a macro is an
estimate, as is the macro share of power and IR drop.
