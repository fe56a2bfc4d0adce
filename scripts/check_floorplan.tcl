# ============================================================================
# check_floorplan.tcl  placed slice against its floorplan and scan plan
# ============================================================================

source flow/rru_slice/settings.tcl

set def_file [file join $::env(BUILD_DIR) 3_2_place.def]
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set def_file $::env(FLOORPLAN_DEF)
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc pass {message} {
    puts "ok    $message"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

if {[near [expr {$die_x1 - $die_x0}] $die_width 0.001] && [near [expr {$die_y1 - $die_y0}] $die_height 0.001]} {
    pass "outline [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
} else {
    fail "outline [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um, planned $die_width x $die_height"
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - $target_utilization) <= $utilization_slack} {
    pass [format "utilization %.1f%% (target %.1f%% within %.1f)" $utilization $target_utilization $utilization_slack]
} else {
    fail [format "utilization %.1f%%, target %.1f%% within %.1f" $utilization $target_utilization $utilization_slack]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc by_master {instances master} {
    set names {}
    foreach inst $instances {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc box_of {block name} {
    set box [[$block findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc check_macro {block name orientation checks} {
    set inst [$block findInst $name]
    set problems {}
    if {[$inst getOrient] ne $orientation} {
        lappend problems "orientation [$inst getOrient], planned $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus], not fixed"
    }
    foreach {label ok} $checks {
        if {!$ok} {
            lappend problems $label
        }
    }
    if {[llength $problems] == 0} {
        pass "$name $orientation [box_of $block $name]"
    } else {
        fail "$name: [join $problems {, }]"
    }
}

set banks [by_master $macros $bank_master]
set tags  [by_master $macros $tag_master]
if {[llength $banks] != 4 || [llength $tags] != 2 || [llength $macros] != 6} {
    fail "macros: [llength $banks] banks and [llength $tags] tag RAMs of [llength $macros]"
} else {
    # Banks 0 and 1 flush west (MY), 2 and 3 flush east (R0), each pair
    # stacked down from the return edge.
    foreach {upper lower} $banks orientation {MY R0} {
        lassign [box_of $block $upper] ux0 uy0 ux1 uy1
        lassign [box_of $block $lower] lx0 ly0 lx1 ly1
        if {$orientation eq "MY"} {
            set edge_ok [expr {[near $ux0 $die_x0 $flush_tolerance] && [near $lx0 $die_x0 $flush_tolerance]}]
        } else {
            set edge_ok [expr {[near $ux1 $die_x1 $flush_tolerance] && [near $lx1 $die_x1 $flush_tolerance]}]
        }
        check_macro $block $upper $orientation [list \
            "not flush with its side edge" $edge_ok \
            "not flush with the return edge" [near $uy1 $die_y1 $flush_tolerance]]
        check_macro $block $lower $orientation [list \
            "not flush with its side edge" $edge_ok \
            "not stacked under $upper" [near $ly1 $uy0 $flush_tolerance]]
    }

    # Tag RAMs back to back on the centre line, above the ingress band.
    set centre [expr {($die_x0 + $die_x1) / 2.0}]
    foreach name $tags orientation {R0 MY} side {xMax xMin} {
        lassign [box_of $block $name] x0 y0 x1 y1
        set edge [expr {$side eq "xMax" ? $x1 : $x0}]
        check_macro $block $name $orientation [list \
            "not on the centre line" [near $edge $centre $flush_tolerance] \
            "not on the ingress band" [near $y0 [expr {$die_y0 + $ingress_band}] $flush_tolerance]]
    }
}

# Every macro lies inside the die and overlaps no other.
set macro_boxes {}
foreach inst $macros {
    lassign [box_of $block [$inst getName]] x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
        fail "[$inst getName] leaves the die"
    }
    foreach {other box} $macro_boxes {
        lassign $box ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            fail "[$inst getName] overlaps $other"
        }
    }
    lappend macro_boxes [$inst getName] [list $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# No standard cell within the halo of a macro, taps included.
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach {name macro_box} $macro_boxes {
        lassign $macro_box mx0 my0 mx1 my1
        if {$x0 < $mx1 + $macro_halo && $mx0 - $macro_halo < $x1 && $y0 < $my1 + $macro_halo && $my0 - $macro_halo < $y1} {
            if {$intruders < 5} {
                puts "      [$inst getName] inside the halo of $name"
            }
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "no cell inside a macro halo of $macro_halo um"
} else {
    fail "$intruders cells inside macro halos"
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

proc layer_number {tech name} {
    return [[$tech findLayer $name] getRoutingLevel]
}

set top_level [layer_number $tech $top_signal_layer]
set wrong_side {}
set too_high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers $layer 1
                continue
            }
            if {[layer_number $tech $layer] > $top_level} {
                lappend too_high "$name ($layer)"
            }
            set on_return [near [um [$box yMax]] $die_y1 0.001]
            set on_strip  [near [um [$box yMin]] $die_y0 0.001]
            set is_return 0
            foreach pattern $return_ports {
                if {[string match $pattern $name]} {
                    set is_return 1
                }
            }
            if {($is_return && !$on_return) || (!$is_return && !$on_strip)} {
                lappend wrong_side $name
            }
        }
    }
}
if {[llength $wrong_side] == 0} {
    pass "strip ports on the south edge, ret_* on the north edge"
} else {
    fail "[llength $wrong_side] pins on the wrong edge, such as [lrange $wrong_side 0 4]"
}
if {[llength $too_high] == 0} {
    pass "no signal pin above $top_signal_layer"
} else {
    fail "pins above $top_signal_layer: [lrange $too_high 0 4]"
}
if {[dict keys $supply_layers] eq [list $supply_pin_layer]} {
    pass "supply pins on $supply_pin_layer only"
} else {
    fail "supply pins on [dict keys $supply_layers], planned $supply_pin_layer"
}

# Flow settings: the slice routes from M1 to M6.
foreach {label range} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $range -] 1]
    if {[layer_number $tech $highest] > $top_level} {
        fail "$label routing reaches $highest"
    }
}
set grid_too_high {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                dict set grid_too_high [$layer getName] 1
            }
        }
    }
}
if {[dict size $grid_too_high] == 0} {
    pass "routing layers and power grid within M1..$top_signal_layer"
} else {
    fail "power grid on [dict keys $grid_too_high]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock source of a flop, back through buffers, inverters and clock gates.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set iterm [$inst findITerm $pin]
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Pins named `pin` and ports that a net reaches, through the buffers and
# inverters that repair may have put on it.
proc net_sinks {net pin} {
    set sinks {}
    set ports {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin} {
                lappend sinks $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $sinks $ports]
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    } elseif {[regexp {^DFF} $master]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops] == 0} {
    pass "all $scan_flops flops are scan flops"
} else {
    fail "[llength $plain_flops] flops without scan, such as [lrange $plain_flops 0 4]"
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_name "$scan_out_port\[$chain\]"
    set net [$in_bterm getNet]
    set length 0
    set last ""
    set problems {}
    set seen {}
    while {1} {
        lassign [net_sinks $net SI] next ports
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            lappend problems "[$net getName] feeds [llength $next] scan inputs"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $seen [$inst getName]]} {
            lappend problems "loop at [$inst getName]"
            break
        }
        dict set seen [$inst getName] 1
        set source [clock_source [$inst findITerm CLK]]
        if {$source ne "core_clk"} {
            lappend problems "[$inst getName] clocked from '$source'"
        }
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName] drives nothing"
            break
        }
    }
    if {[lsearch -exact $ports $out_name] < 0} {
        lappend problems "does not reach $out_name"
    }
    if {$last ne ""} {
        foreach pattern $sync_first_stage {
            if {[string match $pattern [$last getName]]} {
                lappend problems "ends on a synchronizer first stage [$last getName]"
            }
        }
    }
    if {$length == 0} {
        lappend problems "holds no flop"
    }
    incr chained $length
    if {[llength $problems] == 0} {
        pass "chain $chain: $length flops from $scan_in_port\[$chain\] to $out_name on core_clk"
    } else {
        fail "chain $chain: [join [lrange $problems 0 4] {; }]"
    }
}
if {$chained == $scan_flops} {
    pass "every scan flop is on a chain"
} else {
    fail "$chained of $scan_flops scan flops are on chains"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures failures in $def_file"
    exit 1
}
puts "check_floorplan: $def_file passes"
exit 0
