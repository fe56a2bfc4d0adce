# ============================================================================
# scan.tcl  scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each plain flop becomes the scan flop of the same drive and threshold. The
# new instance keeps the old name and nets, and takes the scan enable.
proc swap_scan_flops {flop_map enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
            continue
        }
        if {![dict exists $flop_map $base]} {
            continue
        }
        set scan_master [$db findMaster "[dict get $flop_map $base]$suffix"]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the test pin of the gates that it infers low. Each gate's SE
# is moved to the scan enable, so that shift mode opens every gate, and a tie
# cell left with no load is removed. Returns the number of gates moved.
proc connect_gate_test_enables {enable_port} {
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net eq $enable} {
            continue
        }
        if {$net ne "NULL"} {
            $pin disconnect
            remove_dangling_drivers $net
        }
        $pin connect $enable
        incr moved
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake through bands of rows: up the west half of a column and down the
# east half, so that a chain starts and ends near the strip edge.
proc chain_order {flops band} {
    set xs {}
    foreach inst $flops {
        lappend xs [lindex [inst_centre $inst] 0]
    }
    set split [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        if {$x < $split} {
            lappend up [list $row $along $inst]
        } else {
            lappend down [list $row $along $inst]
        }
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $up]] {
        lappend order [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $down]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {block port_name} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# Remove a net that no port reads and whose pins are all outputs, with the tie
# cells or buffers that drive it.
proc remove_dangling_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling_drivers $input
        }
    }
}

# The scan flops are split into columns of equal count from west to east, and
# column k runs from scan_in[k] to scan_out[k]. A flop whose name matches
# `not_last` (a synchronizer's first stage) never drives a scan output: the
# last flop that does not match moves to the end. Returns the chain lengths.
proc stitch_scan_chains {chains in_port out_port not_last band_um} {
    set block [ord::get_db_block]
    set band  [ord::microns_to_dbu $band_um]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            lappend flops [list [lindex [inst_centre $inst] 0] $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set column {}
        foreach entry [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]] {
            lappend column [lindex $entry 1]
        }
        set order [chain_order $column $band]
        for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
            if {![matches_any [[lindex $order $index] getName] $not_last]} {
                break
            }
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set net [port_net $block "$in_port\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }

        set out_bterm [$block findBTerm "$out_port\[$chain\]"]
        set old_net [$out_bterm getNet]
        if {$old_net ne "NULL"} {
            $out_bterm disconnect
        }
        $out_bterm connect $net
        if {$old_net ne "NULL"} {
            remove_dangling_drivers $old_net
        }
        lappend lengths [llength $order]
    }
    return $lengths
}
