# ============================================================================
# picture.tcl  image of the routed slice
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The ECO's picture takes its own DEF.
set def [file join $::env(BUILD_DIR) 6_final.def]
if {[info exists ::env(PICTURE_DEF)]} {
    set def $::env(PICTURE_DEF)
}
set image [file join $::env(BUILD_DIR) rru_slice_routed.png]
if {[info exists ::env(PICTURE_OUT)]} {
    set image $::env(PICTURE_OUT)
}
read_def $def

# The supply straps would hide the signal routing, so they stay out.
set options {}
foreach control {Layers/M1 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.3 {*}$options [file normalize $image]
