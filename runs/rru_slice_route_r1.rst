.. ============================================================================
.. rru_slice_route_r1.rst  first detailed route of the slice
.. ============================================================================

==========================================
Run record: first detailed route of slice
==========================================

1 Result
========

The first pass through the new stages took the placed slice through the
clock tree, hold repair at the slow and fast corners, global route and
detailed route. Global routing ended without overflow, with 1.2% of the die
above the capacity that detailed routing can fill. Detailed routing ended
with 638 markers, all on M4 and M5 at the pin columns of the two tag RAMs
(x = 73.7 um for copy A, x = 90.4 um for copy B). The router's report reads:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:_06504_ net:VDD
   	bbox = (90.3920, 20.3670) - (90.4090, 20.3910) on Layer M4

Of the markers, 157 were against the register file's own supply rails and 68
against its obstruction.

2 Cause
=======

The register file's M4 supply rails begin 0.048 um inside the macro edge,
0.024 um past the inner end of its 0.024 um square signal pins. The router
dropped a V4 via onto each pin, and the via's M4 enclosure reached past the
pin towards the rail ends, closer than the end-of-line, corner and spacing
rules allow. The data banks have their rails 0.096 um inside and 0.036 um
pins, and routed with 5 markers.

3 Fix
=====

The global route stage now puts an M5 obstruction over each tag RAM's pin
column, from 0.06 um outside the edge to 0.10 um inside it. No via can land
on a pin, so each pin is left along M4 and turned up outside the macro.

4 Figures
=========

The table below compares the route before and after the keep-out, from the
same hold-repaired placement.

==============================  ===========  ==============
Figure                          First route  With keep-out
==============================  ===========  ==============
Router markers                  638          2
Markers at tag RAM pins         633          0
Global route overflow           0            0
Setup slack, global route (SS)  +3.3 ps      not timed
Hold slack, global route        +9.9 ps      not timed
==============================  ===========  ==============

The two markers left lay where the banks of each pair are stacked. The next
record covers them.
