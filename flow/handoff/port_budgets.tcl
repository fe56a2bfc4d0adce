# ============================================================================
# port_budgets.tcl  port delays of one mode, read without a timer
# ============================================================================

# Run as: tclsh port_budgets.tcl SDC MODE PORTS
#
# PORTS holds a port name and its direction (input or output) on each line.
# The constraints are sourced as they stand, with the SDC commands that they
# use standing in for the timer's. A command that is not listed here stops
# the run, so that no constraint is passed over unread. Each line printed
# holds tab-separated fields.

lassign $argv sdc_file mode port_file

set ports [dict create]
set handle [open $port_file]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
        dict set ports {*}$line
    }
}
close $handle

proc emit {args} {
    puts [join $args \t]
}

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------

# Brackets in a port pattern stand for themselves, and a pattern without a
# bit index also matches every bit of a bus.
proc get_ports {args} {
    set found {}
    foreach pattern [lindex $args end] {
        set literal [string map {[ \\[ ] \\]} $pattern]
        dict for {name direction} $::ports {
            regsub {\[\d+\]$} $name {} base
            if {[string match $literal $name] || [string match $literal $base]} {
                lappend found $name
            }
        }
    }
    return [lsort -unique $found]
}

proc all_inputs {args} {
    return [dict keys [dict filter $::ports value input]]
}

proc all_outputs {args} {
    return [dict keys [dict filter $::ports value output]]
}

# Clocks are kept apart from ports of the same name.
set clocks {}

proc get_clocks {args} {
    set found {}
    foreach pattern [lindex $args end] {
        foreach clock $::clocks {
            if {[string match $pattern $clock]} {
                lappend found clock/$clock
            }
        }
    }
    return $found
}

proc all_clocks {} {
    return [lmap clock $::clocks {string cat clock/ $clock}]
}

proc get_lib_cells {args} {
    return [lindex $args end]
}

proc flatten {objects} {
    set names {}
    foreach item $objects {
        foreach name $item {
            lappend names $name
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Clocks and port delays
# ----------------------------------------------------------------------------

proc create_clock {args} {
    set name ""
    set period ""
    set sources {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -name   { set name [lindex $args [incr index]] }
            -period { set period [lindex $args [incr index]] }
            -waveform - -comment { incr index }
            -add {}
            default { set sources [flatten [lindex $args $index]] }
        }
    }
    if {$name eq ""} {
        set name [lindex $sources 0]
    }
    lappend ::clocks $name
    emit clock $name $period
    foreach port $sources {
        emit clock_port $port $name
    }
}

proc record_delay {direction arguments} {
    set clock ""
    set kinds {min max}
    set value ""
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock          { set clock [lindex $arguments [incr index]] }
            -reference_pin  { incr index }
            -max            { set kinds max }
            -min            { set kinds min }
            -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {}
            default {
                if {$value eq ""} {
                    set value $word
                } else {
                    set objects [flatten $word]
                }
            }
        }
    }
    regsub {^clock/} $clock {} clock
    foreach port $objects {
        foreach kind $kinds {
            emit $direction $port $clock $kind $value
        }
    }
}

proc set_input_delay {args} {
    record_delay input $args
}

proc set_output_delay {args} {
    record_delay output $args
}

# A bound from a port, as on a reset, stands in for a budget.
proc set_max_delay {args} {
    set value ""
    set from {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -from { set from [flatten [lindex $args [incr index]]] }
            -to - -through - -rise_from - -fall_from - -rise_to - -fall_to { incr index }
            -ignore_clock_latency - -rise - -fall - -reset_path {}
            default { set value $word }
        }
    }
    foreach port $from {
        if {[dict exists $::ports $port]} {
            emit max_delay $port $value
        }
    }
}

# ----------------------------------------------------------------------------
# Commands that set no port budget
# ----------------------------------------------------------------------------

foreach command {current_design set_units set_clock_uncertainty set_propagated_clock set_clock_latency
                 set_clock_transition set_timing_derate set_case_analysis set_driving_cell
                 set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
                 set_false_path set_clock_groups set_min_delay set_multicycle_path set_disable_timing} {
    proc $command {args} {}
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE $mode
source $sdc_file
