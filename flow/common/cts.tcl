# ============================================================================
# cts.tcl    Clock trees, SRAM clock pins and timing repair
# ============================================================================

set stage_db $::env(LEVEL_DIR)/3_place.odb
source flow/common/setup.tcl
source flow/common/checks.tcl

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
set block [ord::get_db_block]

read_flow_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put every SRAM on one macro tree, clocked well ahead
# of the registers around it. Each SRAM clock pin is taken off its net here
# and joined after the tree to the leaf of the nearest register that shares
# its clock, so that it is clocked with its own logic.

proc pin_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Far registers in groups of 20 um about their first member, so that each
# group gets a buffer of its own. With one buffer for all of them, a split
# leaf of the top had its two registers 122 um apart and 54.5 ps of
# clock-pin slew at TT (run top-14).
proc far_groups {far} {
    set radius [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups {}
    foreach {sink x y} $far {
        set index 0
        set joined 0
        foreach group $groups {
            lassign $group first_sink first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $radius} {
                lset groups $index [concat $group [list $sink $x $y]]
                set joined 1
                break
            }
            incr index
        }
        if {!$joined} {
            lappend groups [list $sink $x $y]
        }
    }
    return $groups
}

# split_far NAME DRIVER FAR: each group of FAR ({sink x y ...}) moves to a
# new buffer like DRIVER, at the group's centre and fed from DRIVER's input
proc split_far {name driver far} {
    set block [ord::get_db_block]
    set suffix ""
    set count 0
    foreach group [far_groups $far] {
        set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_far$suffix]
        set net [odb::dbNet_create $block ${name}_far${suffix}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach {sink x y} $group {
            $sink disconnect
            $sink connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set members [expr {[llength $group] / 3}]
        $buffer setLocation [expr {$sum_x / $members}] [expr {$sum_y / $members}]
        $buffer setPlacementStatus PLACED
        incr count
        set suffix [expr {$count + 1}]
    }
    return $count
}

set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
        continue
    }
    set term [$inst findITerm clk]
    set net [$term getNet]
    lassign [pin_centre $term] x y
    set nearest ""
    set best 0
    foreach sink [$net getITerms] {
        set other [$sink getInst]
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        if {[[$sink getMTerm] getName] ne "CLK" || ![string match *DFF* [[$other getMaster] getName]]
            && ![string match SDF* [[$other getMaster] getName]]} {
            continue
        }
        lassign [pin_centre $sink] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    if {$nearest eq ""} {
        utl::warn FLW 140 "[$inst getName]/clk shares its net with no register and stays on the tree."
        continue
    }
    $term disconnect
    lappend macro_clocks $term $nearest
}
utl::info FLW 141 "[expr {[llength $macro_clocks] / 2}] SRAM clock pins are held off the tree."

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest register's leaf buffer. Joined to that leaf itself,
# the SRAM's pin and wire overloaded it (75.7 ps of clock-pin slew at TT on
# its registers, run part-6).
set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach {term register} $macro_clocks {
    set leaf_net [[$register findITerm CLK] getNet]
    set leaf_driver ""
    foreach sink [$leaf_net getITerms] {
        if {[$sink isOutputSignal]} {
            set leaf_driver [$sink getInst]
        }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
        utl::error FLW 142 "[$register getName]/CLK has no leaf buffer to feed [[$term getInst] getName]/clk."
    }
    set parent_net [[$leaf_driver findITerm A] getNet]
    set name [[$term getInst] getName]
    set buffer [odb::dbInst_create $block $sram_clock_master clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $term connect $net
    lassign [pin_centre $term] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
utl::info FLW 143 "[expr {[llength $macro_clocks] / 2}] SRAM clock buffers added beside the SRAM pins."

# Leaves that reach far
# A leaf of the top's tree reached 67 um from its buffer, and its last two
# registers had 66.4 ps of clock-pin slew at TT against 60 (run top-7). The
# registers of a leaf that lie further than 40 um from its buffer move to
# buffers at their centres, fed from the leaf buffer's own input.
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set split 0
foreach leaf_driver [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf_driver getName]]} {
        continue
    }
    set leaf_net [[$leaf_driver findITerm Y] getNet]
    lassign [$leaf_driver getLocation] driver_x driver_y
    set far {}
    foreach sink [$leaf_net getITerms] {
        if {[$sink isOutputSignal]} {
            continue
        }
        lassign [pin_centre $sink] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far $sink $x $y
        }
    }
    if {![llength $far]} {
        continue
    }
    incr split [split_far [$leaf_driver getName] $leaf_driver $far]
}
utl::info FLW 144 "$split buffers added for registers more than 40 um from their leaf buffer."

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SDC is read again with the tree built, so that the port budgets count
# from the mean clock arrival at the registers.

set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_clock_latency -digits 1 > $reports/4_cts_latency.txt

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

report_stage 4_cts

check_constrained
check_macros
check_supply_pins

write_db $level_dir/4_cts.odb
