.. ============================================================================
.. rru_slice_signoff_r3.rst  whole sign-off on the corrected testbench
.. ============================================================================

================================================
Run record: whole sign-off, corrected testbench
================================================

1 Result
========

The RTL change that counts returned credits in the cycle they arrive touched
only assertions in the slice, so synthesis gave the same netlist and the
flow the same final DEF. The whole run on that layout passed 26 checks, the
testbench, coverage and mutants among them. The layout figures are those of
the previous record. Two items stay:

.. code-block:: text

   FAIL  gatesim      0 of 20 items passed
   OPEN  goals        0 of 1 items passed
           fail bench_slice_sectors_per_kcycle: 959 (at least 1000)

2 Cause
=======

Every gate-level run from a random start state (seeds 2 and 3, all ones)
stops at 1,000 ps, the first clock edge, on the assertion
``credits_conserved`` in ``flit_ingress``. The assertion is disabled only
while the synchronized reset reads other than 1, and a reset synchronizer
that starts at a random 1 enables it before the reset has cleared the credit
counter. Seed 1 passes on every run except ``reset_both``, which stops on
``credit_in_range`` in ``slot_decode``, which counts the credits that the
slices return. The failures are the same on the synthesized and the routed
slice netlist, so the layout is not their cause. The RTL runs of the
testbench start from reset and pass.

The slice rate of 959 sectors per 1,000 cycles is set by the RTL and the
testbench's return-time measure, not by the layout, and is listed as open.

3 Figures
=========

The table below gives the main figures of this run.

============================  ==========
Figure                        Value
============================  ==========
Setup slack (func, SS)        +11.9 ps
Hold slack (func, FF)         +2.7 ps
Clock skew                    13.7 ps
Clock-pin slew at TT          29.3 ps
IR drop                       0.33%
Cell area                     4,972 um2
Power (workload, TT)          30.1 mW
Router and DRC markers        0
Slice rate, sectors a kcycle  959
============================  ==========
