# ============================================================================
# scan_enable.tcl    Buffer tree of scan_en by location
# ============================================================================
# scan_en reaches every scan flop and clock gate. Left to repair_design, its
# net was buffered to the slew limit and no further, and the SE pins then
# missed it once the core was widened (0.34 ns at FF, run part-7). The tree
# is built here after placement: the sinks are split in two along the longer
# side of their box until each group is small, each group gets a buffer at
# its centre, and the buffers are grouped again in the same way up to the
# port's input buffer.

proc split_by_location {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_location [lrange $sorted $half end] $limit]]
}

proc term_location {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_scan_enable_tree {port_name leaf_size branch_size} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        utl::error FLW 170 "No port $port_name for the scan enable tree."
    }

    # The sinks hang on the port's input buffer.
    set port_net [$bterm getNet]
    set driver ""
    foreach term [$port_net getITerms] {
        if {[$term isInputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || [llength [$port_net getITerms]] != 1} {
        utl::error FLW 171 "$port_name does not drive exactly one input buffer."
    }
    # Timing-driven placement has already buffered the net. Its buffers are
    # removed, and every sink is gathered onto the input buffer's net.
    set net [[$driver findITerm Y] getNet]
    set sinks {}
    set placed_buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                lappend nets $output
                lappend placed_buffers $inst $output
            } else {
                lappend sinks $term
            }
        }
    }
    foreach {inst output} $placed_buffers {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set removed [expr {[llength $placed_buffers] / 2}]
    set items {}
    foreach term $sinks {
        if {[$term getNet] ne $net} {
            $term connect $net
        }
        lappend items [concat [list $term] [term_location $term]]
    }

    set leaf_master   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set branch_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set level 0
    set buffers 0
    set master $leaf_master
    set limit $leaf_size
    while {[llength $items] > $branch_size} {
        set next {}
        set group_index 0
        foreach group [split_by_location $items $limit] {
            set name scan_enable_${level}_$group_index
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block ${name}_net]
            set x 0
            set y 0
            foreach item $group {
                lassign $item term item_x item_y
                $term disconnect
                $term connect $group_net
                incr x $item_x
                incr y $item_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $group_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr group_index
            incr buffers
        }
        set items $next
        set master $branch_master
        set limit $branch_size
        incr level
    }
    utl::info FLW 172 "Scan enable tree: $removed placement buffers removed, [llength $sinks] sinks,\
        $buffers buffers in $level levels below [$driver getName]."
}
