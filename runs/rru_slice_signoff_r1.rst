.. ============================================================================
.. rru_slice_signoff_r1.rst  first whole sign-off run of the routed slice
.. ============================================================================

=================================================
Run record: first whole sign-off of routed slice
=================================================

1 Result
========

The routed slice (no router markers, GDS streamed from the final DEF) went
through a whole sign-off run in both modes. The run ended SIGNOFF FAIL with
22 checks passed. Timing, clocks, routing, DRC, LVS, power grid, IR drop and
both equivalence checks passed. The layout failed one item of its own:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
           alloc_valid, in_valid[0], in_valid[1], ret_ready

The other failures (bench, coverage, mutants, gatesim, goals) all come from
the testbench runs ``one_slice`` and ``reset_fab``, which fail on the RTL
too, and from runs from random start states that stop on an assertion in the
top's ``flit_ingress``. The check ``record`` failed because no figures had
been recorded yet.

2 Cause
=======

Hold repair had put buffers behind most inputs, which gave them their port
buffer by chance. The four inputs named have enough delay behind them for
hold, so nothing stood between the pin and the logic that it fans out to.

3 Fix
=====

Placement now puts a BUFx2 on every input after the scan chains are
stitched, before the timing-driven placement (clocks and ``scan_en``, which
gets its own tree, are left out). Hold repair then builds on those buffers.

4 Figures
=========

The main figures of this run are given below, for comparison with the next.

==========================  ==========  ==========================
Figure                      Value       Where
==========================  ==========  ==========================
Setup slack                 +17.4 ps    func, SS
Hold slack                  +5.0 ps     func, FF, ``scan_in[0]``
Clock skew                  17.4 ps
Clock-pin slew at TT        28.6 ps     limit 60 ps
Mean clock arrival, SS      174.5 ps    with the port's BUFx4
Mean clock arrival, FF      101.8 ps    with the port's BUFx4
IR drop                     0.42%       limit 1.0%
Cells (no fill or taps)     33,274
Cell area                   4,995 um2
Utilization                 56.8%
Power (workload, TT)        29.9 mW     15.9 mW in the macros
DRC markers (judged)        0           21,048 in stock rules
==========================  ==========  ==========================

The five worst hold paths at FF all start at input ports (``scan_in`` and
``in_data``).
