# ============================================================================
# floorplan.tcl  slice outline, rows and routing tracks
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

read_platform ss
read_verilog [stage_path 1_synth v]
link_design rru_slice
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

# The core fills the die: neighbouring slices keep their distance through
# the channels of the top, and the macros sit flush with the slice edges.
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

make_tracks
run_hook align_tracks

save_stage 2_1_floorplan
