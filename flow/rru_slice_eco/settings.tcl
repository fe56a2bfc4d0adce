# ============================================================================
# settings.tcl  bank fold ECO settings
# ============================================================================

# ----------------------------------------------------------------------------
# Fold cells
# ----------------------------------------------------------------------------

# The read map feeds the write crossbar select, the slice's closest path, so
# its fold is built of SLVT cells. The queue maps have over 500 ps to spare.
# Each entry: map pattern, first-level cell, output cell, inverted output cell.
set fold_cells {
    u_bank_control.* XOR2x1_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL XNOR2x2_ASAP7_75t_SL
    u_queue.*        XOR2x1_ASAP7_75t_R  XOR2x1_ASAP7_75t_R  XNOR2x1_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set eco_corners        {ss ff}

# The frozen slice meets hold at the fast corner by a few ps, under the
# flow's margin. Just under zero, repair mends only what misses and pads no
# path that the fold did not touch.
set eco_hold_margin    -0.1

# A fold output cell drives at most this many of the map's loads. One XOR
# for a dozen loads spread over the slice took 120 ps at SS.
set fold_group_loads   4
