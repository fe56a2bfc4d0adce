.. ============================================================================
.. tag_ram_power.rst  tag RAM power at one beat per cycle
.. ============================================================================

==================================================
Run record: tag RAM power at one beat per cycle
==================================================

1 Result
========

At one beat per cycle from one slice, each tag RAM draws 2.17 mW against its
budget of 1.5 mW, and the item ``tag_ram_power_one_slice`` stays open. Three
changes to the tag table brought the worse copy down from the plan's estimate
of about 2.7 mW to 2.17 mW. What remains is the write of every allocated line
into both copies, which alone costs about 1.35 mW on each copy.

Every figure below comes from the project's macro power script
(``make check-power-one-slice``) on the activity of ``+test=one_slice``: the
busiest 1,000 cycles of each macro in slice 6, at the typical corner, with
the netlist and typical parasitics of the routed slice of run
rru_slice_signoff_r6. Older commits were measured with their own RTL and
bench in a separate checkout and the present scripts and layout, so that only
the macro pins' activity differs between rows. The SRAM views are typical
only, so the figures are estimates.

2 Attempts
==========

The table below gives the power of tag RAMs A and B before and after each
attempt.

=======  ================================  =========  ==========  ==========  ==========  ==========
Attempt  Change                            Commit     A before    A after     B before    B after
=======  ================================  =========  ==========  ==========  ==========  ==========
1, 2     read only for fills, and no       86c0629    about 2.7   2.68 mW     about 2.7   1.41 mW
         write for lines loaded at
         allocation
3        lone fills alternate between      8ae9871    2.84 mW     2.17 mW     1.51 mW     2.16 mW
         the copies
=======  ================================  =========  ==========  ==========  ==========  ==========

Attempts 1 and 2 are part of the first slice RTL (86c0629), which came before
the bench, so there is no commit without them to measure. The plan's figure
is the estimate of the design review (case C4), not a measurement. Their row
was measured on bd045a6, the first commit with the bench, where the slice
still returned only 889 sectors per 1,000 cycles. Attempt 3 was measured on
ff29e26 before and 8ae9871 after, both at 1,000 sectors per 1,000 cycles. The
figure before it had been recorded as 2.83 mW on copy A. The figures after it
repeat the recorded 2.17 and 2.16 mW.

The clock pulses in each window show where the energy goes. Each pulse costs
2.69 pJ (1.345 pJ on each edge), which is 2.69 mW at one pulse per cycle. The
table below counts the pulses in the 1,000 cycles of each window.

=========  ==============  ============  =============  ============  =============
Commit     Sectors per     Tag A reads   Tag A writes   Tag B reads   Tag B writes
           1,000 cycles
=========  ==============  ============  =============  ============  =============
bd045a6    889             471           471            0             471
ff29e26    1,000           500           501            0             510
8ae9871    1,000           250           501            250           501
=========  ==============  ============  =============  ============  =============

Attempt 1 removed the reads of arriving sectors, so each line is read once,
for its fill. Attempt 2 saves nothing at this rate: the writes equal the
allocations (half a line a cycle), since nearly every new line links behind
a stream of two or more lines. It saves writes only where streams are short. Before attempt 3, copy A took every fill and copy B was never read.
The alternation splits the reads evenly and lowers the worse copy by 0.68 mW.

3 Remaining cause
=================

Both copies are written at every allocation. At half an allocation a cycle
that is 0.5 x 2.69 pJ = 1.35 mW on each copy before any read, and with
leakage (0.13 mW) and the data pins, copy B of ff29e26, which was only
written, already read 1.51 mW. No order of the reads can bring a copy that
takes every write under 1.5 mW. The fills add 0.67 mW to each copy (0.25
reads a cycle). A table that wrote each line into one copy only would still
need about 1.6 mW on each RAM (specification, section 10).

4 Slice IR drop at one beat per cycle
=====================================

The sign-off configuration signoff/rru_slice_one_slice.toml takes the slice's
configuration with ``+test=one_slice`` as the power workload. Its power and IR
checks were run alone (``make signoff-one-slice``). The bench's single-slice
test drives slice 6, and the first run took its power from ``dut.u_slice0``,
the instance of the slice's own design description, which measured an idle
slice. The configuration now has a design description of its own that names
``dut.u_slice6``. The table below gives the results,
with the workload run of rru_slice_signoff_r6 for comparison. The limits add
each macro's budget to its Liberty power, so the drop is on the high side.

===========================  ==========  ===========  ==========  ===========  ===========
Run                          Layout      Instance     Power (mW)  VDD drop     VSS drop
===========================  ==========  ===========  ==========  ===========  ===========
workload (signoff r6)        126.90 um   u_slice0     30.40       0.469%       0.460%
one_slice                    132.03 um   u_slice0     25.10       0.389%       0.364%
one_slice                    126.90 um   u_slice6     42.07       0.498%       0.483%
one_slice                    132.03 um   u_slice6     42.28       0.505%       0.452%
===========================  ==========  ===========  ==========  ===========  ===========

The run on the taller slice with ``dut.u_slice6`` read as follows:

.. code-block:: text

   PASS  power        3 of 3 items passed, 424 s
   PASS  ir           2 of 2 items passed, 546 s
   drop/VDD: 0.50529 % (at most 1), 3.54 mV at u_tag_b.u_cg_read.u_icg (93.15, 56.43)
   drop/VSS: 0.45229 % (at most 1), 3.17 mV at hold7134 (92.691, 40.5)

At one beat per cycle the slice draws 42.3 mW and its worst drop is 3.54 mV,
about half of its 1.0% share (7 mV), so the share holds at that activity.
The worst points lie in the centre column beside the tag RAMs.

5 Not checked
=============

Attempts 1 and 2 have no measured figure before them. The older commits were
measured on the routed slice of r6, not on layouts of their own, which moves
only the macro pins' slews and loads.
