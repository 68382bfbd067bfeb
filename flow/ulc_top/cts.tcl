# ============================================================================
# cts.tcl    Top clock tree with its clock gates placed by hand
# ============================================================================

# The common tree stage runs unchanged. Its tree command is wrapped, so that
# the top's clock gates are held off while the tree is built and joined to
# it afterwards (clock.tcl).
source flow/ulc_top/clock.tcl

rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    set gates [hold_clock_gates]
    build_clock_tree {*}$args
    join_clock_gates $gates
    centre_leaf_buffers
    estimate_parasitics -placement
    repair_clock_nets
    balance_register_tree
    place_control_gate
    split_gated_leaves
}

# Hold is repaired after this session with the fast corner alone (the
# passes in config.mk). In this session the control clock would take the
# slow corner's latency at the fast corner too.
rename repair_timing repair_timing_both
proc repair_timing {args} {
    if {"-hold" ni $args} {
        repair_timing_both {*}$args
    }
}

source flow/common/cts.tcl
