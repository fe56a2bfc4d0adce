# ============================================================================
# platform.tcl  ASAP7 views and stage database handling
# ============================================================================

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

proc stage_path {stage extension} {
    return [file join $::env(BUILD_DIR) $stage.$extension]
}

proc load_stage {stage} {
    read_platform ss
    read_db [stage_path $stage odb]
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
    write_db  [stage_path $stage odb]
    write_def [stage_path $stage def]
}
