# ============================================================================
# eco.tcl    Hold and setup repair on the routed database
# ============================================================================

set stage_db $::env(LEVEL_DIR)/5_2_route.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

open_tree_timing

# The routed wires are timed with their extracted parasitics. The slacks of
# the estimates that the earlier stages repaired against differ from these
# by up to 10 ps at the SRAM inputs.
read_spef $level_dir/5_3_route.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair aims at 5 ps of hold margin, since flat timing reads hold inside a
# block a few ps worse than the block alone. It runs only on a miss, because
# its detailed route takes 20 to 50 minutes, and at the partition it stopped
# twice with DRT-1231 on the one scan input whose path it had buffered (run
# part-7, hold +2.7 ps before the repair).

set hold_margin 5
file delete -force $reports/5_3_eco_drc.rpt
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
if {$worst_setup >= 0 && $worst_hold >= 0} {
    utl::info FLW 153 [format "No repair: setup %.1f ps, hold %.1f ps." $worst_setup $worst_hold]
} else {
    source flow/common/eco_repair.tcl
}

write_db $level_dir/5_3_eco.odb
