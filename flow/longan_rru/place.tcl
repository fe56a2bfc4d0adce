# ============================================================================
# place.tcl  strip placement, port buffers and placed timing
# ============================================================================

source flow/longan_rru/libraries.tcl
source flow/common/scan.tcl
read_db $::env(TOP_DIR)/4_spares.odb
source flow/longan_rru/constraints.tcl

set reports $::env(TOP_DIR)/reports
file mkdir $reports

# ============================================================================
# Strip floorplan
# ============================================================================

# The strip's registers are set down in arrays before global placement, held
# there while the placer spreads the logic around them, and then freed for
# legalization and repair. A fence would keep out the unnamed logic that
# feeds them, and with nothing to hold them the placer draws the column
# banks toward the flit register, which feeds all four.
set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set die [$block getDieArea]

set strip_low  [$die yMin]
set strip_high [$die yMax]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_low [expr {max($strip_low, [$box yMax])}]
  } else {
    set strip_high [expr {min($strip_high, [$box yMin])}]
    regexp {u_slice(\d)$} [$inst getName] -> column
    dict set columns $column [list [$box xMin] [$box xMax]]
  }
}
set strip_rows [expr {($strip_high - $strip_low) / $row_height}]

proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc hold_at {inst x y} {
  global site_width
  $inst setLocation [expr {$x / $site_width * $site_width}] $y
  $inst setPlacementStatus FIRM
}

# Registers in columns of `per_column` flops, one flop row in every two
# strip rows so that their logic fits between, from x_min eastward
proc set_array {insts x_min first_row per_column} {
  global strip_low row_height
  set pitch [expr {2 * [[[lindex $insts 0] getMaster] getWidth]}]
  set index 0
  foreach inst $insts {
    set x [expr {$x_min + ($index / $per_column) * $pitch}]
    set y [expr {$strip_low + ($first_row + 2 * ($index % $per_column)) * $row_height}]
    hold_at $inst $x $y
    incr index
  }
  return [expr {$x_min + (($index + $per_column - 1) / $per_column) * $pitch}]
}

# Mean x of the slice pins nearest a register's data pins, through at most
# two cells, since a QN output reaches the slice through an inverter
proc slice_pin_x {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend nets $net
    }
  }
  for {set depth 0} {$depth < 3} {incr depth} {
    set sum 0
    set count 0
    set next {}
    foreach net $nets {
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} {
          set box [$other getBBox]
          incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr count
        } elseif {$cell ne $inst && [$cell findITerm CLK] eq "NULL"} {
          foreach pin [$cell getITerms] {
            if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getNet] getSigType] eq "SIGNAL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    if {$count} {
      return [expr {$sum / $count}]
    }
    set nets $next
  }
  return -1
}

# y of the block port that reaches a register's D pin through at most two
# cells, or -1
proc port_y {inst} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return -1
}

# ----------------------------------------------------------------------------
# West end: flit datapath
# ----------------------------------------------------------------------------

# Each bit of the flit path is one slice of six registers in a row, west to
# east: flit register (T1), the four buffer entries and the issue register
# (T3). Bits take the order of their link pins along the west edge, so the
# sector bus leaves the datapath already sorted by height. Register names
# keep the netlist's escaped brackets.
set bit_slices {}
foreach t1 [insts_matching {u_flit_ingress.t1_bus*}] {
  regexp {t1_bus\\\[(\d+)\\\]} [$t1 getName] -> bit
  set slice [list $t1]
  for {set entry 0} {$entry < 4} {incr entry} {
    lappend slice [$block findInst "u_flit_ingress.buffer_bus\\\[$entry\\\]\\\[$bit\\\]\$_DFFE_PP_"]
  }
  lappend slice [$block findInst "u_slot_decode.sector_bus\\\[$bit\\\]\$_DFF_P_"]
  lappend bit_slices [list [port_y $t1] $bit $slice]
}
set bit_slices [lsort -integer -index 1 $bit_slices]
set bit_slices [lsort -integer -index 0 $bit_slices]

set margin_rows    4
set datapath_rows  [expr {$strip_rows - 2 * $margin_rows}]
set slices_per_row [expr {([llength $bit_slices] + $datapath_rows - 1) / $datapath_rows}]
set flop_pitch     [expr {2 * [[[lindex $bit_slices 0 2 0] getMaster] getWidth]}]
set slice_span     [expr {6 * $flop_pitch}]
set west_x         [$die xMin]
set index 0
foreach entry $bit_slices {
  set row [expr {$margin_rows + $index / $slices_per_row}]
  set x [expr {$west_x + ($index % $slices_per_row) * $slice_span}]
  foreach inst [lindex $entry 2] {
    if {$inst ne "NULL"} {
      hold_at $inst $x [expr {$strip_low + $row * $row_height}]
    }
    incr x $flop_pitch
  }
  incr index
}
set west_x [expr {$west_x + $slices_per_row * $slice_span}]

