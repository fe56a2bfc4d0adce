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

# M5 straps take the rails up to the mesh, which runs over the whole
# block, slices included. Its M9 straps are the block's pins, 2.0 um wide
# (the most the kit allows) every 10.8 um, as are the M8 straps. The first M5
# strap stands 1.8 um from the west edge, since the link port buffers there
# drew 38 mV of drop along 8 um of M2 rail to a strap further in. The M5
# straps are 0.216 um wide, so that each rail meets them with more cuts: at
# 0.12 um the clock leaf buffers at the west end of the strip drew 2.04% of
# VSS drop with a bump 5 um away. The M5
# straps stay at least 0.9 um from the M7 straps over the slices, whose ends
# reach into the bands to meet the M8 straps there: where both grids dropped
# vias onto one M8 crossing, their V7 cuts broke the spacing rule.

# The M8 straps come in pairs, VSS and then VDD 3.2 um above it. At the
# block height of 297.54 um the pair pattern leaves the north port-buffer band
# without a VDD strap, and its port buffers drew 9.1% of VDD drop through the
# M5 straps. The pairs therefore start 3.0 um from the south edge, which puts
# the last VSS strap into the north band, and one narrow VDD strap runs along
# the north edge, as pdngen leaves one along the south edge. Spreading the
# pairs evenly instead put a fourth pair over the strip, whose via stacks
# took tracks from the sector bus, which then missed setup by 108 ps.
define_pdn_grid -name block -voltage_domains CORE -pins M9

add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.216 -spacing 0.072 -pitch 10.8 -offset 1.8
add_pdn_stripe -grid block -layer M8 -width 2.0   -spacing 1.2   -pitch 10.8 -offset 3.0
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
add_pdn_stripe -grid block -layer M8 -width 0.5   -pitch 10.8 -offset [expr {$die_height - 0.74}] \
  -nets VDD -number_of_straps 1
add_pdn_stripe -grid block -layer M9 -width 2.0   -spacing 1.2   -pitch 10.8 -offset 4.0

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}

# The M5 to M8 stacks keep their cuts 0.078 um apart (the V6 spacing rule
# wants 0.045 um between cuts) and to six rows, so that their M6 and M7 pads
# stay under the 0.64 um that M6 allows across its direction.
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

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

# The M5 straps of the bands and of the strip stop 0.35 um short of the
# slice edges. A strap that reached an edge cut off every slice pin within
# 0.13 um of it, since the wire from a pin leaves on M5 and wide metal asks
# 0.072 um of space, and the router then dropped a via onto the pin, into the
# slice's M6. A temporary M5 obstruction along both edges of every slice keeps
# the straps back while the grid is built.
set block [ord::get_db_block]
set m5    [[ord::get_db_tech] findLayer M5]
set reach [ord::microns_to_dbu 0.35]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach edge [list [list [expr {[$box yMin] - $reach}] [$box yMin]] \
                     [list [$box yMax] [expr {[$box yMax] + $reach}]]] {
    lappend keep_outs [odb::dbObstruction_create $block $m5 [$box xMin] [lindex $edge 0] \
                         [$box xMax] [lindex $edge 1]]
  }
}

pdngen

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# ============================================================================
# Result
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(TOP_DIR)/3_pdn.odb
