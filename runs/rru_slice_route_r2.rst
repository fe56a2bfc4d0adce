.. ============================================================================
.. rru_slice_route_r2.rst  detailed route with the tag RAM keep-out
.. ============================================================================

=============================================
Run record: route with the tag RAM keep-out
=============================================

1 Result
========

With the tag RAM pins clear, detailed routing left two M4 spacing markers,
one in each bank pair, on the line where the upper bank stands on the lower
one:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_06566_ inst:u_bank1.u_ram
   	bbox = (33.2140, 80.0550) - (33.2500, 80.1030) on Layer M4

2 Cause
=======

Net ``_06566_`` is ``rd_out[0]`` of bank 0, whose pin lies 0.048 um above
the bank's lower edge. The macros stood flush, so the wire leaving that pin
ran 0.048 um from the M4 obstruction of bank 1, which covers the whole
macro. That obstruction is wide metal, and the spacing it needs is larger
than the 0.048 um that was left.

3 Fix
=====

The lower bank of each pair is now placed one row (0.270 um) below the
upper one, which leaves a gap of 0.240 um once the bank is snapped to the M4
track grid. The floorplan check allows 0.5 um between stacked banks, so the plan's
stacking still holds. The gap is too thin for a cell and stays empty.

4 Figures
=========

The table below gives the route before and after the gap. The later run also
carries the M6 supply pins drawn as whole straps.

==============================  ===========  ==========
Figure                          Flush banks  Row gap
==============================  ===========  ==========
Router markers                  2            0
Markers after fill              not run      0
Global route overflow           0            0
Setup slack, global route (SS)  not timed    +4.6 ps
Hold slack, global route        not timed    +7.5 ps
==============================  ===========  ==========
