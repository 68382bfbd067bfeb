# ============================================================================
# final.tcl    Fill, final database, netlist and parasitics
# ============================================================================

set stage_db $::env(LEVEL_DIR)/5_3_eco.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap and plain fill in one pass, widest first. The filler fills each gap
# with cells of its neighbours' threshold flavour, so every flavour is given,
# and a gap narrower than the smallest decap needs the fill cells in the same
# pass.

set fill_cells {}
foreach flavour $::env(VT_TAGS) {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

check_macros
check_supply_pins
check_grids $::env(SUPPLY_NETS)

# The chains are traced again after the repairs of the later stages.
source flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $level_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef

set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.txt
report_clock_skew -digits 1 > $reports/6_final_skew.txt
