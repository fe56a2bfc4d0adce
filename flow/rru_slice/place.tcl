# ============================================================================
# place.tcl  global placement, chain stitching and electrical repair
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/clock_gates.tcl
source flow/rru_slice/settings.tcl

load_stage 3_1_scan

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# A placement by wire length alone gives the flop places that the chains
# and the regrouping of gated flops follow. The timing-driven placement then
# goes on from there with the chains in.
global_placement -density $place_density -skip_io
puts "clock gates: [regroup_gated_flops] flops moved to a nearer gate"
set lengths [stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $sync_first_stage $scan_band]
puts "scan: chains of $lengths flops"

# A chain's last flop can also feed logic from its QN, so each scan output
# gets a buffer of its own at the pin, which repair leaves in place.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    set chain_net [$bterm getNet]
    set port_net [odb::dbNet_create $block "${scan_out_port}_port$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "${scan_out_port}_buffer$chain"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}
global_connect

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# Every input that switches gets a buffer of its own at the pin, so the
# top drives one known load. Clocks and scan_en, held by case analysis, are
# left out here.
buffer_ports -inputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -skip_initial_place
puts "clock gates: [place_gates_at_flops] set at the centre of their flops"

# scan_en is held at 0 by case analysis in the functional constraints, and
# repair leaves such ports unbuffered unless told, so its tree is built here.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > $reports/place_setup.txt
report_checks -unconstrained -path_delay max > $reports/place_unconstrained.txt
check_setup -verbose

save_stage 3_2_place
