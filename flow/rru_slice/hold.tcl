# ============================================================================
# hold.tcl  slice hold repair at the slow and fast corners
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

load_clocked_stage 4_1_cts $hold_corners $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Sign-off times each corner alone with OCV derates, and hold in the slice
# reads a few ps worse in flat timing at the top, so hold is repaired to a
# margin above zero.
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $hold_corners {
    report_checks -path_delay min_max -corner $corner -format summary -group_path_count 1
}
report_checks -path_delay min -group_path_count 5 > $reports/hold_paths.txt

save_stage 4_2_hold
