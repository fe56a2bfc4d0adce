# ============================================================================
# pins.tcl  slice pins on the strip and return edges
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

read_platform ss
read_db [stage_path 2_4_pdn odb]
read_sdc $::env(SDC_FILE)

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# The ingress edge is the south edge of the master, the return edge the north.
set return_names [port_names $return_ports]
set strip_names  [port_names $strip_ports]
set all_names    {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend all_names [$bterm getName]
    }
}
set placed [concat $return_names $strip_names]
foreach name $all_names {
    if {[lsearch -exact $placed $name] < 0} {
        error "pins.tcl: port $name belongs to no edge"
    }
}

# Pins of release 1.2
# A placement from the netlist would move the pins with every change of the
# logic, and the block's views, return pins and ECOs rest on them. The plan
# is written by scripts/pin_plan.py from the release 1.2 layout.
source flow/rru_slice/pin_plan.tcl

# Pins added since release 1.2, on free tracks beside in_valid
place_pin -pin_name {in_stale[0]} -layer M5 -location {83.3760 0.0420} -pin_size {0.0240 0.0840}
place_pin -pin_name {in_stale[1]} -layer M5 -location {83.2800 0.0420} -pin_size {0.0240 0.0840}
foreach name $all_names {
    if {[[[ord::get_db_block] findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} {
        error "pins.tcl: the pin plan leaves $name unplaced"
    }
}

save_stage 2_5_pins
