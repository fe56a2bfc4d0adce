# ============================================================================
# fold.tcl  bank fold cells added to the routed slice
# ============================================================================

source flow/common/platform.tcl
source flow/rru_slice/settings.tcl
source flow/rru_slice_eco/settings.tcl
source flow/rru_slice_eco/eco.tcl

load_eco_stage $::env(ECO_SOURCE_DB)
source $::env(BANK_LOADS)

set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing before the ECO
# ----------------------------------------------------------------------------

extract_corners [stage_path frozen spef]
report_eco_timing frozen $reports

# ----------------------------------------------------------------------------
# Fold cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers
set frozen_cells [placed_cells]
global_route -start_incremental

set added_cells {}
set touched_nets {}
foreach fold $bank_folds {
    lassign $fold map bit parity sources pin_moves
    lassign [fold_masters $map] first_master out_master inverted_master

    # The database keeps the brackets of flattened names escaped. Unescaped,
    # the netlist and SPEF writers take them for bus bits, and the timer
    # leaves the nets of these cells without parasitics.
    set prefix [string map [list "\[" "\\\[" "\]" "\\\]"] $map]

    # First level, one XOR of each pair of inputs
    set levels {}
    foreach pair {{0 1} {2 3}} index {0 1} {
        set name "$prefix.bank${bit}_pair$index"
        set cell [odb::dbInst_create $block [find_master $first_master] ${name}_xor]
        set net [odb::dbNet_create $block $name]
        foreach pin {A B} input $pair {
            lassign [lindex $sources $input] source_cell source_pin
            set source_net [[[$block findInst $source_cell] findITerm $source_pin] getNet]
            [$cell findITerm $pin] connect $source_net
            lappend touched_nets $source_net
        }
        [$cell findITerm Y] connect $net
        lappend levels $net
        lappend added_cells $cell
    }

    # Output level, one cell for each polarity that the loads take and each
    # group of at most fold_group_loads loads, taken in order of their place
    # along x. The fold reads the registers' own outputs, so the parity of
    # the inversions between them and the map decides which polarity the
    # XOR gives. A Verilog netlist has one name space for cells and nets, so
    # the two never share a name.
    set by_polarity [dict create]
    foreach move $pin_moves {
        lassign $move load_cell load_pin polarity
        set x [lindex [[$block findInst $load_cell] getLocation] 0]
        dict lappend by_polarity $polarity [list $x $load_cell $load_pin]
    }
    dict for {polarity loads} $by_polarity {
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $fold_group_loads - 1) / $fold_group_loads}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            if {$polarity == $parity} {
                set master $out_master
                set name "$prefix.bank$bit"
            } else {
                set master $inverted_master
                set name "$prefix.bank${bit}_n"
            }
            if {$group > 0} {
                append name "_$group"
            }
            set cell [odb::dbInst_create $block [find_master $master] ${name}_xor]
            set net [odb::dbNet_create $block $name]
            [$cell findITerm A] connect [lindex $levels 0]
            [$cell findITerm B] connect [lindex $levels 1]
            [$cell findITerm Y] connect $net
            lappend added_cells $cell
            foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                lassign $load x load_cell load_pin
                set iterm [[$block findInst $load_cell] findITerm $load_pin]
                lappend touched_nets [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
}

# Each new cell starts at the middle of the cells it connects, in a second
# pass with the other new cells placed too, and the legalizer takes it to
# the nearest free sites while every other cell is held.
foreach pass {1 2} {
    foreach cell $added_cells {
        lassign [pin_centroid $cell] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
hold_cells $frozen_cells
detailed_placement
release_cells $frozen_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach cell $added_cells {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched_nets $net
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
destroy_wires $touched_nets
global_route -end_incremental -congestion_report_file $reports/fold_congestion.rpt
detailed_route -output_drc $reports/fold_drc.rpt -verbose 1

puts [format "fold: %d cells added, %d nets rerouted" [llength $added_cells] [llength $touched_nets]]
write_eco_record [file join $::env(BUILD_DIR) fold_record.txt] $added_cells $touched_nets

# ----------------------------------------------------------------------------
# Timing after the fold
# ----------------------------------------------------------------------------

extract_corners [stage_path 6_1_fold spef]
report_eco_timing fold $reports

save_stage 6_1_fold
