# ============================================================================
# repair.tcl  setup and hold repair after the bank fold
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl
source flow/rru_slice_eco/settings.tcl
source flow/rru_slice_eco/eco.tcl

load_eco_stage [stage_path 6_1_fold odb]
foreach corner $eco_corners {
    read_spef -corner $corner [stage_path 6_1_fold spef]
}

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# The clock tree is the frozen one: repair may neither resize nor retime it.
# The port buffers stay too, so that the slice's views keep their boundary
# arcs and the top sees only what the fold changed inside.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells clk*] -filter "direction == output"]]
set_dont_touch [get_cells clk*]
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports *]]]]
set_dont_touch [get_cells {input* output*}]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# A round repairs on extracted wires, routes what it changed and extracts
# again. The new and resized cells get estimated wires in the round, so a
# second round takes up what the routed wires lost.
set all_changed {}
set all_touched {}
foreach round {1 2} {
    set frozen_cells [placed_cells]
    set frozen_masters [cell_masters $frozen_cells]

    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again

    # Only new and resized cells may move in legalization.
    set changed_cells [changed_cells $frozen_cells $frozen_masters]
    set held_cells [lmap inst $frozen_cells {
        if {[lsearch -exact $changed_cells $inst] >= 0} { continue }
        set inst
    }]
    hold_cells $held_cells
    detailed_placement
    release_cells $held_cells
    check_placement -verbose

    set touched_nets {}
    foreach cell $changed_cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched_nets $net
            }
        }
    }
    set touched_nets [lsort -unique $touched_nets]
    destroy_wires $touched_nets
    global_route -end_incremental -congestion_report_file $reports/repair${round}_congestion.rpt
    detailed_route -output_drc $reports/repair${round}_drc.rpt -verbose 1

    puts [format "repair round %d: %d cells added or resized, %d nets rerouted" \
        $round [llength $changed_cells] [llength $touched_nets]]
    lappend all_changed {*}$changed_cells
    lappend all_touched {*}$touched_nets

    extract_corners [stage_path 6_2_repair spef]
    report_eco_timing repair$round $reports
}

write_eco_record [file join $::env(BUILD_DIR) repair_record.txt] \
    [lsort -unique $all_changed] [lsort -unique $all_touched]

save_stage 6_2_repair
