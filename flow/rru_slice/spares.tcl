# ============================================================================
# spares.tcl  spare cell groups of the slice
# ============================================================================

source flow/common/platform.tcl
source flow/common/spares.tcl
source flow/rru_slice/settings.tcl

read_platform ss
read_db [stage_path 2_5_pins odb]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The centre column runs between the halos of the west and east banks, from
# the ingress band to the return edge. The output buffer band is its top.
set column_west [$core xMin]
set column_east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] <= [$core xMin]} {
        set column_west [expr {max($column_west, [$box xMax])}]
    } else {
        set column_east [expr {min($column_east, [$box xMin])}]
    }
}
set halo          [ord::microns_to_dbu $macro_halo]
set column_west   [expr {$column_west + $halo}]
set column_east   [expr {$column_east - $halo}]
set ingress_top   [expr {[$core yMin] + [ord::microns_to_dbu $ingress_band]}]
set output_bottom [expr {[$core yMax] - [ord::microns_to_dbu $output_band]}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# A row of groups along the ingress band's centre line, and a grid over the
# centre column whose top row lies in the output buffer band. A point that
# falls on a tag RAM takes the nearest free room.
set anchors {}
set ingress_y [expr {([$core yMin] + $ingress_top) / 2}]
for {set index 0} {$index < $spare_ingress_groups} {incr index} {
    set x [expr {[$core xMin] + (2 * $index + 1) * [$core dx] / (2 * $spare_ingress_groups)}]
    lappend anchors $x $ingress_y
}

set column_width [expr {$column_east - $column_west}]
set top_y        [expr {($output_bottom + [$core yMax]) / 2}]
set row_pitch    [expr {($top_y - $ingress_top) / $spare_column_rows}]
for {set row 0} {$row < $spare_column_rows} {incr row} {
    for {set column 0} {$column < $spare_column_columns} {incr column} {
        set x [expr {$column_west + (2 * $column + 1) * $column_width / (2 * $spare_column_columns)}]
        lappend anchors $x [expr {$top_y - $row * $row_pitch}]
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set clock_net  [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set group 0
foreach {x y} $anchors {
    report_spare_group $group [place_spare_group $group $x $y $clock_net $enable_net]
    incr group
}
puts "spares: $group groups of [expr {[llength [spare_cells]] / 2}] cells"

global_connect

save_stage 2_6_spares
