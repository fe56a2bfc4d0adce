# ============================================================================
# hooks.tcl  steps that need one layout tool's own commands
# ============================================================================

# A step that OpenROAD's commands cannot write is kept in the hook folder of
# the tool in use (FLOW_HOOKS). A missing hook stops the stage, so that no
# step is left out unseen. A hook reads its arguments from ::hook_args and
# leaves its result in ::hook_result.
proc run_hook {name args} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    error "run_hook: FLOW_HOOKS names no hook folder"
  }
  set path [file join $::env(FLOW_HOOKS) $name.tcl]
  if {![file readable $path]} {
    error "run_hook: no hook $name in $::env(FLOW_HOOKS)"
  }
  set ::hook_args   $args
  set ::hook_result ""
  uplevel #0 [list source $path]
  return $::hook_result
}
