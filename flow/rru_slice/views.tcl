# ============================================================================
# views.tcl  abstract LEF and timing view of the placed slice
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

# One corner a session: with two loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_platform $corner
read_db [stage_path 3_2_place odb]

# The view is written without the port drivers of the slice constraints,
# because they would be counted into every arc of the model.
set ::sdc_without_drivers 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views [file join $::env(BUILD_DIR) views]
file mkdir $views
write_timing_model -library_name rru_slice_$corner -cell_name rru_slice [file join $views rru_slice_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $views rru_slice.lef]
}
