# ============================================================================
# scan.tcl  swap of the slice flops for scan flops
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/rru_slice/settings.tcl

read_platform ss
read_db [stage_path 2_6_spares odb]

set swapped [swap_scan_flops $scan_flop_map $scan_enable_port]
puts "scan: $swapped flops swapped for scan flops"

set gates [connect_gate_test_enables $scan_enable_port]
puts "scan: $gates clock gates opened by $scan_enable_port"

# A flop type that has no scan twin would leave a register off the chains.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        puts "scan: [$inst getName] ($master) has no scan twin"
    }
}

global_connect

save_stage 3_1_scan
