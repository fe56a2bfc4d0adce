# ============================================================================
# eco.tcl  register port change wired through spare cells
# ============================================================================

set top_corners {ss ff}
source flow/longan_rru/libraries.tcl
source flow/common/spares.tcl
source flow/rru_slice_eco/eco.tcl
set eco_corners {ss ff}

read_db $::env(METAL_START_DB)
set ::clock_tree_built 1
source flow/longan_rru/constraints.tcl
source $::env(METAL_PLAN)

set block   [ord::get_db_block]
set work    $::env(METAL_WORK)
set results $::env(METAL_OUT)
set reports [file join $work reports]
file mkdir $results $reports

# ============================================================================
# Timing of the start
# ============================================================================

extract_corners [file join $work 9_start.spef]
report_eco_timing metal_start $reports

# ============================================================================
# Nets at the edge of the change
# ============================================================================

# An input port is read after its port buffer, never on the port's own
# net, and a register from its own output pin.
proc boundary_net {kind name pin} {
    set block [ord::get_db_block]
    switch -- $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "metal eco: no port $name"
            }
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    return [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            error "metal eco: port $name has no port buffer"
        }
        register {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "metal eco: no register $name"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "metal eco: $name/$pin drives no net"
            }
            return $net
        }
        default {
            error "metal eco: a $kind at the edge of the change needs a tie, which the plan does not expect"
        }
    }
}

set nets [dict create]
foreach entry $eco_boundary {
    lassign $entry local kind name pin
    dict set nets $local [boundary_net $kind $name $pin]
}

# ============================================================================
# Spare cells
# ============================================================================

# The east-end groups on fab_clk, by master
set fabric_groups {20 21 22 23}
set free [dict create]
foreach group $fabric_groups {
    foreach {cell master} [spare_cells] {
        if {$cell eq "tie"} {
            continue
        }
        set inst [$block findInst "${spare_prefix}_${group}_$cell"]
        if {$inst eq "NULL"} {
            error "metal eco: no spare ${spare_prefix}_${group}_$cell"
        }
        dict lappend free $master $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {master x y} {
    global free
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "metal eco: no free spare $master in the east-end groups"
    }
    set best ""
    set best_distance ""
    foreach inst [dict get $free $master] {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return $best
}

# The port buffer of ahb_hresp is the spare buffer nearest its pin.
set hresp_pin [[$block findBTerm ahb_hresp] getBBox]
set hresp_x [expr {([$hresp_pin xMin] + [$hresp_pin xMax]) / 2}]
set hresp_y [expr {([$hresp_pin yMin] + [$hresp_pin yMax]) / 2}]
set hresp_buffer [take_spare BUFx2_ASAP7_75t_R $hresp_x $hresp_y]

# The two registers take scan flops next to that buffer.
set mapped [dict create]
set locations [dict create]
lassign [centre $hresp_buffer] buffer_x buffer_y
foreach entry $eco_registers {
    lassign $entry name master d_net q_net
    if {$master ne "DFFHQNx1_ASAP7_75t_R"} {
        error "metal eco: register $name is a $master, and the spare flops are SDFHx1 with QN"
    }
    set spare [take_spare SDFHx1_ASAP7_75t_R $buffer_x $buffer_y]
    dict set mapped $name $spare
    dict set nets $q_net [[$spare findITerm QN] getNet]
    dict set locations $q_net [centre $spare]
}
foreach entry $eco_boundary {
    lassign $entry local kind name pin
    set driver ""
    foreach iterm [[dict get $nets $local] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        dict set locations $local [centre $driver]
    }
}

# Gates in order from the edge of the change, each on the free spare of its
# master nearest the drivers of its inputs
set pending $eco_gates
set order {}
while {[llength $pending] > 0} {
    set waiting {}
    foreach gate $pending {
        lassign $gate name master pins
        set ready 1
        set xs {}
        set ys {}
        foreach {pin net} $pins {
            if {$pin eq "Y"} {
                continue
            }
            if {![dict exists $locations $net]} {
                set ready 0
                break
            }
            lassign [dict get $locations $net] x y
            lappend xs $x
            lappend ys $y
        }
        if {!$ready} {
            lappend waiting $gate
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set spare [take_spare $master $x $y]
        dict set mapped $name $spare
        dict set locations [dict get $pins Y] [centre $spare]
        lappend order $gate
    }
    if {[llength $waiting] == [llength $pending]} {
        error "metal eco: gates with inputs from nowhere: [lmap gate $waiting {lindex $gate 0}]"
    }
    set pending $waiting
}

# ============================================================================
# Connections
# ============================================================================

global_route -start_incremental

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc net_of {local} {
    global nets block
    if {![dict exists $nets $local]} {
        dict set nets $local [odb::dbNet_create $block "metal_$local"]
    }
    return [dict get $nets $local]
}

# The spare's pin leaves its tie or chain net for the planned one. A tie
# net keeps its dont_touch mark once the pin has left it.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    touch $net
}

foreach gate $order {
    lassign $gate name master pins
    set spare [dict get $mapped $name]
    $spare setDoNotTouch 0
    foreach {pin local} $pins {
        rewire $spare $pin [net_of $local]
    }
}

foreach entry $eco_registers {
    lassign $entry name master d_net q_net
    set spare [dict get $mapped $name]
    rewire $spare D [net_of $d_net]
    touch [[$spare findITerm QN] getNet]
}

# ahb_hresp leaves its constant driver for the spare buffer, and
# ahb_hreadyout's port buffer takes the new logic.
foreach entry $eco_outputs {
    lassign $entry port local
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$port eq "ahb_hresp"} {
        puts "metal eco: $port was driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
        touch $port_net
        $driver disconnect
        $hresp_buffer setDoNotTouch 0
        rewire $hresp_buffer A [net_of $local]
        rewire $hresp_buffer Y $port_net
        dict set mapped port_buffer_$port $hresp_buffer
    } else {
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "metal eco: $port has no port buffer"
        }
        $buffer setDoNotTouch 0
        rewire $buffer A [net_of $local]
        $buffer setDoNotTouch 1
    }
}

set touched_nets [dict values $touched]
destroy_wires $touched_nets
global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
detailed_route -output_drc $reports/metal_drc.rpt -verbose 1

# ============================================================================
# Record
# ============================================================================

set record [open [file join $work metal_record.txt] w]
dict for {name spare} $mapped {
    lassign [$spare getLocation] x y
    puts $record [format "cell %-40s %-26s %-22s %9.3f %9.3f" [$spare getName] [[$spare getMaster] getName] \
        $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach net $touched_nets {
    puts $record "net [$net getName]"
}
close $record
puts [format "metal eco: %d spare cells used, %d nets rewired" [dict size $mapped] [llength $touched_nets]]

# ============================================================================
# Checks and results
# ============================================================================

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
puts "wiring faults: [run_hook check_wiring]"
detailed_route -check_only -output_drc $reports/9_metal_drc.rpt

write_db      [file join $results 9_metal.odb]
write_def     [file join $results 9_metal.def]
write_verilog [file join $results 9_metal.v]

extract_corners [file join $work 9_metal.spef]
report_eco_timing metal $reports
foreach corner $eco_corners {
    report_checks -path_delay min_max -corner $corner -through [get_nets metal_*] \
        -group_path_count 5 > $reports/metal_paths_$corner.txt
}
