# ============================================================================
# mode_hold.tcl    Hold repair or check in one mode and corner
# ============================================================================
# Each mode of sign-off besides func gets a session of its own, since its SDC
# cannot be read beside the functional one: sign-off's port helpers refuse a
# second input delay on a port. A session may also load the fast corner
# alone (FLOW_CORNERS in setup.tcl). The test ports stay free of case
# analysis as in every flow session, so that the clock gates pass the clock
# to the timer and the shift paths are timed at both inputs of each scan
# flop.

set stage_db $::env(MODE_DB)
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
# Parasitics come ahead of the SDC, as in sign-off, since the SDC chooses its
# reference registers for the port delays by their clock arrival
# (at_mean_arrival).
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
if {$::env(MODE_SPEF) ne ""} {
    read_spef $::env(MODE_SPEF)
} else {
    estimate_parasitics -placement
}
if {$::env(MODE_SDC) eq "func"} {
    set mode func
    open_tree_timing
} else {
    set mode [lindex [split [file tail $::env(MODE_SDC)] .] 1]
    open_tree_timing $::env(MODE_SDC)
}
set mode ${mode}_[join $corners _]
# The clock nets take the clock layer's resistance only once the SDC has
# named the clocks.
if {$::env(MODE_SPEF) eq ""} {
    estimate_parasitics -placement
}

set hold_before  [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
utl::info FLW 180 [format "Mode %s before: setup %.1f ps, hold %.1f ps." $mode $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$::env(MODE_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    optimize_mirroring
    global_connect
    check_placement -verbose
    estimate_parasitics -placement
    utl::info FLW 181 [format "Mode %s after: setup %.1f ps, hold %.1f ps." $mode \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    write_db $::env(MODE_DB)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/$::env(MODE_REPORT)_${mode}_hold.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/$::env(MODE_REPORT)_${mode}_setup.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
