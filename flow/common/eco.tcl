# ============================================================================
# eco.tcl    Hold and setup repair on the routed database
# ============================================================================

set stage_db $::env(LEVEL_DIR)/5_2_route.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The routed wires are timed with their extracted parasitics. The slacks of
# the estimates that the earlier stages repaired against differ from these
# by up to 10 ps at the SRAM inputs.
read_spef $level_dir/5_3_route.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new and resized cells move: the others are locked while the new ones
# are legalized.

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
# 5 ps of hold margin, since flat timing reads hold inside a block a few ps
# worse than the block alone.
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 0
detailed_placement

# The wires of every net on a new or resized cell are removed, so that the
# router lays them again to the cells' new pins.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 152 "[dict size $changed] nets are routed again."

global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_3_eco_drc.rpt -or_seed 42 -verbose 1

set violations 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
    set handle [open $reports/5_3_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
utl::info FLW 151 "The ECO routing ends with $violations violations."

write_db $level_dir/5_3_eco.odb
