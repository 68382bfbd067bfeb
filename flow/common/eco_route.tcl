# ============================================================================
# eco_route.tcl    Detailed route of an ECO database from its guides
# ============================================================================
# Started by eco.tcl when the ECO's route stopped with DRT-1231 and every
# wire was removed (eco_repair.tcl). A new session, because a second route
# in the session of the failed one kept that call's violations.

set stage_db $::env(ECO_DB_OUT)
source flow/common/setup.tcl
source flow/common/checks.tcl

set eco_report $::env(ECO_ROUTE_REPORT)
detailed_route -output_drc ${eco_report}_drc.rpt -or_seed 42 -verbose 1

set violations [router_violations ${eco_report}_drc.rpt]
utl::info FLW 151 "The ECO routing ends with $violations violations."
if {$violations > 0} {
    utl::error FLW 155 "The ECO routing ends with $violations violations."
}

write_db $::env(ECO_DB_OUT)
