# ============================================================================
# spares.tcl  spare cell groups for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------

# Cell name, master and count of one group, in their order along the row.
set spare_group {
    sdfh  SDFHx1_ASAP7_75t_R     2
    nand  NAND2xp33_ASAP7_75t_R  4
    nor   NOR2xp33_ASAP7_75t_R   4
    aoi   AOI22xp33_ASAP7_75t_R  2
    oai   OAI22xp33_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R      4
    buf   BUFx2_ASAP7_75t_R      2
    tie   TIELOx1_ASAP7_75t_R    1
}
set spare_prefix spare

proc spare_cells {} {
    set cells {}
    foreach {cell master count} $::spare_group {
        if {$count == 1} {
            lappend cells $cell $master
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $cell$index $master
        }
    }
    return $cells
}

proc spare_group_width {} {
    set width 0
    foreach {cell master} [spare_cells] {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}

# ----------------------------------------------------------------------------
# Free room in the rows
# ----------------------------------------------------------------------------

# Occupied x ranges of each row, from every placed instance and placement
# blockage that overlaps it. Rows already stop at the macro halos.
proc row_occupancy {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list $row [$row getBBox]]
    }
    set taken [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach entry $rows {
        lassign $entry row row_box
        set ranges {}
        foreach box $boxes {
            if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] &&
                [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]} {
                lappend ranges [list [$box xMin] [$box xMax]]
            }
        }
        dict set taken [$row getName] $ranges
    }
    return [list $rows $taken]
}

# Left edge of the free span of `width` in `row` whose centre lies nearest
# x, on the site grid, or "" if the row has none.
proc free_span {row row_box ranges width x} {
    set site  [[$row getSite] getWidth]
    set left  [$row_box xMin]
    set right [$row_box xMax]
    set gaps {}
    set cursor $left
    foreach range [lsort -integer -index 0 $ranges] {
        lassign $range low high
        if {$low > $cursor} {
            lappend gaps [list $cursor $low]
        }
        set cursor [expr {max($cursor, $high)}]
    }
    if {$right > $cursor} {
        lappend gaps [list $cursor $right]
    }
    set best ""
    set best_distance ""
    foreach gap $gaps {
        lassign $gap low high
        set low  [expr {$left + (($low - $left + $site - 1) / $site) * $site}]
        set high [expr {$left + (($high - $left) / $site) * $site}]
        if {$high - $low < $width} {
            continue
        }
        set start [expr {$x - $width / 2}]
        set start [expr {$left + (($start - $left) / $site) * $site}]
        set start [expr {min(max($start, $low), $high - $width)}]
        set distance [expr {abs($start + $width / 2 - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $start
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Placement and ties
# ----------------------------------------------------------------------------

# Group `group` in one row, placed where the free room lies nearest (x, y)
# in dbu, with every gate input and each flop's D on the group's tie-low
# cell. Flops take `clock_net` and `enable_net`, and their SI is left for the
# chain stitcher. Returns the group's box.
proc place_spare_group {group x y clock_net enable_net} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set width [spare_group_width]
    lassign [row_occupancy] rows taken

    set start ""
    set best_distance ""
    foreach entry $rows {
        lassign $entry candidate row_box
        set span [free_span $candidate $row_box [dict get $taken [$candidate getName]] $width $x]
        if {$span eq ""} {
            continue
        }
        set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y) + abs($span + $width / 2 - $x)}]
        if {$start eq "" || $distance < $best_distance} {
            set start $span
            set row $candidate
            set chosen_box $row_box
            set best_distance $distance
        }
    }
    if {$start eq ""} {
        error "spares: no room for group $group near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
    }

    set tie_net [odb::dbNet_create $block "${::spare_prefix}_${group}_low"]
    set placed {}
    set cursor $start
    foreach {cell master_name} [spare_cells] {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${::spare_prefix}_${group}_$cell"]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [$chosen_box yMin]
        $inst setPlacementStatus LOCKED
        incr cursor [$master getWidth]
        lappend placed $inst
    }

    foreach inst $placed {
        set master [$inst getMaster]
        foreach mterm [$master getMTerms] {
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set iterm [$inst findITerm $pin]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[string match TIELO* [$master getName]]} {
                    $iterm connect $tie_net
                }
                continue
            }
            switch -- $pin {
                CLK     { $iterm connect $clock_net }
                SE      { $iterm connect $enable_net }
                SI      { }
                default { $iterm connect $tie_net }
            }
        }
    }

    # The tree builder must reach the flops, so only the gates, the tie cell
    # and the tie net are kept from repair.
    foreach inst $placed {
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1

    set first [[lindex $placed 0] getBBox]
    set last  [[lindex $placed end] getBBox]
    return [list [$first xMin] [$first yMin] [$last xMax] [$last yMax]]
}

proc report_spare_group {group box} {
    lassign $box x0 y0 x1 y1
    puts [format "spares: group %-3s %9.3f %9.3f %9.3f %9.3f" $group \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
