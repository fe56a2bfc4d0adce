# ============================================================================
# constraints.tcl  block constraints, wire values and cell choice
# ============================================================================

set ::SIGNOFF_MODE func
read_sdc $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Flat reference allowance
# ----------------------------------------------------------------------------

# The block's own run takes the port reference at the mean clock arrival of
# the strip's registers; flat timing takes it over the slices' registers as
# well, which are 89% of all. Where the strip's mean lies d after the
# slices', the flat reference lies 0.89 d earlier, which takes hold slack
# from the core inputs, and for a negative d from the core outputs. Once the
# tree has set d at SS and FF (cts.tcl), the side that loses is repaired for
# hold with 0.9 times the larger offset, and at least 1 ps, more than its
# budget; the other side with 1 ps.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[file exists $::env(TOP_DIR)/6_cts_offsets.tcl]} {
    source $::env(TOP_DIR)/6_cts_offsets.tcl
  }
  if {![info exists ::strip_offsets]} {
    set ::strip_offsets {10.0 -10.0}
  }
  set input_allowance  [expr {max(1.0, 0.9 * [tcl::mathfunc::max {*}$::strip_offsets])}]
  set output_allowance [expr {max(1.0, -0.9 * [tcl::mathfunc::min {*}$::strip_offsets])}]
  set flat_reference [at_mean_arrival core_clk]
  set core_in  [get_ports {flit_valid flit_data[*] alloc_* ret_ready[*] scan_en}]
  set core_out [get_ports {credit_return ret_valid[*] ret_data[*] ret_line[*] ret_stream[*] ret_seq[*]
                           ret_addr[*] ret_half[*] ret_chunk[*] ret_last[*] ret_error[*]}]
  for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_in  [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay  {*}$flat_reference -min -$input_allowance  $core_in
  set_output_delay {*}$flat_reference -min -$output_allowance $core_out
}

# Wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the mesh layers no resistance, which stops drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Block signals stay below the M8 and M9 mesh. Clock nets start at M4,
# where the resistance is half that of M2.
set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use $::env(TOP_DONT_USE)
