# ============================================================================
# taps.tcl  well taps and row cuts around the macros
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

read_platform ss
read_db [stage_path 2_2_macros odb]

# The macro halo cuts the rows, so no cell sits between a macro and its
# neighbours' pins. Every row piece keeps its taps, as the macros stand flush
# with the edges or with each other.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_3_taps
