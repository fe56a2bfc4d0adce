# ============================================================================
# check_routability.tcl  congestion verdict of a placed design
# ============================================================================

# Arguments: report file. Returns 1 if the placement routes clean.
lassign $::hook_args report_file
set ::hook_result [check_routability -report_file $report_file]
