# ============================================================================
# common.tcl  libraries and layout of a hand-off session
# ============================================================================

# Physical views, the timing views of the given corners and the layout. The
# layout holds the abstracts it was built with, so the top needs no slice LEF,
# and it takes the slice's timing views from the slice's hand-off.
proc read_level {corners} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs $::env(LIBS_[string toupper $corner])
        if {[info exists ::env(HANDOFF_SLICE_VIEWS)]} {
            lappend libs [file join $::env(HANDOFF_SLICE_VIEWS) rru_slice_$corner.lib]
        }
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }

    read_db $::env(HANDOFF_DB)
    if {[info exists ::env(HANDOFF_SLICE_VIEWS)]} {
        check_slice_outline [file join $::env(HANDOFF_SLICE_VIEWS) rru_slice.lef]
    }
}

# A top laid out on a slice of another outline would be timed with views
# that do not belong to it, so the session stops.
proc check_slice_outline {slice_lef} {
    set handle [open $slice_lef]
    set text [read $handle]
    close $handle
    if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
        error "handoff: no SIZE in $slice_lef"
    }
    set master [[ord::get_db] findMaster rru_slice]
    set placed_width  [ord::dbu_to_microns [$master getWidth]]
    set placed_height [ord::dbu_to_microns [$master getHeight]]
    if {abs($placed_width - $width) > 0.001 || abs($placed_height - $height) > 0.001} {
        error [format "handoff: the top holds a slice of %.3f x %.3f um, the slice hand-off is %.3f x %.3f um" \
            $placed_width $placed_height $width $height]
    }
    puts [format "handoff: slice outline %.3f x %.3f um matches the top" $width $height]
}

# Constraints of one mode, behind the clock tree
proc read_mode_sdc {mode without_drivers} {
    set ::clock_tree_built 1
    set ::sdc_without_drivers $without_drivers
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(HANDOFF_SDC)
}
