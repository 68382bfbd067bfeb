# ============================================================================
# bumps.tcl    Supply bump map of the top and its feed points
# ============================================================================

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# Bumps stand on a 50 um grid centred on the die. With 16 um pads the die
# takes eight columns and four rows. The south row lies over the band and
# alternates VDD and VSS. The three rows over the partitions alternate
# VDD_TRK and VSS, shifted by one column from row to row, so every partition
# gets three bumps of each.

set bump_pitch 50.0
set bump_pad   16.0
set bump_rows {
    {VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS}
    {VSS     VDD_TRK VSS     VDD_TRK VSS     VDD_TRK VSS     VDD_TRK}
    {VDD_TRK VSS     VDD_TRK VSS     VDD_TRK VSS     VDD_TRK VSS}
    {VSS     VDD_TRK VSS     VDD_TRK VSS     VDD_TRK VSS     VDD_TRK}
}

# {net x y} for every bump, rows from south to north
proc bump_list {} {
    global bump_pitch bump_rows
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set y [expr {([$die dy] / double($dbu) - ([llength $bump_rows] - 1) * $bump_pitch) / 2}]
    set bumps {}
    foreach nets $bump_rows {
        set x [expr {([$die dx] / double($dbu) - ([llength $nets] - 1) * $bump_pitch) / 2}]
        foreach net $nets {
            lappend bumps [list $net $x $y]
            set x [expr {$x + $bump_pitch}]
        }
        set y [expr {$y + $bump_pitch}]
    }
    return $bumps
}

# Every pad lies on the die, VDD pads over the band and VDD_TRK pads over a
# partition.
proc check_bumps {} {
    global bump_pad
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set half  [expr {$bump_pad / 2}]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ulc_part"} {
            set box [$inst getBBox]
            lappend partitions [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {$value / double($dbu)}
            }]
        }
    }
    set band_top [tcl::mathfunc::min {*}[lmap partition $partitions {lindex $partition 1}]]
    set faults 0
    foreach bump [bump_list] {
        lassign $bump net x y
        if {$x - $half < 0 || $y - $half < 0
            || $x + $half > [$die xMax] / double($dbu) || $y + $half > [$die yMax] / double($dbu)} {
            utl::warn FLW 221 [format "Bump %s at (%.3f, %.3f) leaves the die." $net $x $y]
            incr faults
        }
        set over_partition 0
        foreach partition $partitions {
            lassign $partition x0 y0 x1 y1
            if {$x - $half >= $x0 && $x + $half <= $x1 && $y - $half >= $y0 && $y + $half <= $y1} {
                set over_partition 1
            }
        }
        if {($net eq "VDD" && $y + $half > $band_top) || ($net eq "VDD_TRK" && !$over_partition)} {
            utl::warn FLW 222 [format "Bump %s at (%.3f, %.3f) is not over its load." $net $x $y]
            incr faults
        }
    }
    if {$faults} {
        utl::error FLW 223 "$faults bumps are misplaced."
    }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# A bump feeds the M9 straps of its net under its 16 um pad. Each strap under
# the pad gets four points, 4 um apart along the strap, so that the pad's width
# is seen by the drop analysis.

# {x y} points in um for one net, from the M9 wires of the open block
proc bump_points {net_name} {
    global bump_pad
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [$block findNet $net_name]
    set half  [expr {$bump_pad / 2}]
    set points {}
    foreach bump [bump_list] {
        lassign $bump name x y
        if {$name ne $net_name} {
            continue
        }
        set found 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                set x0 [expr {double([$box xMin]) / $dbu}]
                set x1 [expr {double([$box xMax]) / $dbu}]
                set y0 [expr {double([$box yMin]) / $dbu}]
                set y1 [expr {double([$box yMax]) / $dbu}]
                if {$x1 <= $x - $half || $x0 >= $x + $half || $y1 <= $y - $half || $y0 >= $y + $half} {
                    continue
                }
                set xc [expr {($x0 + $x1) / 2}]
                foreach dy {-6.0 -2.0 2.0 6.0} {
                    set yp [expr {$y + $dy}]
                    if {$yp > $y0 && $yp < $y1} {
                        lappend points [list [format %.3f $xc] [format %.3f $yp]]
                        incr found
                    }
                }
            }
        }
        if {!$found} {
            utl::error FLW 220 "Bump $net_name at ($x, $y) finds no M9 strap of its net."
        }
    }
    return $points
}

# Feed points as a [power] fragment of the sign-off configuration
proc write_bump_sources {file nets} {
    set out [open $file w]
    set rule "# [string repeat = 76]"
    puts $out "$rule\n# bumps.toml    Bump feed points of ulc_top, written by make top-bumps\n$rule"
    puts $out "\[power\]"
    foreach net $nets {
        set items [lmap point [bump_points $net] {format {["M9", %s, %s]} {*}$point}]
        puts $out "sources.$net = \[\n    [join $items ",\n    "]\n\]"
    }
    close $out
}
