# ============================================================================
# synth.tcl  gatesyn synthesis of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set options [dict create params "" sdc_dir "" dont_use "" keep "" blackbox "" threads 8 \
                 clock_gate "" gate_bits ""]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: argument '$word' is not key=value"
    }
    dict set options $key $value
}
foreach key {top files sdc libs out reports} {
    if {![dict exists $options $key]} {
        error "synth.tcl: missing argument $key"
    }
}
set top     [dict get $options top]
set out     [dict get $options out]
set reports [dict get $options reports]
file mkdir [file dirname $out] $reports

set_thread_count [dict get $options threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the time unit, so the standard cells (ps) must come
# ahead of the macros (ns).
foreach lib [dict get $options libs] {
    read_liberty $lib
}
set barred [dict get $options dont_use]
if {[llength $barred] > 0} {
    set_dont_use -quiet $barred
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources  {}
set includes {}
set defines  {}
set list_file [dict get $options files]
set channel [open $list_file r]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    foreach word $line {
        if {[regexp {^\+incdir\+(.+?)\+?$} $word -> folder]} {
            lappend includes $folder
        } elseif {[regexp {^-I(.+)$} $word -> folder]} {
            lappend includes $folder
        } elseif {[regexp {^(?:-D|\+define\+)(.+)$} $word -> define]} {
            lappend defines $define
        } else {
            lappend sources $word
        }
    }
}
close $channel

set read_options [list -top $top -ignore_assertions]
foreach folder $includes {
    lappend read_options -include $folder
}
foreach define $defines {
    lappend read_options -define $define
}
foreach param [split [dict get $options params] ","] {
    if {$param ne ""} {
        lappend read_options -parameter $param
    }
}
foreach module [dict get $options blackbox] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers pair one to one with the RTL, and hold the value that it names,
# so that the sign-off's register checks and the equivalence check can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules keep their own ports: the ECO swaps such a module in place.
set kept [dict get $options keep]
if {[llength $kept] > 0} {
    set_keep_hierarchy -ports $kept
}

set sdc_options {}
if {[dict get $options sdc_dir] ne ""} {
    lappend sdc_options -read_dir [dict get $options sdc_dir]
}
read_sdc {*}$sdc_options [dict get $options sdc]

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# Enables become integrated clock gates in place of the hold multiplexers.
# gate_bits is least:most, the register bits that share a gate.
set gate_cell [dict get $options clock_gate]
if {$gate_cell ne ""} {
    set gating_options [list -cells $gate_cell]
    if {[dict get $options gate_bits] ne ""} {
        lassign [split [dict get $options gate_bits] ":"] least most
        lappend gating_options -min_bits $least -max_bits $most
    }
    set_clock_gating {*}$gating_options
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high
report_results
report_results  > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_netlist $out

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------

# Cells are counted by the library suffix of their name: _R, _L and _SL.
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set channel [open $reports/synth_vt.txt w]
foreach flavour {R L SL other} {
    set count [dict get $counts $flavour]
    set line [format "%-6s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    puts $line
    puts $channel $line
}
puts $channel [format "%-6s %7d" total $total]
close $channel
