# ============================================================================
# place.tcl  strip placement, port buffers and placed timing
# ============================================================================

source flow/longan_rru/libraries.tcl
source flow/common/scan.tcl
read_db $::env(TOP_DIR)/4_io.odb
source flow/longan_rru/constraints.tcl

set reports $::env(TOP_DIR)/reports
file mkdir $reports

# ============================================================================
# Global placement
# ============================================================================

# The strip holds little logic for its area, so a high target density keeps
# each unit close to its pins instead of spreading it along the strip.
global_placement -timing_driven -routability_driven -density 0.70

# ============================================================================
# Scan chains
# ============================================================================

# Chains 32 to 35 take the strip's core flops in four groups from west to
# east, and chain 36 takes the fabric flops. The chains of the slices run
# inside them, from scan_in[0] to scan_in[31].
proc scan_flops {clock_port} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm $clock_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [[$inst findITerm CLK] getNet] eq $clock} {
      lappend flops [list [lindex [inst_centre $inst] 0] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  return [lmap entry $flops {lindex $entry 1}]
}

# A synchronizer's first stage may sit anywhere in a chain but at its end,
# where scan_out would sample it straight from the other domain.
proc stitch_chain {flops chain} {
  set block [ord::get_db_block]
  set order [chain_order $flops [ord::microns_to_dbu 2.7]]
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match *stage1* [[lindex $order $last] getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $net
  remove_dangling_drivers $tied
  return [llength $order]
}

set core_flops [scan_flops core_clk]
set groups 4
for {set group 0} {$group < $groups} {incr group} {
  set first [expr {$group * [llength $core_flops] / $groups}]
  set last  [expr {($group + 1) * [llength $core_flops] / $groups - 1}]
  set length [stitch_chain [lrange $core_flops $first $last] [expr {32 + $group}]]
  puts "scan chain [expr {32 + $group}]: $length core flops"
}
puts "scan chain 36: [stitch_chain [scan_flops fab_clk] 36] fabric flops"

# ============================================================================
# Port buffers and electrical repair
# ============================================================================

# Every switching port gets its own buffer, which lands in the band or the
# strip end beside its pin.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design

# ============================================================================
# Timing repair and legal placement
# ============================================================================

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_design_area > $reports/5_place_area.txt
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $reports/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/5_place_hold.txt
check_setup -verbose -unconstrained_endpoints > $reports/5_place_check_setup.txt
if {[file size $reports/5_place_check_setup.txt] > 0} {
  error "timing setup faults such as unconstrained endpoints, see 5_place_check_setup.txt"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/5_place_electrical.txt

# Threshold voltage share
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Routability
if {![check_routability -report_file $reports/5_place_congestion.rpt]} {
  puts "placed design does not route clean, see 5_place_congestion.rpt"
}

write_db      $::env(TOP_DIR)/5_place.odb
write_def     $::env(TOP_DIR)/5_place.def
write_verilog $::env(TOP_DIR)/5_place.v
