# ============================================================================
# longan_rru.sdc  block timing constraints, func and shift
# ============================================================================

# SIGNOFF_MODE selects the mode (func or shift) in every tool that reads
# this file, as a Tcl variable or from the environment.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "longan_rru.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
  set core_period   10000
  set fabric_period 10000
} else {
  set core_period   1000
  set fabric_period 2000
}

create_clock -name core_clk -period $core_period   [get_ports core_clk]
create_clock -name fab_clk  -period $fabric_period [get_ports fab_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a single typical Liberty view, so they get twice the
# cell derate. A session that reads only the slice views has no SRAM library,
# so the lookup is quiet.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
  }
}

# ============================================================================
# Test mode
# ============================================================================

# Shift mode holds scan_en high so that every chain shifts; the functional
# mode holds it low so that clock gates and scan muxes take their data paths.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Port electrical environment
# ============================================================================

# Views of the block are written without the slow library's driver.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Port groups
# ============================================================================

set flit_inputs    [get_ports {flit_valid flit_data[*]}]
set alloc_inputs   [get_ports {alloc_valid alloc_tag[*] alloc_stream[*] alloc_crit[*] alloc_addr[*]}]
set credit_outputs [get_ports credit_return]
set return_inputs  [get_ports {ret_ready[*]}]
set return_outputs [get_ports {ret_valid[*] ret_data[*] ret_line[*] ret_stream[*] ret_seq[*]
                               ret_addr[*] ret_half[*] ret_chunk[*] ret_last[*] ret_error[*]}]
set ahb_inputs     [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                               ahb_hwdata[*] ahb_hready}]
set ahb_outputs    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Chains 0 to 35 run in the core domain (32 in the slices, 4 in the strip)
# and chain 36 in the fabric domain.
set core_scan_inputs    {}
set core_scan_outputs   {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_inputs  [get_ports {scan_in[36]}]
set fabric_scan_outputs [get_ports {scan_out[36]}]
set scan_enable         [get_ports scan_en]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

proc port_budget {direction outside delay ports} {
  set_${direction}_delay {*}$outside -max $delay $ports
  set_${direction}_delay {*}$outside -min 0      $ports
}

if {$mode eq "func"} {
  set core_scan_delay   [expr {0.4 * $core_period}]
  set fabric_scan_delay [expr {0.4 * $fabric_period}]

  # Link layer
  port_budget input  $core_outside 400 $flit_inputs
  port_budget output $core_outside 400 $credit_outputs

  # Request side
  port_budget input  $core_outside 450 $alloc_inputs

  # Return buses
  port_budget input  $core_outside 550 $return_inputs
  port_budget output $core_outside 550 $return_outputs

  # AHB-Lite
  port_budget input  $fabric_outside 1000 $ahb_inputs
  port_budget output $fabric_outside 1000 $ahb_outputs

  # Scan
  port_budget input  $core_outside   $core_scan_delay   [concat $core_scan_inputs $scan_enable]
  port_budget output $core_outside   $core_scan_delay   $core_scan_outputs
  port_budget input  $fabric_outside $fabric_scan_delay $fabric_scan_inputs
  port_budget output $fabric_outside $fabric_scan_delay $fabric_scan_outputs
} else {
  set core_delay   [expr {0.4 * $core_period}]
  set fabric_delay [expr {0.4 * $fabric_period}]

  # Core domain
  port_budget input  $core_outside $core_delay [concat $flit_inputs $alloc_inputs $return_inputs \
                                                       $core_scan_inputs $scan_enable]
  port_budget output $core_outside $core_delay [concat $credit_outputs $return_outputs $core_scan_outputs]

  # Fabric domain
  port_budget input  $fabric_outside $fabric_delay [concat $ahb_inputs $fabric_scan_inputs]
  port_budget output $fabric_outside $fabric_delay [concat $ahb_outputs $fabric_scan_outputs]
}

# ============================================================================
# Resets
# ============================================================================

# core_rst_n asserts the core reset synchronizer asynchronously and its
# release is retimed there, so removal is not checked. The bound keeps the
# wire from the west pin to the synchronizer within one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n reaches only the fabric reset synchronizer, in the east end,
# and is bounded the same way.
set_max_delay -ignore_clock_latency 1000 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Fabric to core: CTRL.CRIT_FIRST and the counter request enter two-flop
# synchronizers, and the counter index and write flag stay stable while the
# request is high. The clocks are asynchronous, so hold is cut. The bound of
# one core cycle lets every bit settle before the synchronized request is
# seen, which takes at least two core edges.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Core to fabric: the acknowledge and the core reset state enter two-flop
# synchronizers, and the holding register stays stable from before the
# acknowledge rises until the request falls. The bound of one core cycle
# lets the held value settle long before the synchronized acknowledge is
# seen two fabric edges later.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
