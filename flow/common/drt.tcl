# ============================================================================
# drt.tcl    Detailed routing
# ============================================================================

set stage_db $::env(LEVEL_DIR)/5_1_grt.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# The seed is fixed, so that a run repeats at a given thread count.
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $level_dir/logs/5_2_maze.log \
    -or_seed 42 -drc_report_iter_step 10 -verbose 1

utl::info FLW 150 "Detailed routing ends with [router_violations $reports/5_2_route_drc.rpt] violations."

write_db $level_dir/5_2_route.odb
