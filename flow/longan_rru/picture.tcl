# ============================================================================
# picture.tcl  image of the placed or routed block
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(PICTURE_DEF)

# The placed view shows cells and slice outlines only. The routed view adds
# the top's signal layers, M2 to M7, and leaves out the M8 and M9 mesh that
# would hide them.
set hidden {Layers/M8 Layers/M9 Misc/Instances/Names}
if {$::env(PICTURE_VIEW) eq "placed"} {
  lappend hidden Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Nets/Signal Nets/Clock
} else {
  lappend hidden Layers/M1 Nets/Power Nets/Ground
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options [file normalize $::env(PICTURE_PNG)]
