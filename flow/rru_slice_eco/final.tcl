# ============================================================================
# final.tcl  fill and results of the slice ECO
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl
source flow/rru_slice_eco/settings.tcl
source flow/rru_slice_eco/eco.tcl

load_eco_stage [stage_path 6_2_repair odb]

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $reports/eco_drc.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database, DEF and netlist
# are written before anything extracts.
set results $::env(ECO_OUT_DIR)
file mkdir $results
write_db      [file join $results 6_eco.odb]
write_def     [file join $results 6_eco.def]
write_verilog [file join $results 6_eco.v]

extract_corners [stage_path 6_eco spef]
report_eco_timing eco $reports
report_design_area
