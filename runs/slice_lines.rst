.. ============================================================================
.. slice_lines.rst  choice of LINES from the first synthesis
.. ============================================================================

=====================================
Run record: LINES at first synthesis
=====================================

1 Cause
=======

The requirements accept 64 to 128 outstanding lines for each slice and ask
that ``LINES`` be set, after the first synthesis, so that the slice comes
nearest its planned 26,000 cells.

2 Runs
======

The slice was synthesized at both ends of the range at the slow corner, with
the two SRAM views and the slice's own constraints. The table below gives the
cell counts, macros included, of each run.

===========  =======================  =========  =========  ============
``LINES``    Run                      Cells      Flops      SLVT share
===========  =======================  =========  =========  ============
128          RVT only, hierarchy kept  26,416     6,428      0.0%
64           RVT only, hierarchy kept  21,755     5,660      0.0%
128          flow synthesis, R L SL    26,907     6,437      3.1%
64           flow synthesis, R L SL    22,531     5,669      2.4%
===========  =======================  =========  =========  ============

Going from 64 to 128 lines adds about 4,400 cells, nearly all in the line
state (allocated, arrival, poison bits and next pointers), which grows from
4,587 to 8,492 cells. The sector queue (7,409) and the return buffer (5,073)
do not depend on ``LINES``.

3 Decision
==========

``LINES`` stays at 128. At 128 the slice is 1.5% over its planned 26,000
cells, against 13% under at 64, and it keeps the full 1 us of round trip at
the link rate. The locked cell bound of 52,000 (78,000 synthesized) is far
off at either setting.
