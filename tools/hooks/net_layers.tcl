# ============================================================================
# net_layers.tcl  layer range of one net for the router
# ============================================================================

# Arguments: net name, layer range (for example M4-M7).
lassign $::hook_args net_name layers
set_net_routing -layers $layers [get_nets $net_name]
