# ============================================================================
# place.tcl    Timing-driven placement of the top with setup repair
# ============================================================================

set stage_db $::env(LEVEL_DIR)/2_floorplan.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

read_flow_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source flow/common/scan_stitch.tcl
source flow/common/scan_enable.tcl
build_scan_enable_tree scan_en 24 12
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The top's long wires run from the centre to the partitions at both ends,
# so setup is repaired here at the real clock and not left to the tree stage.

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

report_stage 3_place
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/3_place_setup_ends.txt

check_constrained
check_macros
check_supply_pins
check_grids $::env(SUPPLY_NETS)

write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def
