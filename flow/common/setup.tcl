# ============================================================================
# setup.tcl    Libraries, corners and parasitics of a flow session
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Corners
# SS for setup and FF for hold. The SRAMs have one typical view, read at both.
define_corners ss ff
foreach lib [concat $::env(LIBS_WC) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(LIBS_BC) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}

# Design
# A stage starts from the last stage's database, the floorplan from the netlist.
if {[info exists stage_db]} {
    read_db $stage_db
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(LEVEL_DIR)/1_synth.v
    link_design $::env(DESIGN)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
