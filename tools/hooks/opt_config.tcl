# ============================================================================
# opt_config.tcl  area price of setup repair
# ============================================================================

# Argument: percent of area that 1 % of the period is worth in sizing and
# buffering.
lassign $::hook_args area_per_period
set_opt_config -area_per_period $area_per_period
