# ============================================================================
# eco_round.tcl  cell and wire helpers for edits on a routed database
# ============================================================================

proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc hold_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus LOCKED
    }
}

proc release_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc cell_masters {cells} {
    set masters {}
    foreach inst $cells {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that are new since, or whose master changed from, the given set
proc changed_cells {cells masters} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                lappend changed $inst
            }
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Nets of the given cells that carry signals
proc signal_nets {cells} {
    set nets {}
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

# Resize cells on paths with more setup slack than the margin, on extracted
# routes, and route what changed. The kept cells stay as they are.
proc recover_power_on_slack {kept setup_margin reports} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set_dont_touch $kept
    set frozen_cells   [placed_cells]
    set frozen_masters [cell_masters $frozen_cells]

    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin $setup_margin

    # Only the resized cells may move in legalization.
    set changed_cells [changed_cells $frozen_cells $frozen_masters]
    set held_cells [lmap inst $frozen_cells {
        if {[lsearch -exact $changed_cells $inst] >= 0} { continue }
        set inst
    }]
    hold_cells $held_cells
    detailed_placement
    release_cells $held_cells
    check_placement -verbose

    set touched_nets [signal_nets $changed_cells]
    destroy_wires $touched_nets
    global_route -end_incremental -congestion_report_file $reports/recover_congestion.rpt
    detailed_route -output_drc $reports/recover_drc.rpt -verbose 1
    unset_dont_touch $kept
    puts [format "recover: %d cells resized, %d nets rerouted" [llength $changed_cells] [llength $touched_nets]]
}

# Cell objects, once each, without the top instance that fanout searches
# return for ports
proc unique_cells {cells} {
    return [lsort -unique [lmap cell $cells {
        if {[get_full_name $cell] eq ""} { continue }
        set cell
    }]]
}
