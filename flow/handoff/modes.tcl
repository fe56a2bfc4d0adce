# ============================================================================
# modes.tcl  constraints of one mode, written as the timer reads them
# ============================================================================

source flow/handoff/common.tcl

set level $::env(HANDOFF_LEVEL)
set mode  $::env(HANDOFF_MODE)
set out   $::env(HANDOFF_OUT)
file mkdir $out

# The port budgets count from the register whose clock arrival lies nearest
# the mean at every corner, so all three corners are loaded and the layout
# is extracted before the constraints are read.
read_level {ss tt ff}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_mode_sdc $mode 0

write_sdc -digits 4 [file join $out ${level}_$mode.sdc]
