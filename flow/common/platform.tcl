# ============================================================================
# platform.tcl  ASAP7 views and stage database handling
# ============================================================================

source [file join [file dirname [info script]] hooks.tcl]
source [file join [file dirname [info script]] hold.tcl]

proc read_platform {corner} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set libs $::env(LIBS_[string toupper $corner])
    foreach lib $libs {
        read_liberty $lib
    }
}

# Several corners in one session, for hold repair and reports. Timing views
# are never written from such a session.
proc read_platform_corners {corners} {
    define_corners {*}$corners
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
}

proc stage_path {stage extension} {
    return [file join $::env(BUILD_DIR) $stage.$extension]
}

proc load_stage {stage} {
    read_platform ss
    read_db [stage_path $stage odb]
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# A stage after the clock tree times propagated clocks, and the port budgets
# follow the tree from the mean arrival at the registers.
proc load_clocked_stage {stage corners {clock_layer M5}} {
    read_platform_corners $corners
    read_db [stage_path $stage odb]
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $clock_layer
}

proc save_stage {stage} {
    write_db  [stage_path $stage odb]
    write_def [stage_path $stage def]
}
