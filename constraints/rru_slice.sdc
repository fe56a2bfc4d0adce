# ============================================================================
# rru_slice.sdc  reorder slice timing constraints, func and shift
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
  error "rru_slice.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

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
# cell derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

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

# Timing views of the slice are written without the slow library's driver.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Port groups
# ============================================================================

set strip_inputs   [get_ports {core_rst_n in_valid[*] in_line[*] in_half[*] in_status[*] in_data[*] in_stale[*]
                               alloc_valid alloc_line[*] alloc_stream[*] alloc_crit[*] alloc_addr[*]
                               cfg_crit_first}]
set strip_outputs  [get_ports {in_credit[*] err_unalloc[*] err_duplicate[*] err_busy[*]
                               err_poison[*] err_status[*]}]
set return_inputs  [get_ports ret_ready]
set return_outputs [get_ports {ret_valid ret_data[*] ret_line[*] ret_stream[*] ret_seq[*]
                               ret_addr[*] ret_half ret_chunk[*] ret_last ret_error}]
set scan_inputs    [get_ports {scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

# ============================================================================
# Port budgets
# ============================================================================

# The func figures are the slice's share of the block's stages, the same
# for all eight instances (Longan-RRU timing budgets, section 3).
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

proc port_budget {direction outside delay ports} {
  set_${direction}_delay {*}$outside -max $delay $ports
  set_${direction}_delay {*}$outside -min 0      $ports
}

if {$mode eq "func"} {
  # Strip column register bank
  port_budget input  $core_outside 350 $strip_inputs
  port_budget output $core_outside 350 $strip_outputs

  # Return bus through the block's port buffer band. ret_ready also takes a
  # hold buffer at the top, since its short paths into the slice are held to
  # the same pin, so the slice keeps 80 ps less of the cycle on it.
  port_budget input  $core_outside 700 $return_inputs
  port_budget output $core_outside 620 $return_outputs

  # Scan, across the strip from the east edge
  port_budget input  $core_outside 800 $scan_inputs
  port_budget output $core_outside 800 $scan_outputs
} else {
  set shift_delay [expr {0.4 * $core_period}]
  port_budget input  $core_outside $shift_delay [concat $strip_inputs $return_inputs]
  port_budget output $core_outside $shift_delay [concat $strip_outputs $return_outputs]

  # Scan, with the block's 40% and the strip's wire
  port_budget input  $core_outside [expr {$shift_delay + 400}] $scan_inputs
  port_budget output $core_outside [expr {$shift_delay + 400}] $scan_outputs
}
