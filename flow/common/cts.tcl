# ============================================================================
# cts.tcl    Clock trees, SRAM clock pins and timing repair
# ============================================================================

set stage_db $::env(LEVEL_DIR)/3_place.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
set block [ord::get_db_block]

read_flow_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put every SRAM on one macro tree, clocked well ahead
# of the registers around it. Each SRAM clock pin is taken off its net here
# and joined after the tree to the leaf of the nearest register that shares
# its clock, so that it is clocked with its own logic.

proc pin_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
        continue
    }
    set term [$inst findITerm clk]
    set net [$term getNet]
    lassign [pin_centre $term] x y
    set nearest ""
    set best 0
    foreach sink [$net getITerms] {
        set other [$sink getInst]
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        if {[[$sink getMTerm] getName] ne "CLK" || ![string match *DFF* [[$other getMaster] getName]]
            && ![string match SDF* [[$other getMaster] getName]]} {
            continue
        }
        lassign [pin_centre $sink] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    if {$nearest eq ""} {
        utl::warn FLW 140 "[$inst getName]/clk shares its net with no register and stays on the tree."
        continue
    }
    $term disconnect
    lappend macro_clocks $term $nearest
}
utl::info FLW 141 "[expr {[llength $macro_clocks] / 2}] SRAM clock pins are held off the tree."

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L

foreach {term register} $macro_clocks {
    $term connect [[$register findITerm CLK] getNet]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SDC is read again with the tree built, so that the port budgets count
# from the mean clock arrival at the registers.

set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_clock_latency -digits 1 > $reports/4_cts_latency.txt

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $reports/4_cts_hold.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

check_constrained
check_macros
check_supply_pins

write_db $level_dir/4_cts.odb
