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
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        if {[regexp {u_part_clock_gate(\d)} $name -> index]} {
            set pin [[$block findInst u_part$index] findITerm clk]
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {[[[$block findInst u_part$index] getBBox] yMin] - round(3.0 * $dbu)}]
            $inst setLocation $x $y
            lappend gates $inst partition
        } elseif {[string match *u_ctrl_clock_gate* $name]} {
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
