# ============================================================================
# route.tcl  slice detailed route
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

load_clocked_stage 5_1_grt $hold_corners $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# A few port paths met hold on global-route estimates and missed it by up to
# 1 ps once extracted. Hold is mended on the extracted routes with the margin
# that flat timing at the top takes from the slice.
allow_hold_cells 1
run_hook repair_routed $routed_hold_margin $::env(PLATFORM_DIR)/rcx_patterns.rules
allow_hold_cells 0
check_placement -verbose

save_stage 5_2_route
