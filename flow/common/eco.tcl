# ============================================================================
# eco.tcl    Hold and setup repair on the routed database
# ============================================================================

# Each mode's session starts from the database that the one before wrote.
set stage_db $::env(ECO_DB_IN)
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

# The routed wires are timed with their extracted parasitics. The slacks of
# the estimates that the earlier stages repaired against differ from these
# by up to 10 ps at the SRAM inputs. They are read ahead of the SDC, as in
# sign-off, since the SDC chooses its reference registers for the port delays
# by their clock arrival (at_mean_arrival).
read_spef $::env(ECO_SPEF)

set mode $::env(ECO_SDC)
if {$mode eq "func"} {
    open_tree_timing
} else {
    open_tree_timing $mode
    set mode [lindex [split [file tail $mode] .] 1]
}
set mode ${mode}_[join $corners _]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair aims at ECO_HOLD_MARGIN of hold margin, since flat timing reads hold
# inside a block a few ps worse than the block alone, and the routing of the
# repair moves the slacks of the paths beside it. It runs only on a miss,
# because its detailed route takes 20 to 50 minutes. A partition also counts
# hold below ECO_HOLD_FLOOR as a miss, for the same reason.

set eco_report $reports/5_3_eco_$mode
set hold_margin $::env(ECO_HOLD_MARGIN)
set repaired $::env(ECO_DB_OUT).repaired
file delete -force ${eco_report}_drc.rpt $repaired
# Setup is repaired in func only. The test modes run at 10 ns, and with
# scan_en free of case analysis their only setup misses are paths that
# sign-off never times, such as scan_en through the output gate to scan_out
# (-2,364 ps in shift), on which repair_timing crashed in its unbuffering
# move.
set repair_setup [string match func* $mode]
set worst_setup [expr {$repair_setup ? [sta::worst_slack -max] : 0}]
set worst_hold  [sta::worst_slack -min]

# Slew and capacitance are repaired in the functional pass at SS, where they
# are worst, with the level's margin below the limits. With the clamps under
# their partition pins, the nets from the clamp outputs, buffered at
# placement, reached 0.436 ns at SS once routed (run top-11 before its ECO)
# against a limit of 0.32 ns.
set repair_electrical [string match func_ss* $mode]
set electrical_misses [expr {$repair_electrical
    ? [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] : 0}]
if {$repair_electrical} {
    utl::info FLW 176 "$electrical_misses slew and capacitance misses."
}

# A level that names ECO_SKEW_PORTS has the port registers of ECO_SKEW_CLOCK
# joined to a leaf nearer the mean arrival in its functional pass at FF
# (port_skew.tcl). The hold passes at FF come after it.
set skew_moves {}
if {[info exists ::env(ECO_SKEW_PORTS)] && $mode eq "func_ff"} {
    source flow/common/port_skew.tcl
    set skew_moves [port_skew_moves $::env(ECO_SKEW_CLOCK) $::env(ECO_SKEW_PORTS) $::env(ECO_SKEW_LIMIT)]
}

if {$worst_setup >= 0 && $worst_hold >= $::env(ECO_HOLD_FLOOR) && ![llength $skew_moves]
    && $electrical_misses == 0} {
    utl::info FLW 153 [format "No repair: setup %.1f ps, hold %.1f ps." $worst_setup $worst_hold]
} else {
    source flow/common/eco_repair.tcl
    close [open $repaired w]
}

write_db $::env(ECO_DB_OUT)

# A route that eco_repair.tcl hands on after DRT-1231 runs in a session of
# its own on the database just written, which it overwrites.
if {[info exists route_apart]} {
    set ::env(ECO_ROUTE_REPORT) $eco_report
    set route_log [file rootname $::env(ECO_LOG)]_route.log
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) -log $route_log \
        flow/common/eco_route.tcl >@ stdout 2>@ stderr
}
