# ============================================================================
# grt_route.tcl    Global route of the repaired database, checks and reports
# ============================================================================

set stage_db $::env(LEVEL_DIR)/5_1_grt_repair.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

open_tree_timing
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

pin_access
global_route -congestion_iterations 100 \
    -congestion_report_file $reports/5_1_congestion_repair.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/5_1_antennas.txt
report_stage 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_drv.txt

check_supply_pins
write_db $level_dir/5_1_grt.odb
