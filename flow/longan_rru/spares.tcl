# ============================================================================
# spares.tcl  spare cell groups of the strip
# ============================================================================

source flow/longan_rru/libraries.tcl
source flow/common/spares.tcl
read_db $::env(TOP_DIR)/4_io.odb
source flow/longan_rru/constraints.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]

# ============================================================================
# Strip
# ============================================================================

set strip_low  [$die yMin]
set strip_high [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_low [expr {max($strip_low, [$box yMax])}]
  } else {
    set strip_high [expr {min($strip_high, [$box yMin])}]
  }
}
set strip_height [expr {$strip_high - $strip_low}]

# ============================================================================
# Grid along the strip, core clock
# ============================================================================

# Two rows of ten groups, a quarter of the strip in from each slice row.
set strip_columns 10
set strip_rows    2
set core_clock [[$block findBTerm core_clk] getNet]
set enable     [[$block findBTerm scan_en] getNet]
set group 0
for {set row 0} {$row < $strip_rows} {incr row} {
  set y [expr {$strip_low + (2 * $row + 1) * $strip_height / (2 * $strip_rows)}]
  for {set column 0} {$column < $strip_columns} {incr column} {
    set x [expr {[$die xMin] + (2 * $column + 1) * [$die dx] / (2 * $strip_columns)}]
    report_spare_group $group [place_spare_group $group $x $y $core_clock $enable]
    incr group
  }
}

# ============================================================================
# East end, fabric clock
# ============================================================================

# Four groups beside the register port. The first stands at the east edge
# next to the ahb_hresp pin, so that its buffer can drive that port once a
# change makes it switch. The others stand one group further in, spread over
# the strip.
set fabric_clock [[$block findBTerm fab_clk] getNet]
set pin_box [[$block findBTerm ahb_hresp] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
report_spare_group $group [place_spare_group $group [$die xMax] $pin_y $fabric_clock $enable]
incr group

set east_x [expr {[$die xMax] - 2 * [spare_group_width]}]
foreach share {0.25 0.5 0.75} {
  set y [expr {$strip_low + round($share * $strip_height)}]
  report_spare_group $group [place_spare_group $group $east_x $y $fabric_clock $enable]
  incr group
}
puts "spares: $group groups of [expr {[llength [spare_cells]] / 2}] cells"

global_connect

write_db  $::env(TOP_DIR)/4_spares.odb
write_def $::env(TOP_DIR)/4_spares.def
