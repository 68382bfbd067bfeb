# ============================================================================
# ir.tcl    Early static drop of the placed top from its bumps
# ============================================================================

set stage_db $::env(LEVEL_DIR)/3_place.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/ulc_top/bumps.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
set supply 0.70

read_sdc_strict $::env(SDC_FUNC)

# The platform leaves M8 and M9 without resistance, which stops the solver.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Full load: half of the sample, snapshot and control input bits toggle every
# cycle, and registers pass on what reaches them. Macros count as the
# specification states. Until the partition has its own figure, it counts its
# three SRAMs and its planned 23,500 cells at the top's power per cell.

set_power_activity -input_ports [get_ports {smp_* snp_valid snp_data* s_axi_*} -filter "direction == input"] \
    -activity 0.5

set cell_power 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cell_count
    }
}
sta::redirect_string_begin
report_power -scene ss -digits 6
set power_report [sta::redirect_string_end]
foreach group {Sequential Combinational Clock} {
    regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> group_power
    set cell_power [expr {$cell_power + $group_power}]
}

set partition_w [expr {0.009 + 23500 * $cell_power / $cell_count}]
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

set summary [open $reports/early_ir.txt w]
puts $summary [format "Top cells %d, %.2f mW at SS; each partition %.2f mW; each snapshot buffer 2.00 mW." \
    $cell_count [expr {$cell_power * 1e3}] [expr {$partition_w * 1e3}]]
puts $summary [format "%-8s  %6s  %6s  %9s  %7s" Net Bumps Points "Drop (mV)" "Drop %"]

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

    # Worst node, read back from the solver's node voltages
    set worst 0.0
    set in [open $voltages]
    gets $in
    while {[gets $in line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} {
            continue
        }
        set drop [expr {$net eq "VSS" ? $value : $supply - $value}]
        set worst [expr {max($worst, $drop)}]
    }
    close $in

    set bumps [llength [lsearch -all -index 0 [bump_list] $net]]
    puts $summary [format "%-8s  %6d  %6d  %9.2f  %7.2f" $net $bumps [llength $points] \
        [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}]]
}
close $summary

write_bump_sources $reports/bump_sources.toml {VDD VDD_TRK VSS}
