# ============================================================================
# cts.tcl  slice clock tree and setup repair
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

load_stage 3_2_place
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock gates beside each macro are sinks of the register tree, so the
# macro clock pins are balanced against the flops through their gate.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer

# The port budgets count from the mean arrival at the registers once the
# tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_latency
report_clock_skew

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > $reports/cts_setup.txt

save_stage 4_1_cts
