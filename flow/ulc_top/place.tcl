# ============================================================================
# place.tcl    Timing-driven placement of the top with setup repair
# ============================================================================

set stage_db $::env(LEVEL_DIR)/2_floorplan.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

read_flow_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

remove_buffers
buffer_ports -inputs -outputs

# Partition outputs
# Each output of a partition is clamped in the always-on band, and the
# clamp must be the first cell that it drives: a buffer between them sits on
# VDD with a floating input while VDD_TRK is off. Repair had put 93 buffers
# on 84 of these nets (run top-7, hand-off power intent check), so the nets
# are kept from every repair from here on.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ulc_part"} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            [$term getNet] setDoNotTouch 1
            incr kept
        }
    }
}
if {$kept == 0} {
    utl::error FLW 240 "No partition output nets found to keep."
}
utl::info FLW 241 "$kept partition output nets kept from repair."

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Clamps under their pins
# A partition output net is kept from repair, so its clamp is moved under the
# partition pin that drives it, in the first rows below the partition's halo.
# Left to the timing-driven placer, the clamps of u_part3 lay up to 240 um from
# their pins, and 72 clamp inputs saw up to 0.63 ns of slew at SS (run top-9).
set dbu [$block getDbUnitsPerMicron]
set below [expr {round(2.6 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ulc_part"} {
        continue
    }
    set edge [[$inst getBBox] yMin]
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set pin_x [[$term getBBox] xCenter]
        foreach sink [[$term getNet] getITerms] {
            set clamp [$sink getInst]
            if {$clamp eq $inst || ![$sink isInputSignal]} {
                continue
            }
            if {![string match *clamp* [$clamp getName]]} {
                utl::error FLW 242 "[$term getName] drives [$clamp getName], which is no clamp."
            }
            $clamp setLocation [expr {$pin_x - [[$clamp getMaster] getWidth] / 2}] \
                [expr {$edge - $below - [[$clamp getMaster] getHeight]}]
            $clamp setPlacementStatus PLACED
            incr moved
        }
    }
}
if {$moved != $kept} {
    utl::error FLW 243 "$moved clamps moved for $kept partition outputs."
}
utl::info FLW 244 "$moved clamps moved under their partition pins."

source flow/common/scan_stitch.tcl
source flow/common/scan_enable.tcl
build_scan_enable_tree scan_en 24 12
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The top's long wires run from the centre to the partitions at both ends,
# so setup is repaired here at the real clock and not left to the tree stage.

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

report_stage 3_place
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/3_place_setup_ends.txt

check_constrained
check_macros
check_supply_pins
check_grids $::env(SUPPLY_NETS)

write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def
