.. ============================================================================
.. longan_rru_signoff_r2.rst  second whole sign-off run of the block
.. ============================================================================

=======================================
Run record: second whole block sign-off
=======================================

1 Result
========

The second whole run was made on the layout with the 10.8 um mesh of
2.0 um straps, the opened slice abstract named in the configuration, and the
slice's GDS of its passing run. It took 58 minutes at six jobs. Twenty-eight
checks passed and one failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1028 s
           fail drop/VSS: 2.0233 % (at most 2), 14.2 mV at _31380_ (8.343, 147.96)
   PASS  routing      6 of 6 items passed, 1555 s
   PASS  drc          3 of 3 items passed, 3459 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL longan_rru (not signed off): 28 passed; failed: ir

Routing, DRC, LVS, slack, electrical, gatesim, mutants and levels, which
failed in the first run, all passed. The slice's RTL and bench changes
between the runs account for gatesim, mutants and levels.

2 Cause and fix
===============

The worst VSS drop lay in the flit datapath at the west end, 32 um from the
nearest VSS bump of a lattice that began at (40, 40) um, while the nearest
VDD bump stood 20 um away. The bump array was moved so that the first VDD
bump stands at (10, 10) um and the first VSS bump at (30, 30) um, which puts
a bump of each rail within 22 um of that datapath. Nothing in the layout
changed. A run of the power and IR checks on the same layout then read:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 750 s
   drop/VDD: 1.7866 % (at most 2), 12.5 mV at u_slice3 (589.692, 234.447)
   drop/VSS: 1.7929 % (at most 2), 12.6 mV at _31380_ (8.343, 147.96)

3 Figures
=========

The table below compares the block's main figures in the two whole runs.

===============================  ===========  ===========
Figure                           First run    Second run
===============================  ===========  ===========
setup slack (ns)                 0.0035       0.0169
hold slack (ns)                  -0.0020      0.0032
router markers                   8,420        0
DRC rules broken                 3            0
IR drop VDD / VSS (%)            5.48 / 6.67  1.79 / 1.79
power (mW)                       276.0        277.2
clock latency (ns)               .            0.551
clock skew (ns)                  .            0.033
port skew (ns)                   .            0.020
clock slew at typical (ps)       .            32.0
strip cell area (um2)            5,733        5,443
wire length (um)                 734,570      744,663
===============================  ===========  ===========

The IR figures of the second run are those of the run of the power and IR
checks after the bump array was moved.

4 Not checked
=============

The IR check rests on static power of one workload, with the slices'
power taken from their own run, and on the SRAMs' typical-only views, so its
figures are estimates. Flat timing across both levels was not run here; the
block was timed with the slices' Liberty views as given.
