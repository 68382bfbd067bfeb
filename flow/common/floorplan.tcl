# ============================================================================
# floorplan.tcl    Netlist to floorplan, pins, grid and scan flops
# ============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set level_flow $::env(LEVEL_FLOW)

read_sdc_strict $::env(SDC_FUNC)

# Scan flops
# Swapped ahead of sizing, so that the core is sized for the scan netlist.
source flow/common/scan.tcl

# Outline, rows, macros and taps
source $level_flow/floorplan.tcl

# Tie cells
# One tie cell for each load, placed beside it.
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    set pin [get_lib_pins -quiet */$tie]
    if {[llength $pin]} {
        repair_tie_fanout -separation 0 [lindex $pin 0]
    }
}

# Pins and power grid
source $level_flow/pins.tcl
source $level_flow/pdn.tcl

check_macros
check_supply_pins

report_design_area
write_db $level_dir/2_floorplan.odb
