# ============================================================================
# icg_case.tcl  which arcs of the register clock gate a held pin disables
# ============================================================================
#
# usage: sta -no_splash -exit scripts/icg_case.tcl   (PLATFORM_DIR set)
#
# One ICGx1_ASAP7_75t_R drives one flop. The script times the pair four
# times: with no case, with SE held at 1 (mode shift's scan_en), with SE
# held at 0 (flat timing's shift sessions) and with ENA held at 1, and
# prints for each the arcs that case analysis disables and whether the
# flop's clock pin takes a rising clock edge. It writes its netlist to a
# temporary folder and changes nothing in the build.

set lib [file join $::env(PLATFORM_DIR) lib NLDM asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] icg_case.[pid]]
file mkdir $folder
set netlist [file join $folder probe.v]
set handle [open $netlist w]
puts $handle {module probe (input clk, input en, input se, input d, output q);
  wire g;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(se), .GCLK(g));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(g), .D(d), .QN(q));
endmodule}
close $handle

read_liberty $lib
read_verilog $netlist
link_design probe
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {en se d}]

set failures 0
foreach {label pin value expect} {none "" "" 1  se1 se 1 0  se0 se 0 1  ena1 en 1 0} {
    if {$pin ne ""} {
        set_case_analysis $value [get_ports $pin]
    }
    puts "=== case: $label"
    report_disabled_edges
    # A rising edge at the flop's clock pin gives its D pin a setup check.
    set paths [find_timing_paths -to [get_pins u_flop/D] -path_delay max]
    set clocked [expr {[llength $paths] > 0}]
    puts "icg_case: $label rising edge at u_flop/CLK: [expr {$clocked ? {yes} : {no}}]"
    if {$clocked != $expect} {
        puts "icg_case: $label differs from what the run record states"
        incr failures
    }
    if {$pin ne ""} {
        unset_case_analysis [get_ports $pin]
    }
}
file delete -force $folder
if {$failures > 0} {
    puts "icg_case: FAIL"
    exit 1
}
puts "icg_case: as stated"
