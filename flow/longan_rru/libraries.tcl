# ============================================================================
# libraries.tcl  block libraries, slice views and wire values
# ============================================================================

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_lef $::env(SLICE_VIEW_DIR)/rru_slice.lef

# ----------------------------------------------------------------------------
# Slow corner timing
# ----------------------------------------------------------------------------

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_liberty $::env(SLICE_VIEW_DIR)/rru_slice_ss.lib
