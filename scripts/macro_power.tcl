# ============================================================================
# macro_power.tcl  SRAM macro power from simulated pin activity
# ============================================================================

# Runs in sta on the slice netlist at the typical corner. POWER_ACTIVITY is
# the file that macro_activity.py wrote, POWER_SPEF the slice's typical
# parasitics if there are any, and POWER_OUT gets one row per macro in the
# columns of the sign-off power table.
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design rru_slice
if {[info exists ::env(POWER_SPEF)] && [file readable $::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
    puts "power: parasitics from $::env(POWER_SPEF)"
} else {
    puts "power: no parasitics, pin loads only"
}
create_clock -name core_clk -period 1000 [get_ports core_clk]
source $::env(POWER_ACTIVITY)

# ----------------------------------------------------------------------------
# Power of each macro in its window
# ----------------------------------------------------------------------------

# The macros of one slice take their activities together, so that the
# activity is propagated once for each slice. A slice whose macros saw no
# clock edge is left out.
set by_slice [dict create]
foreach entry $macro_activity {
    dict lappend by_slice [lindex $entry 0] $entry
}

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\twindow_start_ns"
dict for {slice_name entries} $by_slice {
    if {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]] == 0} {
        puts "power: $slice_name idle"
        continue
    }
    foreach entry $entries {
        lassign $entry slice_name instance start edges pins
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1} {
            puts "power: FAIL no macro $instance in the netlist"
            exit 1
        }
        set activity [dict create]
        foreach pin $pins {
            dict set activity [lindex $pin 0] [lrange $pin 1 2]
        }
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin lib_pin_name]
            if {![dict exists $activity $name]} {
                puts "power: FAIL $instance/$name has no activity in the waveform"
                exit 1
            }
            lassign [dict get $activity $name] transitions duty
            set_power_activity -pins $pin -activity $transitions -duty $duty -clock [get_clocks core_clk]
        }
    }
    foreach entry $entries {
        lassign $entry slice_name instance start
        set cell  [get_cells $instance]
        set power [sta::instance_power $cell [sta::cmd_scene]]
        puts $table [join [list $slice_name/$instance [get_property $cell ref_name] {*}$power [expr {$start / 1000}]] \t]
        puts [format "power: %-24s %6.3f mW" $slice_name/$instance [expr {[lindex $power 3] * 1e3}]]
    }
}
close $table
