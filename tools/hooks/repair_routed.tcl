# ============================================================================
# repair_routed.tcl  hold repair on extracted routes
# ============================================================================

# Arguments: hold margin in ps, extraction rules file. Logic is not rebuilt,
# so no gate reaches a port past its buffer.
lassign $::hook_args hold_margin rules
repair_routed_timing -hold_margin $hold_margin -repair_args {-skip_remap} \
  -extract_args [list -ext_model_file $rules]
