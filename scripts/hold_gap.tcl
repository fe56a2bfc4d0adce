# ============================================================================
# hold_gap.tcl  endpoint hold slack on estimates and extracted routes
# ============================================================================

# One session a corner. The routed database is timed twice: with placement
# estimates, as the flow repairs hold before routing, and with the sign-off
# parasitics. Both are written for every endpoint.
set corner $::env(GAP_CORNER)
set out    $::env(GAP_OUT)

proc fail {message} {
    puts "hold_gap: FAIL $message"
    exit 1
}

foreach path [concat $::env(GAP_LIBS) [list $::env(GAP_ODB) $::env(GAP_SPEF) $::env(GAP_SDC)]] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}

suppress_message STA 1212
foreach lib $::env(GAP_LIBS) {
    read_liberty $lib
}
read_db $::env(GAP_ODB)

set ::SIGNOFF_MODE     func
set ::SIGNOFF_CORNER   $corner
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Endpoints
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    lappend endpoints [get_pins -of_objects $cell -filter "name == ENA"]
}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        lappend endpoints $pin
    }
}

proc slacks {endpoints} {
    set values {}
    foreach pin $endpoints {
        lappend values [get_property $pin slack_min]
    }
    return $values
}

estimate_parasitics -placement
set estimated [slacks $endpoints]
puts "hold_gap: $corner estimates, worst hold [format %.2f [worst_slack -min]] ps"

read_spef $::env(GAP_SPEF)
set extracted [slacks $endpoints]
puts "hold_gap: $corner extracted, worst hold [format %.2f [worst_slack -min]] ps"

set handle [open $out w]
puts $handle "endpoint\testimated_ps\textracted_ps"
foreach pin $endpoints est $estimated ext $extracted {
    puts $handle "[string map {\\ {}} [get_full_name $pin]]\t$est\t$ext"
}
close $handle
puts "hold_gap: [llength $endpoints] endpoints written to $out"
