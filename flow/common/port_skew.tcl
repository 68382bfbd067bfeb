# ============================================================================
# port_skew.tcl    Port registers moved onto a leaf nearer the mean arrival
# ============================================================================
# Sign-off holds the registers on port paths within 5% of the period
# (62.5 ps) of the mean clock arrival of all registers, at every corner. In
# run top-9 the register of ctrl_phase sat on a leaf whose buffer stood 84 um
# from its branch buffer, behind 55 ps of wire at FF, and it was clocked
# 63.6 ps after the mean. The tree builder gives the top's 48 register leaves
# only four branch buffers across the die, so such a leaf is not rare.
#
# On the routed database, with the extracted parasitics read and one corner
# loaded, a port register more than ECO_SKEW_LIMIT ps from the mean is
# joined to the leaf whose registers are clocked nearest the mean, among the
# leaves whose buffer lies within 30 um of it and that hang behind the same
# clock gate or port. Sourced by eco.tcl.
#
# ECO_SKEW_CLOCK names the clock and ECO_SKEW_PORTS the ports whose paths
# count (glob patterns).

proc port_registers {patterns} {
    set registers {}
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
            dict set registers [get_full_name $cell] 1
        }
    }
    if {[llength $outputs]} {
        foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
            dict set registers [get_full_name $cell] 1
        }
    }
    return $registers
}

# clock_source NET: the first driver up the tree that is not a buffer (a
# clock gate), or the clock port. A register joins only a leaf that has the
# same source, so that no register moves behind another enable.
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return "port [$net getName]"
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return "cell [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return "open [$driver getName]"
        }
    }
}

# port_skew_moves CLOCK PATTERNS LIMIT_PS: a list of {register clock iterm,
# leaf net} to join
proc port_skew_moves {clock patterns limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {30 * $dbu}]

    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
        utl::error FLW 172 "Port skew needs one corner loaded; found [dict size $means]."
    }
    set mean [expr {[lindex [dict values $means] 0] * 1e12}]

    # Arrival of each register in ps, and the mean arrival of each leaf net
    set arrival {}
    set leaf_sum {}
    set leaf_count {}
    dict for {pin corners} $pins {
        set time [expr {[lindex [dict values $corners] 0] * 1e12}]
        set term [sta::sta_to_db_pin $pin]
        set net [$term getNet]
        dict set arrival [get_full_name [$pin instance]] [list $time $term]
        dict incr leaf_count [$net getName]
        if {![dict exists $leaf_sum [$net getName]]} {
            dict set leaf_sum [$net getName] 0.0
        }
        dict set leaf_sum [$net getName] [expr {[dict get $leaf_sum [$net getName]] + $time}]
    }
    set leaves {}
    dict for {net_name count} $leaf_count {
        set net [$block findNet $net_name]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] x y
        lappend leaves [list $net [expr {[dict get $leaf_sum $net_name] / $count}] $x $y [clock_source $net]]
    }

    set registers [port_registers $patterns]
    set moves {}
    set worst 0.0
    foreach register [dict keys $registers] {
        if {![dict exists $arrival $register]} {
            continue
        }
        lassign [dict get $arrival $register] time term
        set offset [expr {$time - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) <= $limit} {
            continue
        }
        set box [$term getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set source [clock_source [$term getNet]]
        set best ""
        set best_offset $offset
        foreach leaf $leaves {
            lassign $leaf net leaf_time x y leaf_source
            if {$net eq [$term getNet] || $leaf_source ne $source || abs($x - $px) + abs($y - $py) > $reach} {
                continue
            }
            if {abs($leaf_time - $mean) < abs($best_offset)} {
                set best $net
                set best_offset [expr {$leaf_time - $mean}]
            }
        }
        if {$best eq "" || abs($best_offset) > abs($offset) - 10} {
            utl::warn FLW 173 [format "%s: %+.1f ps from the mean arrival and no leaf within 30 um is nearer." \
                $register $offset]
            continue
        }
        utl::info FLW 174 [format "%s: %+.1f ps from the mean arrival, joined to %s (%+.1f ps)." \
            $register $offset [$best getName] $best_offset]
        lappend moves $term $best
    }
    utl::info FLW 175 [format "Port registers of %s: %d, mean arrival %.1f ps, farthest %+.1f ps, %d to move." \
        $clock [dict size $registers] $mean $worst [expr {[llength $moves] / 2}]]
    return $moves
}
