# ============================================================================
# cts.tcl  strip clock trunk, column taps and timing repair
# ============================================================================

set top_corners {ss ff}
file delete $::env(TOP_DIR)/6_cts_offsets.tcl
source flow/longan_rru/libraries.tcl
read_db $::env(TOP_DIR)/5_place.odb
source flow/longan_rru/constraints.tcl

set reports $::env(TOP_DIR)/reports
set block   [ord::get_db_block]
set db      [ord::get_db]

# ============================================================================
# Core clock trunk
# ============================================================================

# core_clk enters on the west edge in the strip. A balanced trunk along the
# middle of the strip carries it to one tap under each column: out to the
# centre of the block, then west and east to two branch points, each halfway
# between two taps. Every tap is then the same wire and the same number of
# buffers from the port. A tap stands under its column's slice clock pins and
# feeds them and the strip registers beneath that column. Repeaters stand at
# most 85 um apart, since a longer M4 segment costs more than a buffer.
set trunk_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set trunk_step [ord::microns_to_dbu 85]

set strip_low  [[$block getDieArea] yMin]
set strip_high [[$block getDieArea] yMax]
set tap_x {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_low [expr {max($strip_low, [$box yMax])}]
  } else {
    set strip_high [expr {min($strip_high, [$box yMin])}]
    regexp {u_slice(\d)$} [$inst getName] -> column
    set pin [[$inst findITerm core_clk] getBBox]
    dict set tap_x $column [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
}
set trunk_y [expr {(($strip_low + $strip_high) / 2) / $row_height * $row_height}]
set branch_west [expr {([dict get $tap_x 0] + [dict get $tap_x 1]) / 2}]
set branch_east [expr {([dict get $tap_x 2] + [dict get $tap_x 3]) / 2}]
set centre_x    [expr {($branch_west + $branch_east) / 2}]

# The buffer takes the name of its output net with "_buffer" added, since a
# netlist cannot give a cell and a net one name.
proc trunk_buffer {name x input} {
  global block trunk_cell trunk_y site_width
  set inst [odb::dbInst_create $block $trunk_cell ${name}_buffer]
  $inst setLocation [expr {$x / $site_width * $site_width}] $trunk_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# One leg of the trunk from x_from to x_to, in equal segments, ending in the
# buffer `name` at x_to
proc trunk_leg {name input x_from x_to} {
  global trunk_step trunk_nets
  set segments [expr {max(1, int(ceil(abs($x_to - $x_from) / double($trunk_step))))}]
  set net $input
  for {set segment 1} {$segment < $segments} {incr segment} {
    set x [expr {$x_from + ($x_to - $x_from) * $segment / $segments}]
    set net [trunk_buffer ${name}_repeat$segment $x $net]
    lappend trunk_nets [$net getName]
  }
  set net [trunk_buffer $name $x_to $net]
  lappend trunk_nets [$net getName]
  return $net
}

# Every core_clk sink moves off the port net, to the tap of the column above
# or below it: the slice with its slice clock pin, a register by its place.
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  dict for {column x_tap} $tap_x {
    if {abs($x - $x_tap) < abs($x - [dict get $tap_x $nearest])} {
      set nearest $column
    }
  }
  dict lappend sinks $nearest $iterm
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

set trunk_nets {}
set root_x [expr {[$port_box xMax] + 2 * $site_width}]
set root   [trunk_buffer clock_root $root_x $port_net]
lappend trunk_nets [$root getName]
set centre [trunk_leg clock_centre $root $root_x $centre_x]
set west   [trunk_leg clock_west $centre $centre_x $branch_west]
set east   [trunk_leg clock_east $centre $centre_x $branch_east]

set tap_nets {}
dict for {column x} $tap_x {
  if {$column < 2} {
    set tap [trunk_leg clock_tap$column $west $branch_west $x]
  } else {
    set tap [trunk_leg clock_tap$column $east $branch_east $x]
  }
  set trunk_nets [lrange $trunk_nets 0 end-1]
  foreach iterm [dict get $sinks $column] {
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
  puts [format "core_clk tap %d at x %.2f um: %d sinks" $column [ord::dbu_to_microns $x] \
    [llength [dict get $sinks $column]]]
}
puts "core_clk trunk: [llength $trunk_nets] nets"

# The trunk keeps the default rule. With twice the width and spacing the
# router kept it on M2, where the rule is not defined, at about three times
# the delay of M4 and M6.
detailed_placement

# ============================================================================
# Column and fabric trees
# ============================================================================

# The builder takes the slices' insertion delay from their timing views
# (max_clock_tree_path), so each tap's registers are balanced against the
# slices' own registers, not against their clock pins.
set fabric_net [[[$block findBTerm fab_clk] getNet] getName]
clock_tree_synthesis -clk_nets [concat $tap_nets $fabric_net] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25

set ::clock_tree_built 1
source flow/longan_rru/constraints.tcl
estimate_parasitics -placement

# ============================================================================
# Slice clock balance
# ============================================================================

# The builder balances each tap against the slices' largest insertion, so
# the strip's registers come out later than the mean of the slices'. Flat
# timing takes its port reference over both, so each slice's clock pin gets
# one buffer where that brings the strip's mean closer to the slices' at the
# worse of SS and FF, and the offset must end within 10 ps at both. The
# strip's tree scales more with the corner than the path into a slice, so no
# size zeroes both: each is tried and the one with the smaller worse corner
# kept, or none.
set balance_tolerance 10.0
set balance_cells     {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                       BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R
                       BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R}

proc arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first "(core_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
    error "cts.tcl: no core_clk arrival at $pin in $corner"
  }
  return [expr {($early + $late) / 2}]
}

proc slice_offset {} {
  estimate_parasitics -placement
  set offsets {}
  foreach corner $::top_corners {
    set channel [open $::env(SLICE_VIEW_DIR)/rru_slice_$corner.insertion]
    set insertion [string trim [read $channel]]
    close $channel
    set total 0.0
    for {set index 0} {$index < 8} {incr index} {
      set total [expr {$total + [arrival_at u_slice$index/core_clk $corner] + $insertion}]
    }
    set strip [mean_clock_arrival core_clk $corner]
    lappend offsets [expr {$strip - $total / 8}]
  }
  return $offsets
}

proc delay_slice_clocks {cell} {
  global block db
  set master [$db findMaster $cell]
  for {set index 0} {$index < 8} {incr index} {
    set inst  [$block findInst u_slice$index]
    set iterm [$inst findITerm core_clk]
    set net   [$iterm getNet]
    set name  u_slice${index}_clock_delay
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set pin [$iterm getBBox]
    set y [expr {[$inst getOrient] eq "MX" ? [$pin yMax] : [$pin yMin] - [ord::microns_to_dbu 0.27]}]
    $buffer setLocation [$pin xMin] $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
  }
  detailed_placement
}

proc undo_slice_delay {} {
  global block
  for {set index 0} {$index < 8} {incr index} {
    set buffer [$block findInst u_slice${index}_clock_delay_buffer]
    set input  [[$buffer findITerm A] getNet]
    set output [$block findNet u_slice${index}_clock_delay]
    set iterm  [[$block findInst u_slice$index] findITerm core_clk]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $iterm connect $input
  }
}

set offsets [slice_offset]
puts [format "slice clock balance: none, strip minus slices %s ps" [join [lmap value $offsets {format %.1f $value}] " "]]
set best_cell  ""
set best_error [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
foreach cell $balance_cells {
  delay_slice_clocks $cell
  set trial [slice_offset]
  set error [tcl::mathfunc::max {*}[lmap value $trial {expr {abs($value)}}]]
  puts [format "slice clock balance: %s, strip minus slices %s ps" $cell [join [lmap value $trial {format %.1f $value}] " "]]
  undo_slice_delay
  if {$error < $best_error} {
    set best_cell  $cell
    set best_error $error
  }
}
if {$best_cell ne ""} {
  delay_slice_clocks $best_cell
}
set offsets [slice_offset]
puts [format "slice clock balance: kept %s, strip minus slices %s ps" \
  [expr {$best_cell eq "" ? "none" : $best_cell}] [join [lmap value $offsets {format %.1f $value}] " "]]
if {$best_error > $balance_tolerance} {
  error "cts.tcl: the slices' clock cannot be balanced to the strip within $balance_tolerance ps"
}

# The offsets that remain set the side of the ports that flat timing's
# reference takes hold slack from (constraints.tcl); later stages read them.
set handle [open $::env(TOP_DIR)/6_cts_offsets.tcl w]
puts $handle [list set ::strip_offsets $offsets]
close $handle
source flow/longan_rru/constraints.tcl

report_clock_latency -include_internal_latency > $reports/6_cts_latency.txt
report_clock_skew -include_internal_latency > $reports/6_cts_skew.txt
report_clock_skew -hold -include_internal_latency >> $reports/6_cts_skew.txt

# ============================================================================
# Timing repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin 0
repair_hold 10
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $reports/6_cts_hold.txt
report_clock_skew -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/6_cts_electrical.txt

write_db  $::env(TOP_DIR)/6_cts.odb
write_def $::env(TOP_DIR)/6_cts.def
