# ============================================================================
# flat_timing.tcl  block timed flat across the top and eight slices
# ============================================================================

# One sta session for each corner (SS or FF) and mode, all given in the
# environment by checks.mk.
set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set out_dir     $::env(FLAT_OUT)
set slice_count 8

proc require {path} {
    if {![file readable $path]} {
        puts "flat: FAIL $path is missing"
        exit 1
    }
    return $path
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
    read_liberty [require $lib]
}
read_verilog [require $::env(FLAT_SLICE_NETLIST)]
read_verilog [require $::env(FLAT_TOP_NETLIST)]
link_design longan_rru

set slice_spef [require [file join $::env(FLAT_SLICE_PARASITICS) $corner.spef]]
set top_spef   [require [file join $::env(FLAT_TOP_PARASITICS) $corner.spef]]
for {set index 0} {$index < $slice_count} {incr index} {
    read_spef -path u_slice$index $slice_spef
}
read_spef $top_spef

# The constraints read the mode from SIGNOFF_MODE, and propagate the clocks
# once the tree is built.
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc [require $::env(FLAT_SDC)]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

file mkdir $out_dir
set name [string tolower "${mode}_$corner"]
set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/${name}_hold.rpt

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Arrival and slew at the clock pin of every standard-cell register, by
# level: the top's own registers and each slice's.
set arrivals [dict create]
foreach clock {core_clk fab_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
            continue
        }
        set level top
        regexp {^(u_slice[0-9]+)/} [get_full_name $pin] -> level
        dict lappend arrivals "$clock $level" \
            [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
}

set channel [open $out_dir/${name}_clocks.tsv w]
puts $channel "clock\tlevel\tregisters\tarrival_min_ps\tarrival_mean_ps\tarrival_max_ps\tslew_max_ps"
dict for {key values} $arrivals {
    lassign $key clock level
    set times  [lmap value $values {lindex $value 0}]
    set slews  [lmap value $values {lindex $value 1}]
    set sorted [lsort -real $times]
    set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock $level [llength $times] \
        [lindex $sorted 0] $mean [lindex $sorted end] [tcl::mathfunc::max {*}$slews]]
}
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set channel [open $out_dir/${name}_slack.tsv w]
puts $channel "mode\tcorner\tsetup_ps\thold_ps\ttns_ps"
puts $channel [format "%s\t%s\t%.1f\t%.1f\t%.1f" $mode $corner $setup $hold $tns]
close $channel

set verdict [expr {$setup >= 0 && $hold >= 0 ? "ok" : "FAIL"}]
puts [format "flat: %-4s %-5s %-2s  setup %8.1f ps  hold %8.1f ps  tns %10.1f ps" \
    $verdict $mode $corner $setup $hold $tns]
exit [expr {$verdict eq "ok" ? 0 : 1}]
