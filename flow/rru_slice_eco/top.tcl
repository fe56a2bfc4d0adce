# ============================================================================
# top.tcl  block database on the ECO slice views
# ============================================================================

set top_corners {ss ff}
source flow/longan_rru/libraries.tcl
source flow/rru_slice_eco/settings.tcl
source flow/rru_slice_eco/eco.tcl

read_db $::env(ECO_TOP_DB)
set ::clock_tree_built 1
source flow/longan_rru/constraints.tcl

set results $::env(ECO_TOP_OUT)
set reports [file join $::env(ECO_TOP_WORK) reports]
file mkdir $results $reports

# ----------------------------------------------------------------------------
# Timing on the ECO slice views
# ----------------------------------------------------------------------------

# The slices keep their abstract, so only their timing views change, and
# the block is timed again on its extracted routes.
extract_corners [file join $::env(ECO_TOP_WORK) 8_frozen.spef]
report_eco_timing top_views $reports

# ----------------------------------------------------------------------------
# Repair where the new views miss
# ----------------------------------------------------------------------------

# Only a miss is repaired, with every other cell held, so that a block that
# still meets keeps its database as it was.
set setup [corner_slack ss max]
set hold  [tcl::mathfunc::min [corner_slack ss min] [corner_slack ff min]]
set changed_cells {}
set touched_nets {}
if {$setup < 0 || $hold < 0} {
    set frozen_cells [placed_cells]
    set frozen_masters [cell_masters $frozen_cells]
    set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports *]]]]

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again

    set changed_cells [changed_cells $frozen_cells $frozen_masters]
    set held_cells [lmap inst $frozen_cells {
        if {[lsearch -exact $changed_cells $inst] >= 0} { continue }
        set inst
    }]
    hold_cells $held_cells
    detailed_placement
    release_cells $held_cells
    check_placement -verbose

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
    global_route -end_incremental -congestion_report_file $reports/top_congestion.rpt
    detailed_route -output_drc $reports/top_drc.rpt -verbose 1

    set fillers {}
    foreach flavour {R L SL} {
        lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fillers
    global_connect
}
puts [format "top: %d cells added or resized, %d nets rerouted" [llength $changed_cells] [llength $touched_nets]]
write_eco_record [file join $::env(ECO_TOP_WORK) top_record.txt] $changed_cells $touched_nets

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
puts "wiring faults: [run_hook check_wiring]"
detailed_route -check_only -output_drc $reports/8_eco_drc.rpt

write_db      [file join $results 8_eco.odb]
write_def     [file join $results 8_eco.def]
write_verilog [file join $results 8_eco.v]

extract_corners [file join $::env(ECO_TOP_WORK) 8_eco.spef]
report_eco_timing top_eco $reports
report_design_area
