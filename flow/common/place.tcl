# ============================================================================
# place.tcl    Timing-driven placement and its reports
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

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constrained
check_macros
check_supply_pins
check_grids $::env(SUPPLY_NETS)

report_stage 3_place 10

# Ten worst paths, start and end, by class of path
proc list_paths {delay from to title file} {
    set handle [open $file a]
    puts $handle "$title"
    set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack {*}$from {*}$to]
    foreach path $paths {
        puts $handle [format "  %8.1f  %-40s %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $handle
}
set summary $reports/3_place_paths.txt
close [open $summary w]
list_paths max {} {} "Setup, all paths (ps)" $summary
list_paths max [list -from [all_registers]] [list -to [all_registers]] "Setup, register to register (ps)" $summary
list_paths max [list -from [all_inputs]] {} "Setup, from inputs (ps)" $summary
list_paths max {} [list -to [all_outputs]] "Setup, to outputs (ps)" $summary
list_paths min {} {} "Hold, all paths (ps)" $summary

write_db $level_dir/3_place.odb
