# ============================================================================
# libraries.tcl  block libraries, slice views and wire values
# ============================================================================

source flow/common/hooks.tcl
source flow/common/hold.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_lef $::env(TOP_SLICE_LEF)

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

# Placement times SS alone. From the clock tree on, a stage sets top_corners
# to {ss ff} before it sources this file, so that hold is repaired at FF.
if {![info exists ::top_corners]} {
  set ::top_corners ss
}

if {[llength $::top_corners] > 1} {
  define_corners {*}$::top_corners
  foreach corner $::top_corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(SLICE_VIEW_DIR)/rru_slice_$corner.lib
  }
} else {
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
  read_liberty $::env(SLICE_VIEW_DIR)/rru_slice_ss.lib
}
