# ============================================================================
# pdn.tcl  slice power grid, M1 to M6
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl

read_platform ss
read_db [stage_path 2_3_taps odb]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 (vertical) and M6 (horizontal). The M6
# straps are the slice's supply pins, which the top meets from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply pins run along M4; the M5 straps cross them.
define_pdn_grid -name macros -macro -cells [list $bank_master $tag_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The grid makes pins only where rails meet the die edge, on M1 and M2 too.
# The pins are drawn again as the whole M6 straps, so that the top has one
# layer to join and can drop vias from M7 anywhere along them.
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$layer getName] eq $supply_pin_layer} {
                lappend straps [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    foreach strap $straps {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$strap
        $bpin setPlacementStatus FIRM
    }
    puts "pdn: $net_name pins on [llength $straps] $supply_pin_layer straps"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn
