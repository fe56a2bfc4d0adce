# ============================================================================
# macros.tcl  data bank and tag RAM placement
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

read_platform ss
read_db [stage_path 2_1_floorplan odb]

set block [ord::get_db_block]

proc instances_of {block master} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Data banks
# ----------------------------------------------------------------------------

# Banks 0 and 1 sit on the west edge and banks 2 and 3 on the east edge, each
# pair stacked down from the return edge. The SRAM pins lie on the west side
# of the master, so the west pair is mirrored to face the centre column.
set banks [instances_of $block $bank_master]
if {[llength $banks] != 4} {
    error "macros.tcl: expected 4 $bank_master instances, found [llength $banks]"
}
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width  [ord::dbu_to_microns [$bank_master_db getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master_db getHeight]]

# place_macro moves a macro onto the M4 track grid, so the lower bank of each
# pair is placed against the final position of the upper one.
set west_x 0
set east_x [expr {$die_width - $bank_width}]
foreach {upper lower} $banks x [list $west_x $east_x] orientation {MY R0} {
    place_macro -macro_name $upper -location [list $x [expr {$die_height - $bank_height}]] -orientation $orientation
    set upper_y [ord::dbu_to_microns [[[$block findInst $upper] getBBox] yMin]]
    place_macro -macro_name $lower -location [list $x [expr {$upper_y - $bank_stack_gap - $bank_height}]] \
        -orientation $orientation
}

# ----------------------------------------------------------------------------
# Tag RAMs
# ----------------------------------------------------------------------------

# Copies A and B stand back to back on the centre line, just above the
# ingress band, with their pins facing outwards into the centre column.
set tags [instances_of $block $tag_master]
if {[llength $tags] != 2} {
    error "macros.tcl: expected 2 $tag_master instances, found [llength $tags]"
}
set tag_master_db [[ord::get_db] findMaster $tag_master]
set tag_width [ord::dbu_to_microns [$tag_master_db getWidth]]
set centre [expr {$die_width / 2.0}]

place_macro -macro_name [lindex $tags 0] -location [list [expr {$centre - $tag_width}] $ingress_band] -orientation R0
place_macro -macro_name [lindex $tags 1] -location [list $centre $ingress_band] -orientation MY

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# place_macro leaves each macro locked, so later steps keep it where it is.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-32s %-3s %-7s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [$inst getPlacementStatus] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

save_stage 2_2_macros
