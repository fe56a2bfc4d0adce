# ============================================================================
# routing.tcl  routing keep-outs at macro pins
# ============================================================================

# Keeps vias off the pins of one macro master: an obstruction on the layer
# above the pins covers the pin column from `outside` beyond the macro edge
# to `inside` within it, so the router leaves each pin along its own layer and
# turns up outside the macro. Returns the number of obstructions made.
proc keep_vias_off_macro_pins {master_name layer_name outside inside} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set outside [ord::microns_to_dbu $outside]
    set inside  [ord::microns_to_dbu $inside]
    set made 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[llength $pins] == 0} {
            continue
        }
        set x0 [lindex [lsort -integer -index 0 $pins] 0 0]
        set x1 [lindex [lsort -integer -index 2 $pins] end 2]
        set y0 [lindex [lsort -integer -index 1 $pins] 0 1]
        set y1 [lindex [lsort -integer -index 3 $pins] end 3]
        set macro [$inst getBBox]
        if {$x0 == [$macro xMin]} {
            odb::dbObstruction_create $block $layer [expr {$x0 - $outside}] $y0 [expr {$x1 + $inside}] $y1
        } else {
            odb::dbObstruction_create $block $layer [expr {$x0 - $inside}] $y0 [expr {$x1 + $outside}] $y1
        }
        incr made
    }
    return $made
}
