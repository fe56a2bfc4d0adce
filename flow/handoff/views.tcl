# ============================================================================
# views.tcl  abstract, netlist, parasitics and timing view of one corner
# ============================================================================

source flow/handoff/common.tcl

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)
file mkdir $out

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the next level.
read_level $corner

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the session's copy of the
# layout, so the abstract is written first.
if {$::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers [file join $out $level.lef]
    write_verilog [file join $out $level.v]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef [file join $out ${level}_$corner.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The port drivers of the constraints would be counted into every arc of
# the model, so the view is written without them.
read_mode_sdc func 1

foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "handoff: %s %s mean clock arrival at registers %.1f ps" \
        $corner $name [mean_clock_arrival $name]]
}

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $out ${level}_$corner.lib]
