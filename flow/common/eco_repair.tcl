# ============================================================================
# eco_repair.tcl    Repair of the routed database and routing of its changes
# ============================================================================
# Sourced by eco.tcl, with the extracted parasitics read and $hold_margin set.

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
repair_timing -hold -hold_margin $hold_margin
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

utl::info FLW 151 "The ECO routing ends with [router_violations $reports/5_3_eco_drc.rpt] violations."

