# ============================================================================
# check_spares.tcl  spare cell groups of a placed level
# ============================================================================

source flow/common/spares.tcl

set level    $::env(SPARE_LEVEL)
set def_file $::env(SPARE_DEF)

# Chains are stitched at placement, so a DEF of the floorplan has no SI to
# judge yet, and says so.
set stitched 1
if {[info exists ::env(SPARE_STITCHED)]} {
    set stitched $::env(SPARE_STITCHED)
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(SPARE_EXTRA_LEFS)]} {
    foreach lef $::env(SPARE_EXTRA_LEFS) {
        read_lef $lef
    }
}
read_def $def_file

set block [ord::get_db_block]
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
    return [format %.3f [ord::dbu_to_microns $value]]
}

# ----------------------------------------------------------------------------
# Plan of each level
# ----------------------------------------------------------------------------

# Group count, and the groups whose flops take the fabric clock
switch -- $level {
    slice {
        set group_count  16
        set fabric_groups {}
    }
    top {
        set group_count  24
        set fabric_groups {20 21 22 23}
    }
    default {
        error "check_spares: unknown level $level"
    }
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

set expected [dict create]
foreach {cell master count} $spare_group {
    dict set expected $master [expr {$count * $group_count}]
}
set found [dict create]
set spares {}
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}_*" [$inst getName]]} {
        dict incr found [[$inst getMaster] getName]
        lappend spares $inst
    }
}
dict for {master count} $expected {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have == $count} {
        pass "$count spare $master"
    } else {
        fail "$have spare $master, planned $count"
    }
}
dict for {master count} $found {
    if {![dict exists $expected $master]} {
        fail "$count spare cells of $master, which no group holds"
    }
}

# ----------------------------------------------------------------------------
# Trace helpers
# ----------------------------------------------------------------------------

# The port that drives a pin, back through buffers and inverters only, and
# whether a clock gate or other logic stands in the way
proc source_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "(open)"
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
            return "(undriven)"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            return "([[$inst getMaster] getName] [$inst getName])"
        }
        set iterm [$inst findITerm A]
    }
    return "(too deep)"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set boxes [dict create]
for {set group 0} {$group < $group_count} {incr group} {
    set problems {}
    set tie [$block findInst "${spare_prefix}_${group}_tie"]
    set tie_net "NULL"
    if {$tie eq "NULL"} {
        lappend problems "no tie cell"
    } else {
        set tie_net [[$tie findITerm L] getNet]
    }
    set clock_port [expr {$group in $fabric_groups ? "fab_clk" : "core_clk"}]
    set x0 ""
    foreach {cell master} [spare_cells] {
        set name "${spare_prefix}_${group}_$cell"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "$name missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "$name is [[$inst getMaster] getName]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin   [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$cell eq "tie" || [string match sdfh* $cell]} {
                    continue
                }
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend problems "$name/$pin drives [$net getName]"
                }
                continue
            }
            switch -- $pin {
                CLK {
                    set port [source_port $iterm]
                    if {$port ne $clock_port} {
                        lappend problems "$name/CLK from $port, planned $clock_port"
                    }
                }
                SE {
                    set port [source_port $iterm]
                    if {$port ne "scan_en"} {
                        lappend problems "$name/SE from $port"
                    }
                }
                SI {
                    if {!$stitched} {
                        continue
                    }
                    if {$net eq "NULL" || $net eq $tie_net} {
                        lappend problems "$name/SI on no chain"
                    }
                }
                default {
                    if {$net eq "NULL" || $net ne $tie_net} {
                        lappend problems "$name/$pin not on the group's tie"
                    }
                }
            }
        }
    }
    if {$tie_net ne "NULL" && [driver_of $tie_net] ne $tie} {
        lappend problems "tie net [$tie_net getName] has another driver"
    }
    if {$x0 ne ""} {
        dict set boxes $group [list $x0 $y0 $x1 $y1]
    }
    if {[llength $problems] == 0} {
        pass "group $group: [expr {[llength [spare_cells]] / 2}] cells fixed at ([um $x0] [um $y0]) um, tied, flops on $clock_port"
    } else {
        fail "group $group: [join [lrange $problems 0 5] {; }]"
    }
}

if {!$stitched} {
    puts "note  SI of the spare flops not judged: $def_file is from before chain stitching"
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

proc groups_within {boxes x0 y0 x1 y1} {
    set inside {}
    dict for {group box} $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1} {
            lappend inside $group
        }
    }
    return $inside
}

proc expect_groups {label groups minimum} {
    if {[llength $groups] >= $minimum} {
        pass "$label: groups $groups"
    } else {
        fail "$label: [llength $groups] groups, at least $minimum planned"
    }
}

set core [$block getCoreArea]
if {$level eq "slice"} {
    source flow/rru_slice/settings.tcl
    set west [$core xMin]
    set east [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] <= [$core xMin]} {
            set west [expr {max($west, [$box xMax])}]
        } else {
            set east [expr {min($east, [$box xMin])}]
        }
    }
    set ingress_top   [expr {[$core yMin] + [ord::microns_to_dbu $ingress_band]}]
    set output_bottom [expr {[$core yMax] - [ord::microns_to_dbu $output_band]}]
    expect_groups "ingress band" [groups_within $boxes [$core xMin] [$core yMin] [$core xMax] $ingress_top] 1
    expect_groups "centre column" [groups_within $boxes $west $ingress_top $east [$core yMax]] 1
    expect_groups "output buffer band" [groups_within $boxes $west $output_bottom $east [$core yMax]] 1
} else {
    # The east end is the width of the register port's arrays, and the
    # group of the ahb_hresp pin has its buffer within a few microns of it.
    set east_end [expr {[$core xMax] - [ord::microns_to_dbu 20.0]}]
    set east_groups [groups_within $boxes $east_end [$core yMin] [$core xMax] [$core yMax]]
    if {[lsort -integer $east_groups] eq $fabric_groups} {
        pass "east end: fabric clock groups $east_groups"
    } else {
        fail "east end holds groups [lsort -integer $east_groups], planned $fabric_groups"
    }
    set pin_box [[$block findBTerm ahb_hresp] getBBox]
    set best ""
    foreach group $fabric_groups {
        set buffer [$block findInst "${spare_prefix}_${group}_buf0"]
        if {$buffer eq "NULL"} {
            continue
        }
        set box [$buffer getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) +
                            abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list [$buffer getName] $distance]
        }
    }
    if {$best ne "" && [lindex $best 1] <= [ord::microns_to_dbu 10.0]} {
        pass "[lindex $best 0] [um [lindex $best 1]] um from the ahb_hresp pin"
    } else {
        fail "no spare buffer within 10 um of the ahb_hresp pin"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_spares: $failures failures in $def_file"
    exit 1
}
puts "check_spares: $def_file passes"
exit 0
