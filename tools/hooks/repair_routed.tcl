# ============================================================================
# repair_routed.tcl  timing repair on extracted routes
# ============================================================================

# Arguments: hold margin in ps, extraction rules file, and an optional setup
# margin in ps (0 if left out). Logic is not rebuilt, so no gate reaches a
# port past its buffer.
lassign $::hook_args hold_margin rules setup_margin
if {$setup_margin eq ""} {
  set setup_margin 0
}
repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -repair_args {-skip_remap} \
  -extract_args [list -ext_model_file $rules]
