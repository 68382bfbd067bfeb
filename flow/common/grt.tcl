# ============================================================================
# grt.tcl    Global routing and repair on routed estimates
# ============================================================================

set stage_db $::env(LEVEL_DIR)/4_cts.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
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

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/5_1_antennas.txt

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $reports/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_drv.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

check_supply_pins
write_db $level_dir/5_1_grt.odb
