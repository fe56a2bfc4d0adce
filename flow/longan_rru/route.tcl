# ============================================================================
# route.tcl  global route, repair, fill and detailed route
# ============================================================================

set top_corners {ss ff}
source flow/longan_rru/libraries.tcl
read_db $::env(TOP_DIR)/6_cts.odb
set ::clock_tree_built 1
source flow/longan_rru/constraints.tcl

set reports $::env(TOP_DIR)/reports

# The strip is mostly empty (the block's own cells take under 3% of it), so
# repairs on routes may buy time with area. At the default price the routed
# repair stopped 31 ps short on the sector bus to column 3, with 26,000 um2
# free.
run_hook opt_config 20

# ============================================================================
# Global route
# ============================================================================

# Nets whose pins lie over 40 um apart along the strip (the sector bus to the
# column banks and its repeaters, allocations, credits, error counts and the
# scan ports on the east edge) keep to M4 to M7. On M2 and M3 they take
# twice the delay and draw chains of small repair buffers. The layers are
# not kept in the database, so they are set here, where the routes are made,
# and buffers that repair adds inherit them.
set block [ord::get_db_block]
set long_span [ord::microns_to_dbu 40]
set long_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [[$iterm getBBox] xMin]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $long_span} {
    run_hook net_layers [$net getName] M4-M7
    incr long_nets
  }
}
puts "long nets on M4 to M7: $long_nets"

# The core clock trunk keeps to M6 and M7. On the M4 that the router chose
# for it the taps were reached 30 ps later.
foreach net [$block getNets] {
  if {[string match clock_* [$net getName]] && ![string match clock_tap* [$net getName]]} {
    run_hook net_layers [$net getName] M6-M7
  }
}

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/7_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0

# Hold is not repaired on global-route estimates. They put the slices'
# clock pins about 60 ps earlier than the extracted routes do, and the
# repair padded the slices' return outputs with 5,915 cells for misses that
# extraction does not see. The clock tree stage repairs hold on placement
# estimates, and the rest is mended on the extracted routes below.

# Repair that rebuilds logic can tie a new gate straight to an input port,
# which then has no buffer of its own. Such a port gets one again.
set rebuffered 0
foreach port [all_inputs -no_clocks] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $port]] \
    -buffer_name port_buffer -net_name port_net
  incr rebuffered
}
puts "input ports given their buffer again: $rebuffered"

detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > $reports/7_route_grt_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  > $reports/7_route_grt_hold.txt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Hold at the slices' ret_ready pins lies in a window of a few picoseconds
# between the slice's setup and hold times, which global route estimates
# cannot place, so it is mended on the extracted routes. Logic is not
# rebuilt from here on, so no gate reaches a port past its buffer. Setup
# aims 10 ps over zero: with the spare groups the strip's paths to column 3
# closed at 0.1 ps, and sign-off's own extraction reads a few ps apart.
# Hold aims 10 ps over zero as well. Sign-off puts the ports' reference 8 ps
# later at FF than these routes do, and read ret_ready[4], scan_in[31] and
# scan_in[15] into the slices 6.4, 5.3 and 5.3 ps under the 5.8, 5.5 and
# 5.6 ps found here.
allow_hold_cells 1
run_hook repair_routed 10 $::env(PLATFORM_DIR)/rcx_patterns.rules 10
allow_hold_cells 0

# ============================================================================
# SLVT share
# ============================================================================

# With area priced low, the repairs on global routes choose SLVT buffers
# freely, which puts the block over its limit of 28% SLVT cells. SLVT cells
# with 60 ps or more of setup slack go back to the LVT cell of the same
# size, which has the same footprint and pins and needs no new wire, the
# cell with the most slack first, until the share is 26%. A swap that leaves
# its cell under half that margin is taken back. The clock tree and its
# gates keep their cells.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set vt_margin    60.0
set vt_share_max 0.26

proc cell_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
    }
  }
  return $worst
}

set std_cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr std_cells
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {![string match *_ASAP7_75t_SL $name] || [string match ICG* $name] || [string match clk* [$inst getName]] ||
      [string match clock* [$inst getName]]} {
    continue
  }
  set lvt [[ord::get_db] findMaster "[string range $name 0 end-2]L"]
  if {$lvt ne "NULL"} {
    lappend candidates [list [cell_setup_slack $inst] $inst $master $lvt]
  }
}
set slvt_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr slvt_cells
  }
}
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack inst slvt lvt
  if {double($slvt_cells - $swapped) / $std_cells <= $vt_share_max || $slack < $vt_margin} {
    break
  }
  $inst swapMaster $lvt
  set after [cell_setup_slack $inst]
  if {$after < $vt_margin / 2} {
    $inst swapMaster $slvt
    continue
  }
  incr swapped
}
puts [format "slvt share: %d of %d SLVT cells swapped to LVT, %.1f%% SLVT of %d cells" \
  $swapped $slvt_cells [expr {100.0 * ($slvt_cells - $swapped) / $std_cells}] $std_cells]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decaps placed after routing can break spacing to
# wires. Each threshold flavour needs its own fillers, which continue its
# implant.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
run_hook check_wiring

# ============================================================================
# Result
# ============================================================================

write_db  $::env(TOP_DIR)/7_route.odb
write_def $::env(TOP_DIR)/7_route.def
