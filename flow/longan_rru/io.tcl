# ============================================================================
# io.tcl  block pins by edge and interface
# ============================================================================

source flow/longan_rru/libraries.tcl
read_db $::env(TOP_DIR)/3_pdn.odb
source flow/longan_rru/constraints.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rru_slice"} {
    lappend slices $inst
  }
}

# ============================================================================
# Return buses, north and south edges
# ============================================================================

# Each return pin stands on the block edge straight across the band from
# the slice pin that drives or reads it, so slices 0 to 3 use the north
# edge and slices 4 to 7 the south edge.
set placed 0
foreach inst $slices {
  if {[$inst getOrient] eq "MX"} {
    set edge_y [ord::dbu_to_microns [$die yMin]]
  } else {
    set edge_y [ord::dbu_to_microns [$die yMax]]
  }
  foreach iterm [$inst getITerms] {
    if {![string match ret_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer M7 -location [list $x $edge_y] \
        -pin_size {0.032 0.5} -force_to_die_boundary
      incr placed
    }
  }
}
puts "return pins placed above their slices: $placed"

# ============================================================================
# Link layer and request side, west edge
# ============================================================================

# The west and east pins share the strip's stretch of their edge, which
# faces the flit register at the west end and the register port at the
# east end.
set strip_low  0
set strip_high [ord::dbu_to_microns [$die yMax]]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_low  [expr {max($strip_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set strip_high [expr {min($strip_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set strip_edge [format "%.3f-%.3f" [expr {$strip_low + 0.5}] [expr {$strip_high - 0.5}]]

set west_pins [get_ports {flit_* alloc_* credit_return core_clk core_rst_n}]
set_io_pin_constraint -pin_names $west_pins -region left:$strip_edge

# ============================================================================
# Register port and scan, east edge
# ============================================================================

set east_pins [get_ports {ahb_* fab_clk fab_rst_n scan_*}]
set_io_pin_constraint -pin_names $east_pins -region right:$strip_edge

# ============================================================================
# West and east pins
# ============================================================================

# Their order along each edge followed a trial placement of the strip in
# release 1.2, and stays so, since the slices' netlists move that placement.
# The plan is written by scripts/pin_plan.py from the release 1.2 layout.
source flow/longan_rru/pin_plan.tcl
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "io.tcl: the pin plan leaves [$bterm getName] unplaced"
  }
}

# ============================================================================
# Result
# ============================================================================

write_db $::env(TOP_DIR)/4_io.odb
