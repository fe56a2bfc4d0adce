# ============================================================================
# eco.tcl  database and timing helpers of the slice ECO
# ============================================================================

source flow/common/eco_round.tcl

proc load_eco_stage {database} {
    read_platform_corners $::eco_corners
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use_cells
}

# Routed parasitics, extracted once and read for every corner, since the
# platform has a single set of extraction rules.
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::eco_corners {
        read_spef -corner $corner $spef
    }
}

proc corner_slack {corner delay} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    return [get_property $path slack]
}

proc report_eco_timing {label reports} {
    foreach corner $::eco_corners {
        puts [format "timing %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [corner_slack $corner max] [corner_slack $corner min]]
    }
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -corner ss -group_path_count 5 > $reports/${label}_setup_ss.txt
    report_checks -path_delay min -corner ff -group_path_count 5 > $reports/${label}_hold_ff.txt
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc fold_masters {map} {
    foreach {pattern first out inverted} $::fold_cells {
        if {[string match $pattern $map]} {
            return [list $first $out $inverted]
        }
    }
    error "no fold cells for $map"
}

# Mean location of the cells on the other ends of a cell's nets
proc pin_centroid {cell} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return [$cell getLocation]
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc write_eco_record {path cells nets} {
    set handle [open $path w]
    foreach cell $cells {
        lassign [$cell getLocation] x y
        puts $handle [format "cell %s %s %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    foreach net $nets {
        puts $handle "net [$net getName]"
    }
    close $handle
}
