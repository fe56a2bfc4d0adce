# ============================================================================
# worst_paths.tcl  worst paths of one level with their contributors
# ============================================================================

# One sta session for each level, mode and corner, all given in the
# environment by timing.mk: setup at SS, hold at FF.
set level       $::env(WORST_LEVEL)
set mode        $::env(WORST_MODE)
set corner      $::env(WORST_CORNER)
set out_dir     $::env(WORST_OUT)
set path_count  5
set slice_count 8

proc fail {message} {
    puts "worst: FAIL $message"
    exit 1
}

proc require {path} {
    if {![file readable $path]} {
        fail "$path is missing"
    }
    return $path
}

switch $corner {
    SS      { set delay max; set check setup }
    FF      { set delay min; set check hold }
    default { fail "unknown corner $corner" }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(WORST_LIBS) {
    read_liberty [require $lib]
}
read_verilog [require $::env(WORST_SLICE_NETLIST)]
set slice_spef [require [file join $::env(WORST_SLICE_PARASITICS) $corner.spef]]

# The top is read flat, with every slice instance annotated from the
# slice's own parasitics.
switch $level {
    rru_slice {
        link_design rru_slice
        read_spef $slice_spef
    }
    longan_rru {
        read_verilog [require $::env(WORST_TOP_NETLIST)]
        link_design longan_rru
        for {set index 0} {$index < $slice_count} {incr index} {
            read_spef -path u_slice$index $slice_spef
        }
        read_spef [require [file join $::env(WORST_TOP_PARASITICS) $corner.spef]]
    }
    default { fail "unknown level $level" }
}

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc [require $::env(WORST_SDC)]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Input pins are reported so that each wire has a line of its own.
file mkdir $out_dir
set name ${level}_${mode}_$corner
sta::redirect_string_begin
report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {input_pin} -digits 3
set report [sta::redirect_string_end]

set channel [open $out_dir/$name.rpt w]
puts -nonewline $channel $report
close $channel

# ----------------------------------------------------------------------------
# Contributors
# ----------------------------------------------------------------------------

set number {-?[0-9]+\.[0-9]+}
set pin_row "^ *($number) +($number) +\[\\^v\] +(\\S+) +\\((\\S+)\\)\$"
set edge_row "^ *($number) +($number) +clock \\S+ \\((rise|fall) edge\\)"

# Splits one path of the report into its launch and capture clocks and its
# data path. A clock latency is empty where the path has none, as for a
# maximum delay that ignores clock latency.
proc path_contributors {text} {
    global number pin_row edge_row
    if {![regexp -line {^Startpoint: (\S+)} $text -> startpoint] ||
        ![regexp -line {^Endpoint: (\S+)} $text -> endpoint] ||
        ![regexp -line "^ *($number) +slack \\((MET|VIOLATED)\\)" $text -> slack]} {
        fail "unreadable path in the report"
    }
    set section launch
    set launch_edge   {}
    set capture_edge  {}
    set clock_time    {}
    set launch_clock  {}
    set capture_clock {}
    set data_start    {}
    set data_end      {}
    set cells 0.0
    set wires 0.0
    set largest {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            set section capture
            continue
        }
        if {[string match "*data required time*" $line]} {
            break
        }
        if {[regexp $edge_row $line -> increment time]} {
            set ${section}_edge $time
            set clock_time $time
            continue
        }
        if {$section eq "launch" && [string match "*input external delay*" $line]} {
            regexp "^ *$number +($number)" $line -> data_start
            set launch_clock $clock_time
            continue
        }
        if {![regexp $pin_row $line -> increment time pin cell]} {
            continue
        }
        if {$section eq "capture"} {
            set capture_clock $time
            continue
        }

        # The launch clock ends at the starting register's clock pin. An input
        # without an input delay starts at its own line.
        if {$data_start eq ""} {
            if {$pin eq $startpoint} {
                set launch_clock $clock_time
                set data_start   [expr {$time - $increment}]
            } elseif {[string first $startpoint/ $pin] == 0} {
                set launch_clock $time
                set data_start   $time
                continue
            } else {
                set clock_time $time
                continue
            }
        }
        set data_end $time
        set last_pin $pin
        if {$cell eq "out"} {
            set is_cell 0
        } elseif {$cell eq "in"} {
            set is_cell  1
            set instance $pin
            set cell     driver
        } else {
            set found [get_pins -quiet $pin]
            if {[llength $found] != 1} {
                fail "pin $pin of the report not found"
            }
            set is_cell  [expr {[get_property $found direction] eq "output"}]
            set instance [get_full_name [get_cells -of_objects $found]]
        }
        if {$is_cell} {
            set cells [expr {$cells + $increment}]
            if {![llength $largest] || $increment > [lindex $largest 0]} {
                set largest [list $increment $instance $cell]
            }
        } else {
            set wires [expr {$wires + $increment}]
        }
    }
    if {$data_start eq "" || $data_end eq "" || ![llength $largest]} {
        fail "no data path found from $startpoint to $endpoint"
    }
    set endpoint $last_pin

    # The report rounds each line, so cells and wires must add up to the data
    # path's delay within that rounding.
    if {abs($cells + $wires - ($data_end - $data_start)) > 0.05} {
        fail "cell and wire delays do not add up from $startpoint to $endpoint"
    }
    set skew {}
    if {$launch_edge ne "" && $capture_edge ne "" && $launch_clock ne "" && $capture_clock ne ""} {
        set skew [expr {($capture_clock - $capture_edge) - ($launch_clock - $launch_edge)}]
    }
    return [list $startpoint $endpoint $slack $skew $cells $wires {*}$largest]
}

