# ============================================================================
# ir.tcl    Early static drop of the placed top from its bumps
# ============================================================================

set level_dir $::env(LEVEL_DIR)
set reports   $level_dir/reports
set supply    0.70

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# Power is taken at TT, the corner at which sign-off judges the drop.

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners tt
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
    read_liberty -corner tt $lib
}

# Partition view at TT
# The layout passes only the SS view, and the TT view is written beside it.
set part_views [lsearch -all -inline $::env(LIBS_WC) *ulc_part_ss.lib]
if {![llength $part_views]} {
    utl::error FLW 236 "LIBS_WC holds no SS view of ulc_part."
}
foreach lib $part_views {
    read_liberty -corner tt [string map {_ss.lib _tt.lib} $lib]
}

read_db $level_dir/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/checks.tcl
source flow/ulc_top/bumps.tcl
read_sdc_strict $::env(SDC_FUNC)

# The platform leaves M8 and M9 without resistance, which stops the solver.
# Sign-off takes 0.4 ohm a square for both, that is 1e-2 kohm/um at their
# 40 nm default width.
set_layer_rc -layer M8 -resistance 1e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1e-2 -capacitance 1e-10
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Full load: half of the sample and snapshot input bits toggle every clk
# cycle, and half of the control port's bits every clk_ctrl cycle. Registers
# pass on what reaches them.

# The densities are given per ps. -activity divides by the smallest clock
# period, which is still zero for the generated clk_ctrl before timing is
# updated, and so made every port density infinite.
set clk_period [get_property [get_clocks clk] period]
set_power_activity -input_ports [get_ports {smp_* snp_valid snp_data*} -filter "direction == input"] \
    -density [expr {0.5 / $clk_period}]
set_power_activity -input_ports [get_ports s_axi_* -filter "direction == input"] \
    -density [expr {0.5 / (2 * $clk_period)}]

set cell_power 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cell_count
    }
}
sta::redirect_string_begin
report_power -scene tt -digits 6
set power_report [sta::redirect_string_end]
foreach group {Sequential Combinational Clock} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> group_power]} {
        utl::error FLW 230 "The power report has no $group line."
    }
    set cell_power [expr {$cell_power + $group_power}]
}

# Macros
# Each SRAM counts as the specification states. A partition counts its three
# SRAMs and its 33,875 cells at synthesis (TRK_MULTS 3) at the top's power
# per cell, unless PART_POWER_MW gives its own figure.
if {[info exists ::env(PART_POWER_MW)] && $::env(PART_POWER_MW) ne ""} {
    set partition_w [expr {$::env(PART_POWER_MW) * 1e-3}]
    set partition_basis "given"
} else {
    set partition_w [expr {0.009 + 33875 * $cell_power / $cell_count}]
    set partition_basis "per-cell estimate"
}
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power 0.002 }
        ulc_part        { set_pdnsim_inst_power -inst [$inst getName] -power $partition_w }
    }
}

# ----------------------------------------------------------------------------
# Drop by net
# ----------------------------------------------------------------------------
# Each bump is a set of points on the M9 straps of its net under its pad.

check_bumps

set in [open signoff/ulc_top.limits.toml]
set limits [read $in]
close $in
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
    utl::error FLW 231 "signoff/ulc_top.limits.toml has no ir_drop_pct."
}

set summary [open $reports/early_ir.txt w]
puts $summary [format "Top cells %d, %.2f mW at TT; each partition %.2f mW (%s); each snapshot buffer 2.00 mW." \
    $cell_count [expr {$cell_power * 1e3}] [expr {$partition_w * 1e3}] $partition_basis]
puts $summary [format "%-8s  %5s  %6s  %9s  %6s  %6s  %s" \
    Net Bumps Points "Drop (mV)" "Drop %" "Limit" "Worst node"]

set over {}
foreach net {VDD VDD_TRK VSS} {
    set points [bump_points $net]
    set sources $reports/early_ir_$net.vsrc
    set out [open $sources w]
    foreach point $points {
        puts $out "[lindex $point 0],[lindex $point 1],1.0,[expr {$net eq "VSS" ? 0.0 : $supply}]"
    }
    close $out

    set voltages $reports/early_ir_$net.csv
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -allow_reuse

    # Worst node
    set worst -1.0
    set nodes 0
    set in [open $voltages]
    gets $in
    while {[gets $in line] >= 0} {
        set fields [split $line ,]
        set value  [lindex $fields end]
        if {[llength $fields] != 6 || ![string is double -strict $value]} {
            utl::error FLW 232 "Unreadable line in $voltages: $line"
        }
        incr nodes
        set drop [expr {$net eq "VSS" ? $value : $supply - $value}]
        if {$drop > $worst} {
            set worst $drop
            set place [format "%s (%.1f, %.1f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
    }
    close $in
    if {!$nodes} {
        utl::error FLW 233 "$voltages holds no node of $net."
    }

    set percent [expr {100.0 * $worst / $supply}]
    if {$percent > $limit_pct} {
        lappend over $net
    }
    set bumps [llength [lsearch -all -index 0 [bump_list] $net]]
    puts $summary [format "%-8s  %5d  %6d  %9.2f  %6.2f  %6.2f  %s" $net $bumps [llength $points] \
        [expr {$worst * 1e3}] $percent $limit_pct $place]
}
close $summary

write_bump_sources $reports/bump_sources.toml {VDD VDD_TRK VSS}

# Verdict
# The bump sources are written first, so that an over-limit map can still
# be inspected.
if {[llength $over]} {
    utl::error FLW 234 "Static drop over ${limit_pct}% on $over, see $reports/early_ir.txt."
}
utl::info FLW 235 "Static drop within ${limit_pct}% on VDD, VDD_TRK and VSS."
