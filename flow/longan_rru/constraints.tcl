# ============================================================================
# constraints.tcl  block constraints, wire values and cell choice
# ============================================================================

set ::SIGNOFF_MODE func
read_sdc $::env(TOP_SDC)

# Wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the mesh layers no resistance, which stops drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Block signals stay below the M8 and M9 mesh. Clock nets start at M4,
# where the resistance is half that of M2.
set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use $::env(TOP_DONT_USE)
