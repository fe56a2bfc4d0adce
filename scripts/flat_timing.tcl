# ============================================================================
# flat_timing.tcl  block timed flat across the top and eight slices
# ============================================================================

# One sta session for each corner (SS or FF) and mode, all given in the
# environment by checks.mk.
set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set out_dir     $::env(FLAT_OUT)
set slice_count 8

proc fail {message} {
    puts "flat: FAIL $message"
    exit 1
}

proc require {path} {
    if {![file readable $path]} {
        fail "$path is missing"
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

# sta passes no rising edge through a clock gate whose test pin is held at
# 1, so in shift mode every register behind a gate would have no clock. The
# gates' test pins are held at 0 in their place: the clock then passes each
# gate as it does in shift, the scan inputs of the flops stay selected, and
# each gate's enable check is timed at the shift period as well.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "direction == input && name == SE"]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

file mkdir $out_dir
set name [string tolower "${mode}_$corner"]
set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]
foreach {check slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
        fail "no constrained path for $check"
    }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/${name}_hold.rpt

# Hold slack of every endpoint, where the hold gap measurement asks for it
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
    set channel [open $out_dir/${name}_endpoints.tsv w]
    puts $channel "endpoint\thold_ps"
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        puts $channel "[string map {\\ {}} [get_full_name $pin]]\t[get_property $pin slack_min]"
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Arrival and slew at the clock pin of every standard-cell register, by
# level: the top's own registers and each slice's.
set arrivals [dict create]
set means    [dict create]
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
    dict set means $clock $level $mean
}
close $channel

# Spread of the mean arrival over the levels
set levels [list top]
for {set index 0} {$index < $slice_count} {incr index} {
    lappend levels u_slice$index
}
set level_means {}
foreach level $levels {
    if {![dict exists $means core_clk $level]} {
        fail "no core_clk registers found in $level"
    }
    lappend level_means [dict get $means core_clk $level]
}
set lowest  [tcl::mathfunc::min {*}$level_means]
set highest [tcl::mathfunc::max {*}$level_means]
puts [format "flat: clock spread  core_clk mean arrival over the top and %d slices  %.1f to %.1f ps  spread %.1f ps" \
    $slice_count $lowest $highest [expr {$highest - $lowest}]]

# ----------------------------------------------------------------------------
# Slice crossings
# ----------------------------------------------------------------------------

# Every path through a leaf pin on the far side of a slice pin crosses that
# pin, so the worst slack of the paths entering a slice is the worst slack
# at the slice's own loads of its input pins, and that of the paths leaving
# it the worst at the loads outside of its output pins. This holds only
# while no path runs through a slice or from a slice output into a slice
# input, so both searches below must come back empty. They cannot see a
# bare wire between an input and an output of one slice, which fails where
# the loads are collected.
set slice_inputs  [get_pins u_slice*/* -filter "direction == input"]
set slice_outputs [get_pins u_slice*/* -filter "direction == output"]
foreach {kind first second} [list "through a slice" $slice_inputs $slice_outputs \
                                  "from a slice output into a slice input" $slice_outputs $slice_inputs] {
    set ends [find_timing_paths -through $first -through $second -path_delay min_max \
        -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
        fail "a path runs $kind, [get_full_name [get_property $end startpoint]] to\
            [get_full_name [get_property $end endpoint]]"
    }
}

# Leaf data loads on the far side of each slice pin, with the pin they
# cross. The clock's loads are left out, since their slack is that of the
# paths they clock.
set crossings [dict create]
for {set index 0} {$index < $slice_count} {incr index} {
    set slice u_slice$index
    foreach pin [get_pins $slice/*] {
        set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set load   [$pins next]
            set inside [string match $slice/* [get_full_name $load]]
            if {[$load is_hierarchical]} {
                if {$inside && [get_property $load direction] ne [get_property $pin direction]} {
                    fail "[get_full_name $pin] is wired to [get_full_name $load]"
                }
                continue
            }
            if {![$load is_load] || [llength [get_property $load clocks]]} {
                continue
            }
            if {$inside == ($side eq "in")} {
                dict lappend crossings "$slice $side" [list $load [get_full_name $pin]]
            }
        }
        $pins finish
    }
}

# Worst slack over a list of loads as {slack pin}, or an empty list where
# no constrained path reaches them
proc worst_crossing {loads property} {
    set worst {}
    foreach entry $loads {
        lassign $entry load pin
        set slack [get_property $load $property]
        if {![string is double -strict $slack] || abs($slack) >= 1e20} {
            continue
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    return $worst
}

# Table by slice, and the worst of each column
set columns {in slack_max in slack_min out slack_max out slack_min}
set channel [open $out_dir/${name}_slices.tsv w]
puts $channel "slice\tin_setup_ps\tin_hold_ps\tout_setup_ps\tout_hold_ps"
puts [format "flat: %-9s %10s %10s %10s %10s" slice "in setup" "in hold" "out setup" "out hold"]
set worst_pins [dict create]
for {set index 0} {$index < $slice_count} {incr index} {
    set slice u_slice$index
    set row {}
    foreach {side property} $columns {
        set loads {}
        if {[dict exists $crossings "$slice $side"]} {
            set loads [dict get $crossings "$slice $side"]
        }
        set worst [worst_crossing $loads $property]
        if {![llength $worst]} {
            fail "no constrained path crosses the $side pins of $slice ($property)"
        }
        lassign $worst slack pin
        lappend row $slack
        if {![dict exists $worst_pins "$side $property"] ||
            $slack < [lindex [dict get $worst_pins "$side $property"] 0]} {
            dict set worst_pins "$side $property" $worst
        }
    }
    puts $channel [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $slice {*}$row]
    puts [format "flat: %-9s %10.1f %10.1f %10.1f %10.1f" $slice {*}$row]
}
close $channel
foreach {side property} $columns {
    lassign [dict get $worst_pins "$side $property"] slack pin
    set check [expr {$property eq "slack_max" ? "setup" : "hold"}]
    puts [format "flat: worst %-3s %-5s %8.1f ps at %s" $side $check $slack $pin]
}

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
