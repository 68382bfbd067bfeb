# ============================================================================
# clock.tcl    Top clock gates fed ahead of the register tree
# ============================================================================

# A partition's registers sit about 190 ps (SS) behind its clock pin, and the
# control clock's registers about 170 ps behind the control clock gate's
# input. Left on the register tree, both ended 200 to 400 ps after the top's
# registers. The five gates are held off the tree, each partition gate is
# moved under its partition's clock pin, and after the tree is built the
# partition gates are fed from the input of the tree's root buffer and the
# control gate from its output. Their registers then land within about 50 ps
# of the top's.

proc hold_clock_gates {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set partition_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        if {[regexp {u_part_clock_gate(\d)} $name -> index]} {
            $inst swapMaster $partition_gate
            set pin [[$block findInst u_part$index] findITerm clk]
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {[[[$block findInst u_part$index] getBBox] yMin] - round(3.0 * $dbu)}]
            $inst setLocation $x $y
            lappend gates $inst partition
        } elseif {[string match *u_ctrl_clock_gate* $name]} {
            $inst swapMaster $partition_gate
            lappend gates $inst control
        } else {
            continue
        }
        [$inst findITerm CLK] disconnect
    }
    if {[llength $gates] != 10} {
        utl::error FLW 160 "Expected four partition clock gates and one control clock gate."
    }
    return $gates
}

proc join_clock_gates {gates} {
    set block [ord::get_db_block]

    # The tree builder names the root buffer of net clk clkbuf_0_clk.
    set root [$block findInst clkbuf_0_clk]
    if {$root eq "NULL"} {
        utl::error FLW 161 "The clock tree has no root buffer clkbuf_0_clk."
    }
    set early [[$root findITerm A] getNet]
    set late  [[$root findITerm Y] getNet]

    foreach {gate kind} $gates {
        [$gate findITerm CLK] connect [expr {$kind eq "partition" ? $early : $late}]
    }
    utl::info FLW 162 "Clock gates joined at [$early getName] and [$late getName]."
}

# ----------------------------------------------------------------------------
# Partition and top registers in step
# ----------------------------------------------------------------------------
# The partitions' registers were clocked 52 ps (FF) and 130 ps (SS) after the
# top's on average in flat timing of runs part-7 and top-7, behind an ICGx1
# that drove the partition pin. The port budgets count from the mean clock
# arrival at the registers, which flat timing takes over both levels and the
# top alone over its own, so the two disagreed on the top's port hold by
# 15 ps. The partition gates are therefore ICGx4 in SLVT, and the top's
# register tree is then delayed at its root by buffers until its mean
# arrival at FF meets the partitions' (pin arrival plus the middle of the
# model's clock-tree paths).
#
# With inferred clock gates the tree builder makes two trees from the root
# net: one for the gates (root clkbuf_0_clk) and one for the registers that
# no gate drives (root clkbuf_regs_0_clk, behind its own delay buffer), and
# balances the two. The delay buffers therefore go in ahead of both roots,
# so that every sink of the root net moves behind them except the branches
# to the partition gates. Put ahead of clkbuf_0_clk alone, five buffers
# delayed only the gated registers, which then came 40 ps (FF) and 100 ps
# (SS) after the others, and hold repair took 3,796 buffers (run top-8).

proc model_clock_tree_path {lib kind} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $kind]
    if {![regexp $pattern $text -> value]} {
        utl::error FLW 165 "No $kind clock-tree path in $lib."
    }
    return $value
}

proc mean_arrivals {} {
    set top_fast 0.0
    set top_slow 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match SDF* $master] && ![string match DFF* $master]} {
            continue
        }
        set fast [get_property $pin arrival_min_rise]
        set slow [get_property $pin arrival_max_rise]
        if {![string is double -strict $fast] || ![string is double -strict $slow]} {
            continue
        }
        set top_fast [expr {$top_fast + $fast}]
        set top_slow [expr {$top_slow + $slow}]
        incr count
    }
    set part_fast 0.0
    set part_slow 0.0
    set pins [get_pins u_part*/clk]
    foreach pin $pins {
        set part_fast [expr {$part_fast + [get_property $pin arrival_min_rise]}]
        set part_slow [expr {$part_slow + [get_property $pin arrival_max_rise]}]
    }
    return [list [expr {$top_fast / $count}] [expr {$top_slow / $count}] \
                 [expr {$part_fast / [llength $pins]}] [expr {$part_slow / [llength $pins]}]]
}

# feeds_partition_gate INST: whether INST is a partition clock gate or a
# buffer in front of one
proc feeds_partition_gate {inst} {
    if {[regexp {u_part_clock_gate\d} [$inst getName]]} {
        return 1
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [feeds_partition_gate [$term getInst]]} {
            return 1
        }
    }
    return 0
}

