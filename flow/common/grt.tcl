# ============================================================================
# grt.tcl    Global routing and repair on routed estimates
# ============================================================================

set stage_db $::env(LEVEL_DIR)/4_cts.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

open_tree_timing
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 100 \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The router follows the repair incrementally, so that each change is timed
# on routed estimates. The incremental route is not closed here: at the top,
# closing it after 1,385 hold buffers stopped with GRT-0229 (an edge usage of
# 65,535, a counter run below zero, run top-6). The repaired database is
# routed again from the start in a session of its own (grt_route.tcl).

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $level_dir/5_1_grt_repair.odb
