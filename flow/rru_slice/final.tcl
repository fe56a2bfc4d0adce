# ============================================================================
# final.tcl  slice fill and final database
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

load_clocked_stage 5_3_recover $hold_corners $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $reports/final_drc.rpt

# Extraction drops the router's patches, so the database and DEF are
# written first and nothing here extracts.
save_stage 6_final

report_design_area