proc balance_register_tree {} {
    set block [ord::get_db_block]
    set fast_lib [lsearch -inline -glob $::env(LIBS_BC) *ulc_part_ff.lib]
    set slow_lib [lsearch -inline -glob $::env(LIBS_WC) *ulc_part_ss.lib]
    set inside_fast [expr {([model_clock_tree_path $fast_lib min] + [model_clock_tree_path $fast_lib max]) / 2}]
    set inside_slow [expr {([model_clock_tree_path $slow_lib min] + [model_clock_tree_path $slow_lib max]) / 2}]

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set root [$block findInst clkbuf_0_clk]
    set root_net [[$root findITerm A] getNet]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    lassign [$root getLocation] x y
    set trees [lmap term [$root_net getITerms] {
        expr {[$term isInputSignal] && ![feeds_partition_gate [$term getInst]] ? [[$term getInst] getName] : [continue]}
    }]
    utl::info FLW 163 "Register trees on [$root_net getName]: [join $trees {, }]."
    for {set added 0} {1} {incr added} {
        lassign [mean_arrivals] top_fast top_slow part_fast part_slow
        set late_fast [expr {$part_fast + $inside_fast - $top_fast}]
        set late_slow [expr {$part_slow + $inside_slow - $top_slow}]
        utl::info FLW 166 [format "Partition registers after the top's by %.1f ps (FF) and %.1f ps (SS), %d root buffers." \
            $late_fast $late_slow $added]
        if {$added == 0} {
            set step 0
        } else {
            set step [expr {$last_fast - $late_fast}]
        }
        if {$late_fast < $step / 2 || $added >= 12} {
            break
        }
        set last_fast $late_fast

        # One more buffer between the root net and every sink on it that
        # does not lead to a partition gate
        set movers {}
        foreach term [$root_net getITerms] {
            if {[$term isInputSignal] && ![feeds_partition_gate [$term getInst]]} {
                lappend movers $term
            }
        }
        if {![llength $movers]} {
            utl::error FLW 164 "No register tree on [$root_net getName]."
        }
        set buffer [odb::dbInst_create $block $master clkbuf_balance_$added]
        set net [odb::dbNet_create $block clknet_balance_$added]
        $net setSigType CLOCK
        foreach term $movers {
            $term disconnect
            $term connect $net
        }
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x [expr {$y + ($added + 1) * 270}]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Control clock in step with the core clock
# ----------------------------------------------------------------------------
# With the inferred clock gates below it, the control clock's registers came
# 80 to 100 ps (FF) after the core clock's when its gate hung on the root
# buffer's output, and the scan paths between the two domains took over
# 4,300 hold buffers before repair gave up (RSZ-0060). The gate is tried on
# each net of the root chain, from the root's output back to the clock
# input, and left where the two means at FF are closest.

proc control_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                lappend registers [$inst getName]
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $registers
}

proc mean_fast_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_min_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

proc place_control_gate {} {
    set block [ord::get_db_block]
    set gate ""
    foreach inst [$block getInsts] {
        if {[string match *u_ctrl_clock_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            set gate $inst
        }
    }
    set control {}
    foreach name [control_registers $gate] {
        dict set control $name 1
    }
    set control_pins {}
    set core_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match SDF* $master] && ![string match DFF* $master]} {
            continue
        }
        if {[dict exists $control [get_full_name $cell]]} {
            lappend control_pins $pin
        } else {
            lappend core_pins $pin
        }
    }

    # Nets of the root chain, latest first
    set root [$block findInst clkbuf_0_clk]
    set taps [list [[$root findITerm Y] getNet]]
    set net [[$root findITerm A] getNet]
    while {1} {
        lappend taps $net
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_balance_* [$driver getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }

    set best ""
    foreach tap $taps {
        set input [$gate findITerm CLK]
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        set late [expr {[mean_fast_arrival $control_pins] - [mean_fast_arrival $core_pins]}]
        utl::info FLW 167 [format "Control registers after the core registers by %.1f ps (FF) with the gate on %s." \
            $late [$tap getName]]
        if {$best eq "" || abs($late) < $best_late} {
            set best $tap
            set best_late [expr {abs($late)}]
        }
    }
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    utl::info FLW 168 "Control clock gate joined at [$best getName] ([llength $control_pins] registers)."
}

# ----------------------------------------------------------------------------
# Gated leaves that reach far
# ----------------------------------------------------------------------------
# The common tree stage splits only the register tree's leaves. A leaf behind
# a clock gate reached 68 um from its buffer, and its last register had
# 62.1 ps of clock-pin slew at TT against 60 (run top-9). Its registers beyond
# 40 um move to buffers at their centres, as on the register tree.
proc split_gated_leaves {} {
    set block [ord::get_db_block]
    set reach [expr {40 * [$block getDbUnitsPerMicron]}]
    set split 0
    foreach driver [$block getInsts] {
        set name [$driver getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]
            || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set leaf_net [[$driver findITerm Y] getNet]
        lassign [$driver getLocation] driver_x driver_y
        set far {}
        foreach sink [$leaf_net getITerms] {
            if {[[$sink getMTerm] getName] ne "CLK"
                || ![regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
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
        incr split [split_far $name $driver $far]
    }
    utl::info FLW 169 "$split buffers added for registers more than 40 um from their gated leaf buffer."
}

# ----------------------------------------------------------------------------
# Leaf buffers at their registers' centre
# ----------------------------------------------------------------------------
# The trees behind the clock gates end in buffers that stay at their branch
# points, 10 to 17 um from the centre of the registers that they drive. A
# leaf routes on the signal layers, and one such leaf of the sample banks
# reached 62.0 ps of clock-pin slew at TT against 60 through a 50 um run of
# M2 and M3 (run top-14). A buffer that drives registers, and no clock gate
# or block, is moved to the centre of its sinks when it stands more than
# 4 um from it, before the tree is repaired and balanced.
proc centre_leaf_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach driver [$block getInsts] {
        if {![string match clkbuf_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        set registers 0
        foreach sink [[[$driver findITerm Y] getNet] getITerms] {
            if {[$sink isOutputSignal]} {
                continue
            }
            set master [[$sink getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                set registers 0
                break
            }
            if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
                incr registers
            }
            lassign [pin_centre $sink] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$registers < 2} {
            continue
        }
        set box [$driver getBBox]
        set x [expr {$sum_x / $count - [$box getDX] / 2}]
        set y [expr {$sum_y / $count - [$box getDY] / 2}]
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 4 * $dbu} {
            continue
        }
        $driver setLocation $x $y
        incr moved
    }
    utl::info FLW 177 "$moved leaf buffers moved to the centre of their registers."
}
