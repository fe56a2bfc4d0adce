# ============================================================================
# views.tcl  abstract, timing views and parasitics of the ECO slice
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_platform $corner
read_db [file join $::env(ECO_OUT_DIR) 6_eco.odb]

# The views are written without the port drivers of the slice constraints,
# because the driver would be counted into every arc of the model.
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_sdc $::env(SDC_FILE)

set views [file join $::env(ECO_OUT_DIR) views]
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $views rru_slice_$corner.spef]
read_spef [file join $views rru_slice_$corner.spef]

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# The top balances its tree to the mean arrival at the slice registers.
set insertion [mean_clock_arrival core_clk]
puts [format "views: %s mean clock arrival at registers %.1f ps" $corner $insertion]
set handle [open [file join $views rru_slice_$corner.insertion] w]
puts $handle [format "%.1f" $insertion]
close $handle

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name rru_slice_$corner -cell_name rru_slice [file join $views rru_slice_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $views rru_slice.lef]
    write_verilog [file join $views rru_slice.v]
}
