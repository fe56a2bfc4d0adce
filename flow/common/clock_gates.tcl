# ============================================================================
# clock_gates.tcl  regrouping of gated flops by location
# ============================================================================

# Synthesis splits a wide enable's registers among several gates by bit
# index, so one gate's flops can lie across a whole register array. Gates on
# the same clock and enable are interchangeable, so their flops are shared
# out again by place: the set is cut in two across its longer side, again
# and again, into groups of the gates' own sizes. A set with a flop that is
# not placed yet is left as it is. Returns the number of flops moved to
# another gate.

# Flops on a gate's output, or an empty list if it also drives anything
# else (a macro's clock pin)
proc gate_flops {gate} {
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm SI] eq "NULL"} {
            return {}
        }
        lappend flops [$iterm getInst]
    }
    return $flops
}

proc split_by_place {flops sizes} {
    if {[llength $sizes] == 1} {
        return [list $flops]
    }
    set half [expr {[llength $sizes] / 2}]
    set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
    set first_count [tcl::mathop::+ {*}$first_sizes]

    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] $axis] [$inst getName] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    return [concat \
        [split_by_place [lrange $sorted 0 [expr {$first_count - 1}]] $first_sizes] \
        [split_by_place [lrange $sorted $first_count end] [lrange $sizes $half end]]]
}

proc regroup_gated_flops {} {
    set block [ord::get_db_block]
    set sets [dict create]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [llength [gate_flops $inst]] == 0} {
            continue
        }
        set key [list [[$inst findITerm CLK] getNet] [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet]]
        dict lappend sets $key $inst
    }

    set moved 0
    dict for {key gates} $sets {
        if {[llength $gates] < 2} {
            continue
        }
        set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
        set flops {}
        set sizes {}
        foreach gate $gates {
            set own [gate_flops $gate]
            lappend sizes [llength $own]
            set flops [concat $flops $own]
        }
        set unplaced 0
        foreach inst $flops {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                incr unplaced
            }
        }
        if {$unplaced > 0} {
            continue
        }
        foreach gate $gates group [split_by_place $flops $sizes] {
            set clock [[$gate findITerm GCLK] getNet]
            foreach inst $group {
                set pin [$inst findITerm CLK]
                if {[$pin getNet] ne $clock} {
                    $pin disconnect
                    $pin connect $clock
                    incr moved
                }
            }
        }
    }
    return $moved
}

# Each register clock gate is set at the centre of its flops, before
# legalization, so that the enable is checked at a pin whose clock arrives
# close to the flops' own. Returns the number of gates moved.
proc place_gates_at_flops {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set flops [gate_flops $inst]
        if {[llength $flops] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            set box [$flop getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set count [llength $flops]
        set master [$inst getMaster]
        $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
            [expr {$sum_y / $count - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}
