# ============================================================================
# picture.tcl  image of the placed block
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_lef $::env(SLICE_VIEW_DIR)/rru_slice.lef
read_def $::env(TOP_DIR)/5_place.def

# Cells and slice outlines only
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
                 Nets/Signal Nets/Clock Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options [file normalize $::env(TOP_DIR)/longan_rru_placed.png]
