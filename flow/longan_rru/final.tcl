# ============================================================================
# final.tcl  block checks, final database and extracted timing
# ============================================================================

set top_corners {ss ff}
source flow/longan_rru/libraries.tcl
read_db $::env(TOP_DIR)/7_route.odb
set ::clock_tree_built 1
source flow/longan_rru/constraints.tcl

set reports $::env(TOP_DIR)/reports

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set faults [run_hook check_wiring]
puts "wiring faults: $faults"
detailed_route -check_only -output_drc $reports/8_final_drc.rpt

# ============================================================================
# Final database
# ============================================================================

# Extraction drops the router's patches, so the database, DEF and netlist
# are written before anything is extracted.
write_db      $::env(TOP_DIR)/8_final.odb
write_def     $::env(TOP_DIR)/8_final.def
write_verilog $::env(TOP_DIR)/8_final.v

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner ss \
  > $reports/8_final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner ff \
  > $reports/8_final_hold.txt
report_clock_latency -include_internal_latency > $reports/8_final_latency.txt
report_clock_skew -include_internal_latency > $reports/8_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/8_final_electrical.txt
report_design_area
