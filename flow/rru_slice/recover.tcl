# ============================================================================
# recover.tcl  slice power recovery on the routed slack
# ============================================================================

source flow/common/platform.tcl
source flow/common/eco_round.tcl
source flow/rru_slice/settings.tcl

load_clocked_stage 5_2_route $hold_corners $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Cells left alone
# ----------------------------------------------------------------------------

# The bank map ECO spends the slack of the bank address cone and of the
# paths from ret_ready, and the top cannot be repaired for it, so recovery
# leaves those cones alone, with the clock cells, the port buffers, the
# spares and the hold cells.
set kept [get_cells -quiet {clk* clockgate* spare_* hold* input* output* scan_out_buffer*}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend kept [get_cells [$inst getName]]
    }
}
lappend kept {*}[get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports *]]]]
set cone_starts [get_pins -quiet [lmap pattern $eco_cone_registers {set pattern $pattern/QN}]]
if {[llength $cone_starts] == 0} {
    error "recover.tcl: no register matches $eco_cone_registers"
}
lappend kept {*}[get_fanout -from $cone_starts -only_cells -flat]
lappend kept {*}[get_fanout -from [get_ports ret_ready] -only_cells -flat]
set kept [unique_cells $kept]
puts "recover: [llength $kept] cells left alone"

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------

recover_power_on_slack $kept $recover_setup_margin $reports

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

allow_hold_cells 1
run_hook repair_routed $routed_hold_margin $::env(PLATFORM_DIR)/rcx_patterns.rules
allow_hold_cells 0
check_placement -verbose

save_stage 5_3_recover
