# ============================================================================
# setup.tcl    Libraries, corners and parasitics of a flow session
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Corners
# SS for setup and FF for hold. The SRAMs have one typical view, read at both.
# A session may load one of them (FLOW_CORNERS): with both loaded, a
# generated clock takes the slow corner's latency up to its source at the
# fast corner too, which the top's control clock showed as 27 ps of false
# hold miss.
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    set corners [split $::env(FLOW_CORNERS) ,]
}
define_corners {*}$corners
foreach corner $corners {
    set libs [dict get {ss LIBS_WC ff LIBS_BC} $corner]
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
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