# Flit control, slot decode and tag allocation just east of the datapath
set west_control {}
foreach inst [insts_matching {u_flit_ingress.* u_slot_decode.* u_tag_alloc.* u_core_reset_sync.*}] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend west_control [list [$inst getName] $inst]
  }
}
set west_control [lmap entry [lsort -dictionary -index 0 $west_control] {lindex $entry 1}]
set west_x [set_array $west_control $west_x $margin_rows [expr {$datapath_rows / 2}]]
puts [format "west end: %d bit slices, %d per row, %d control registers, to x %.2f um" \
  [llength $bit_slices] $slices_per_row [llength $west_control] [ord::dbu_to_microns $west_x]]

# ----------------------------------------------------------------------------
# East end: register port, counters and fabric reset
# ----------------------------------------------------------------------------

set east_registers [insts_matching {u_ahb_regs.* u_error_counters.* u_fab_reset_sync.*}]
set east_per_column [expr {$datapath_rows / 2}]
set east_columns [expr {([llength $east_registers] + $east_per_column - 1) / $east_per_column}]
set east_x [expr {[$die xMax] - $east_columns * $flop_pitch}]
set_array $east_registers $east_x $margin_rows $east_per_column
puts [format "east end: %d registers from x %.2f um" [llength $east_registers] [ord::dbu_to_microns $east_x]]

# ----------------------------------------------------------------------------
# Column register banks
# ----------------------------------------------------------------------------

# A column's sector bus copy, allocation forward, reset and return registers
# stand under its slices' ingress pins, each bank in x order of the pins that
# its registers serve, in the middle of the strip.
set bank_per_column 24
set bank_first_row  [expr {($strip_rows - 2 * $bank_per_column) / 2}]
dict for {column span} $columns {
  set registers {}
  foreach inst [insts_matching [list "u_column$column.*"]] {
    lappend registers [list [slice_pin_x $inst] $inst]
  }
  set registers [lmap entry [lsort -integer -index 0 $registers] {lindex $entry 1}]
  set centre 0
  foreach inst $registers {
    incr centre [slice_pin_x $inst]
  }
  set centre [expr {$centre / [llength $registers]}]
  set width [expr {(([llength $registers] + $bank_per_column - 1) / $bank_per_column) * $flop_pitch}]
  set x_min [expr {max($west_x, min($centre - $width / 2, $east_x - $width))}]
  set x_max [set_array $registers $x_min $bank_first_row $bank_per_column]
  puts [format "column %d bank: %d registers, %.2f to %.2f um, slice %.2f to %.2f um" $column \
    [llength $registers] [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $x_max] \
    [ord::dbu_to_microns [lindex $span 0]] [ord::dbu_to_microns [lindex $span 1]]]
}

# ============================================================================
# Clock gates
# ============================================================================

# With the registers in their arrays, the flops of each wide enable are shared
# out among its gates by place, so that the placer can set every gate beside
# its own flops.
source flow/common/clock_gates.tcl
puts "clock gates: [regroup_gated_flops] flops moved to a nearer gate"

# ============================================================================
# Global placement
# ============================================================================

# The strip holds little logic for its area, so a high target density keeps
# each unit close to its pins instead of spreading it along the strip.
global_placement -timing_driven -routability_driven -density 0.70

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
puts "clock gates: [place_gates_at_flops] set at the centre of their flops"

# ============================================================================
# Scan chains
# ============================================================================

# Chains 32 to 35 take the strip's core flops in four groups from west to
# east, and chain 36 takes the fabric flops. The chains of the slices run
# inside them, from scan_in[0] to scan_in[31].
proc scan_flops {clock_port} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm $clock_port] getNet]

  # Flops behind a clock gate belong to the gate's clock.
  set clock_nets [list $clock]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock} {
      lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [[$inst findITerm CLK] getNet] in $clock_nets} {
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

# Port buffers stay, so that no later repair leaves a port on logic.
set_dont_touch [get_cells {input* output*}]

# scan_en is held by case analysis, so repair passes over its net. The case
# is lifted while the electrical limits are repaired, so that the net gets
# its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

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
if {![run_hook check_routability $reports/5_place_congestion.rpt]} {
  puts "placed design does not route clean, see 5_place_congestion.rpt"
}

write_db      $::env(TOP_DIR)/5_place.odb
write_def     $::env(TOP_DIR)/5_place.def
write_verilog $::env(TOP_DIR)/5_place.v
