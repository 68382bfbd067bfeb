# ============================================================================
# grt.tcl    Top global route with setup repair only
# ============================================================================

# Hold is repaired after this session with the fast corner alone (the
# passes in config.mk), as at the tree stage.
rename repair_timing repair_timing_both
proc repair_timing {args} {
    if {"-hold" ni $args} {
        repair_timing_both {*}$args
    }
}

source flow/common/grt.tcl
