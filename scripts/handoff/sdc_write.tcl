# ============================================================================
# sdc_write.tcl    Stand-alone SDC of one mode from the final database
# ============================================================================

source scripts/handoff/report.tcl
source flow/common/checks.tcl

set database $::env(HANDOFF_DB)
set spef     $::env(HANDOFF_SPEF)
set sdc      $::env(HANDOFF_SDC)
set libs     $::env(HANDOFF_LIBS)
require $database $spef $sdc {*}$libs

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Design at SS
# ----------------------------------------------------------------------------

define_corners ss
foreach lib $libs {
    read_liberty -corner ss $lib
}
read_db $database

# The port budgets pick their reference register from the clock arrivals
# while the SDC is read, so the parasitics must be in before it.
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc_strict $sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

# Slacks of the original SDC
set handle [open $::env(HANDOFF_SLACKS) w]
puts $handle [format "setup %.4f" [sta::worst_slack -max]]
puts $handle [format "hold  %.4f" [sta::worst_slack -min]]
close $handle
