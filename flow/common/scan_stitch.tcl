# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains of the level
if {$::env(DESIGN) eq "ulc_top"} {
    set chains {16 17 18 19}
} else {
    set chains {0 1 2 3}
}

# Geometry and netlist helpers
proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_centre {port} {
    centre [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc through_buffers {net} {
    while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Cell at a point, pulled into the core
proc add_cell {master_name name x y} {
    global dbu
    set block  [ord::get_db_block]
    set cell   [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set master [$cell getMaster]
    set core   [$block getCoreArea]
    set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

# ----------------------------------------------------------------------------
# Scan flops and synchronizers
# ----------------------------------------------------------------------------

# State of an earlier source
unset -nocomplain location chain_of chain

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx\d+_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
        set location($inst) [centre [$inst getBBox]]
    }
}
set flop_count [llength $flops]
if {$flop_count < [llength $chains]} {
    utl::error FLW 410 "Only $flop_count scan flops for [llength $chains] chains."
}

# Synchronizer pairs
# Synthesis names the second stage after the signal that it drives, so it is
# found by following the first stage's QN through inverters and buffers to a
# D pin. SI pins are passed over, since they are not part of the function.
set partner [dict create]
foreach first $flops {
    if {![regexp {\.stage1(\$|$)} [$first getName]]} {
        continue
    }
    set nets [list [[$first findITerm QN] getNet]]
    set found {}
    for {set hop 0} {$hop < 4 && [llength $nets]} {incr hop} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {[info exists location($inst)]} {
                    if {$pin eq "D"} {
                        lappend found $inst
                    }
                } elseif {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend next [output_net $inst]
                } else {
                    lappend found $inst
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1 || ![info exists location([lindex $found 0])]} {
        utl::error FLW 411 "[$first getName] does not drive exactly one second stage."
    }
    dict set partner $first [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# A level whose scan outputs are no longer tied low is already stitched and
# is only traced and reported again, for a later stage after its repairs.

set tied {}
foreach k $chains {
    set driver [driver_of [[$block findBTerm scan_out\[$k\]] getNet]]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend tied $k
    }
}
if {[llength $tied] && [llength $tied] != [llength $chains]} {
    utl::error FLW 412 "Only scan outputs $tied are still tied."
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# All scan pins of a level sit close together on one edge, so the flops are
# cut into wedges around them. A chain runs out through one half of its wedge
# and back through the other.

# Pin centre and heading into the die
set anchor_x 0.0
set anchor_y 0.0
foreach k $chains {
    foreach port [list scan_in\[$k\] scan_out\[$k\]] {
        lassign [port_centre $port] x y
        set anchor_x [expr {$anchor_x + $x / (2.0 * [llength $chains])}]
        set anchor_y [expr {$anchor_y + $y / (2.0 * [llength $chains])}]
    }
}
lassign [centre [$block getDieArea]] centre_x centre_y
set heading [expr {atan2($centre_y - $anchor_y, $centre_x - $anchor_x)}]
set pi [expr {acos(-1.0)}]

# Units by angle
# A synchronizer pair is one unit at the place of its first stage.
set seconds [dict values $partner]
set units {}
set low_x Inf
set low_y Inf
set high_x -Inf
set high_y -Inf
foreach inst $flops {
    lassign $location($inst) x y
    set low_x  [expr {min($low_x, $x)}]
    set low_y  [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
    if {$inst in $seconds} {
        continue
    }
    set members [list $inst]
    if {[dict exists $partner $inst]} {
        lappend members [dict get $partner $inst]
    }
    set angle [expr {atan2($y - $anchor_y, $x - $anchor_x) - $heading}]
    if {$angle > $pi} {
        set angle [expr {$angle - 2.0 * $pi}]
    } elseif {$angle <= -$pi} {
        set angle [expr {$angle + 2.0 * $pi}]
    }
    lappend units [list $angle [expr {hypot($x - $anchor_x, $y - $anchor_y)}] $members]
}
set units [lsort -real -index 0 $units]

# Equal counts
# A synchronizer pair that does not fit in the last place of a chain moves on
# to the next chain, so the lengths still differ by one at most.
set base  [expr {$flop_count / [llength $chains]}]
set extra [expr {$flop_count % [llength $chains]}]
set queue $units
set wedges {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set room [expr {$base + ($index < $extra)}]
    set wedge {}
    set held {}
    while {$room > 0 && [llength $queue]} {
        set queue [lassign $queue unit]
        set size [llength [lindex $unit 2]]
        if {$size <= $room} {
            lappend wedge $unit
            incr room -$size
        } else {
            lappend held $unit
        }
    }
    if {$room != 0} {
        utl::error FLW 413 "Scan flops cannot be shared equally between the chains."
    }
    set queue [concat $held $queue]
    lappend wedges $wedge
}

# ----------------------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------------------
# Bands of distance from the pins are swept across the half wedge in turn,
# and the outermost band runs toward the turn. A band width of sqrt(3 A / N)
# gives the least serpentine wire for N flops spread evenly over area A.

set band_width [expr {sqrt(3.0 * ($high_x - $low_x) * ($high_y - $low_y) / $flop_count)}]

proc serpentine {units band_width direction} {
    set outer 0
    foreach unit $units {
        set outer [expr {max($outer, int([lindex $unit 1] / $band_width))}]
    }
    set rows {}
    foreach unit $units {
        lassign $unit angle radius members
        set band [expr {int($radius / $band_width)}]
        lappend rows [list $band [expr {($outer - $band) % 2 ? -$angle : $angle}] $members]
    }
    set order {}
    foreach row [lsort -integer -index 0 $direction [lsort -real -index 1 $rows]] {
        lappend order {*}[lindex $row 2]
    }
    return $order
}

foreach k $chains wedge $wedges {
    set half [expr {[llength $wedge] / 2}]
    set order($k) [concat \
        [serpentine [lrange $wedge 0 [expr {$half - 1}]] $band_width -increasing] \
        [serpentine [lrange $wedge $half end] $band_width -decreasing]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# buffer_ports passes over an input with no load and an output driven by a tie
# cell, so a scan port that arrives here without its buffer gets one. A new
# scan_out buffer is placed beside the last flop, because the wire out to the
# pin would otherwise load that flop's functional net.
#
# Each chain leaves through an AND with scan_en, because its last flop is a
# functional register and often one without reset. scan_out then stays low
# outside shift, as in the RTL, and is known from reset on.

foreach k $tied {
    # Scan input
    set input_port scan_in\[$k\]
    set input_net  [[$block findBTerm $input_port] getNet]
    set loads [$input_net getITerms]
    if {![llength $loads]} {
        set buffer [add_cell BUFx2_ASAP7_75t_L scan_in_buffer_$k {*}[port_centre $input_port]]
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect [odb::dbNet_create $block scan_in_buffered_$k]
    } elseif {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
    } else {
        utl::error FLW 414 "$input_port already drives logic."
    }
    set net [output_net $buffer]

    # Flops in order
    foreach inst $order($k) {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # Tie removed from the scan output
    set output_port scan_out\[$k\]
    set output_net  [[$block findBTerm $output_port] getNet]
    set driver [[driver_of $output_net] getInst]
    if {[is_buffer $driver]} {
        set buffer $driver
        set tie_net [[$buffer findITerm A] getNet]
        set tie [[driver_of $tie_net] getInst]
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $tie
        if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
            odb::dbNet_destroy $tie_net
        }
    } else {
        odb::dbInst_destroy $driver
        set buffer [add_cell BUFx2_ASAP7_75t_L scan_out_buffer_$k {*}$location([lindex $order($k) end])]
        [$buffer findITerm Y] connect $output_net
    }

    # Output gate
    set last [lindex $order($k) end]
    set gate [add_cell AND2x2_ASAP7_75t_L scan_out_gate_$k {*}$location($last)]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$last findITerm SE] getNet]
    [$gate findITerm Y] connect [odb::dbNet_create $block scan_out_gated_$k]
    [$buffer findITerm A] connect [output_net $gate]
}

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# Walk back from scan_out, through the output gate once

set scan_enable [[$block findBTerm scan_en] getNet]
set faults {}
foreach k $chains {
    set input_net [[$block findBTerm scan_in\[$k\]] getNet]
    set net [[$block findBTerm scan_out\[$k\]] getNet]
    set traced {}
    set gated 0
    while {$net ne $input_net} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            lappend faults "chain $k is broken at net [$net getName]"
            break
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {!$gated && ![llength $traced] && [$inst getName] eq "scan_out_gate_$k"
            && [through_buffers [[$inst findITerm B] getNet]] eq $scan_enable} {
            set gated 1
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {!$gated} {
            lappend faults "scan_out\[$k\] is not gated by scan_en"
            set gated 1
        }
        if {![info exists location($inst)] || [[$driver getMTerm] getName] ne "QN"} {
            lappend faults "chain $k is broken at [$inst getName]"
            break
        }
        if {[info exists chain_of($inst)] && $chain_of($inst) == $k} {
            lappend faults "chain $k loops back to [$inst getName]"
            break
        }
        if {[info exists chain_of($inst)]} {
            lappend faults "[$inst getName] is in chain $chain_of($inst) and in chain $k"
            break
        }
        set chain_of($inst) $k
        set traced [linsert $traced 0 $inst]
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $k is broken at the SI of [$inst getName]"
            break
        }
    }
    set chain($k) $traced
}

# Flops in no chain
set missing {}
foreach inst $flops {
    if {![info exists chain_of($inst)]} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing]} {
    lappend faults "[llength $missing] scan flops are in no chain, the first being [lindex $missing 0]"
}

# Second stage after first
foreach k $chains {
    set members $chain($k)
    foreach first [dict keys $partner] {
        set position [lsearch -exact $members $first]
        if {$position >= 0 && [lindex $members [expr {$position + 1}]] ne [dict get $partner $first]} {
            lappend faults "[$first getName] is not followed by its second stage in chain $k"
        }
    }
}

# Equal lengths
set lengths [lmap k $chains {llength $chain($k)}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "chain lengths $lengths differ by more than one"
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        utl::warn FLW 415 "Scan: $fault."
    }
    utl::error FLW 416 "Scan chains are not intact, see the FLW-0415 warnings above."
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Wire estimated centre to centre, pin to pin, Manhattan

set reports $::env(LEVEL_DIR)/reports
set table [open $reports/scan_chains.txt w]
set listing [open $reports/scan_chains.tsv w]
puts $table "# Scan chains of $::env(DESIGN), written by flow/common/scan_stitch.tcl"
puts $table ""
puts $table [format "%-5s  %-12s  %-13s  %6s  %9s  %-48s  %s" \
    Chain Input Output Length "Wire (um)" "First flop" "Last flop"]
puts $listing "# Scan chains of $::env(DESIGN), written by flow/common/scan_stitch.tcl"
puts $listing "chain\tposition\tinstance"

set total_wire 0.0
foreach k $chains {
    lassign [port_centre scan_in\[$k\]] last_x last_y
    set wire 0.0
    set position 0
    foreach inst $chain($k) {
        lassign [centre [$inst getBBox]] x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        puts $listing "$k\t$position\t[$inst getName]"
        incr position
    }
    lassign [port_centre scan_out\[$k\]] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set total_wire [expr {$total_wire + $wire}]
    puts $table [format "%-5s  %-12s  %-13s  %6d  %9.1f  %-48s  %s" $k scan_in\[$k\] scan_out\[$k\] \
        [llength $chain($k)] $wire [[lindex $chain($k) 0] getName] [[lindex $chain($k) end] getName]]
}
close $table
close $listing

utl::info FLW 401 [format "Scan: %s %d chains of %s flops, %.0f um of chain wire estimated." \
    [expr {[llength $tied] ? "stitched" : "traced"}] [llength $chains] [join $lengths /] $total_wire]
