# ============================================================================
# pdn.tcl  block supply mesh on M8 and M9, joined to the slices
# ============================================================================

source flow/longan_rru/libraries.tcl
read_db $::env(TOP_DIR)/2_floorplan.odb
source flow/longan_rru/constraints.tcl

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strip, bands and mesh
# ============================================================================

# Thin M5 straps take the rails up to the mesh. The mesh runs over the
# whole block, slices included, and its M9 straps are the block's pins.
define_pdn_grid -name block -voltage_domains CORE -pins M9

add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid block -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid block -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M8}

# The default M8 to M9 via array breaks the cut spacing rule.
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Slices
# ============================================================================

# Each slice brings its supply up to M6. M7 straps across those pins join
# them to the M8 mesh above.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells rru_slice -halo {0 0 0 0}

add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# The default M6 to M7 via array breaks the V6 spacing rule.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

# ============================================================================
# Result
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(TOP_DIR)/3_pdn.odb
