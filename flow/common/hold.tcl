# ============================================================================
# hold.tcl  hold repair with the delay cells
# ============================================================================

# Hold repair may take the delay cells, which both levels bar elsewhere for
# their small pins. At FF an HB4xp67 gives 2.4 times the delay of a BUFx2 in
# 1.4 times its area, so a hold path needs fewer cells.
set ::hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc allow_hold_cells {allow} {
    set cells [get_lib_cells $::hold_delay_cells]
    if {$allow} {
        unset_dont_use $cells
    } else {
        set_dont_use $cells
    }
}

proc repair_hold {margin} {
    allow_hold_cells 1
    repair_timing -hold -hold_margin $margin
    allow_hold_cells 0
}
