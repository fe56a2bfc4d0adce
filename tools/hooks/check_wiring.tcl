# ============================================================================
# check_wiring.tcl  open and shorted nets of a routed design
# ============================================================================

# Returns the router's count of wiring faults.
set ::hook_result [check_wiring]