set rows {}
set blocks [regsub -all -line {^Startpoint:} $report "\x01Startpoint:"]
foreach block [lrange [split $blocks \x01] 1 end] {
    if {[llength $rows] == $path_count} {
        break
    }
    lappend rows [path_contributors $block]
}
if {[llength $rows] < $path_count} {
    fail "[llength $rows] of $path_count paths found"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set channel [open $out_dir/$name.tsv w]
puts $channel "startpoint\tendpoint\tslack_ps\tskew_ps\tcells_ps\twires_ps\tlargest_ps\tlargest_instance\tlargest_cell"
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel

# RST simple table, with names as literals
set header {Startpoint Endpoint Slack Skew Cells Wires {Largest cell} Delay}
set lines [list $header]
foreach row $rows {
    lassign $row startpoint endpoint slack skew cells wires largest instance cell
    lappend lines [list "``$startpoint``" "``$endpoint``" [format %.1f $slack] \
        [expr {$skew eq "" ? "none" : [format %.1f $skew]}] [format %.1f $cells] [format %.1f $wires] \
        "``$instance`` ($cell)" [format %.1f $largest]]
}
set widths [lmap column $header {expr 0}]
foreach line $lines {
    set widths [lmap value $line width $widths {expr {max($width, [string length $value])}}]
}

proc table_line {values widths} {
    set cells [lmap value $values width $widths {format %-*s $width $value}]
    return [string trimright [join $cells "  "]]
}

set rule  [join [lmap width $widths {string repeat = $width}] "  "]
set table [list $rule [table_line $header $widths] $rule]
foreach line [lrange $lines 1 end] {
    lappend table [table_line $line $widths]
}
lappend table $rule

set channel [open $out_dir/$name.rst w]
set count_word [lindex {no one two three four five six seven eight nine ten} $path_count]
puts $channel "The table below lists the $count_word worst $check paths of $level in mode $mode at\
    $corner, in ps. Skew is the capture clock's latency less the launch clock's, and a\
    path without clock latency has none.\n"
puts $channel [join $table \n]
puts $channel ""
close $channel

foreach line $table {
    puts "worst: $line"
}
