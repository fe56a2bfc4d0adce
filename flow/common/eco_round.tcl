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
