# ============================================================================
# floorplan.tcl  block outline, slice rows, strip and keep-outs
# ============================================================================

source flow/longan_rru/libraries.tcl
read_verilog $::env(TOP_DIR)/1_synth.v
link_design longan_rru

# ============================================================================
# Outline
# ============================================================================

# Heights are whole rows (0.27 um), so that the bands and the strip share
# the row grid, and the block is a whole number of sites (0.054 um) across.
set site_width 0.054
set row_height 0.27

set slice_master [[ord::get_db] findMaster rru_slice]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Channel about 5 um, port buffer band 4.05 um, strip 40.5 um
set channel [expr {93 * $site_width}]
set band    [expr {15 * $row_height}]
set strip   [expr {150 * $row_height}]

# A slice's pins stand on M5 every 0.048 um from its own origin, and the
# block's M5 tracks start 0.012 um from the die edge. Each slice therefore
# starts 0.012 um past a multiple of 0.048 um, or the router finds no way
# into its pins. The outer slices stand next to the west and east edges, so
# channels lie only between slices.
set pin_pitch    0.048
set track_offset 0.012
set slice_pitch  [expr {ceil(($slice_width + $channel) / $pin_pitch) * $pin_pitch}]
set channel      [expr {$slice_pitch - $slice_width}]
set block_width  [expr {ceil(($track_offset + 3 * $slice_pitch + $slice_width) / $site_width) * $site_width}]
set block_height [expr {2 * $band + 2 * ceil($slice_height / $row_height) * $row_height + $strip}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $block_width $block_height] \
  -core_area [list 0 0 $block_width $block_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source flow/longan_rru/constraints.tcl

# ============================================================================
# Scan flops
# ============================================================================

# Every plain flop of the strip becomes its scan twin on scan_en. The reset
# synchronizers keep their asynchronous flops, which have no twin.
source flow/common/scan.tcl
set swapped [swap_scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3} scan_en]
puts "scan flops swapped in: $swapped"
set gates [connect_gate_test_enables scan_en]
puts "clock gates opened by scan_en: $gates"

# ============================================================================
# Slices
# ============================================================================

# Slices 0 to 3 form the north row, west to east, and slices 4 to 7 the
# south row, mirrored, so that every ingress edge faces the strip and every
# return edge lies on the block edge.
set south_y $band
set north_y [expr {$block_height - $band - $slice_height}]

foreach inst [get_cells -filter "ref_name == rru_slice"] {
  set name [get_full_name $inst]
  regexp {u_slice(\d)$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$track_offset + $column * $slice_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

# The channels between the slices of a row get a placement blockage, so
# that standard cells stay in the strip and the bands.
proc row_gaps {slices} {
  set edges {}
  foreach inst $slices {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set edges [lsort -integer -index 0 $edges]
  set die [[ord::get_db_block] getDieArea]
  set west [$die xMin]
  set gaps {}
  foreach edge $edges {
    lassign $edge x_min x_max y_min y_max
    if {$x_min > $west} {
      lappend gaps [list $west $y_min $x_min $y_max]
    }
    set west $x_max
  }
  if {[$die xMax] > $west} {
    lappend gaps [list $west $y_min [$die xMax] $y_max]
  }
  return $gaps
}

set block [ord::get_db_block]
set north_slices {}
set south_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rru_slice"} {
    continue
  }
  if {[$inst getOrient] eq "MX"} {
    lappend south_slices $inst
  } else {
    lappend north_slices $inst
  }
}

foreach gap [concat [row_gaps $north_slices] [row_gaps $south_slices]] {
  odb::dbBlockage_create $block {*}$gap
}

# Rows are cut around the slices and through the channels, and two rows are
# kept clear beside every slice edge. The rail of a row that touched a slice
# would lie on its M1 and M2 obstruction, which reaches 23 nm past the
# outline. The M5 straps end one row beyond the last rail, and with one row
# clear their ends stood in the way of the wires that leave the slice pins
# on M5.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel \
  -halo_width_y [expr {2 * $row_height}]

# ============================================================================
# Result
# ============================================================================

puts [format "block %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, strip %.3f um" \
  $block_width $block_height $slice_width $slice_height $channel $strip]
write_db $::env(TOP_DIR)/2_floorplan.odb
