# ============================================================================
# grt.tcl  slice global route and repair on its wires
# ============================================================================

source flow/common/platform.tcl
source flow/common/routing.tcl
source flow/rru_slice/settings.tcl

load_clocked_stage 4_2_hold $hold_corners $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

keep_vias_off_macro_pins $tag_master {*}$pin_via_keepout

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
# Case analysis holds scan_en constant, which hides the slews of its tree
# from repair. That tree, now also driving the clock gates' test pins, read
# 0.34 ns against the limit of 0.32 ns at sign-off, so it is repaired here
# with the case lifted.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -case_ports
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $hold_corners {
    report_checks -path_delay min_max -corner $corner -format summary -group_path_count 1
}
report_checks -path_delay max -group_path_count 5 > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/grt_hold.txt

save_stage 5_1_grt
