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
    estimate_parasitics -placement
    repair_clock_nets
}

source flow/common/cts.tcl
