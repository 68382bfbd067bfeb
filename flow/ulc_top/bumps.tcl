# ============================================================================
# bumps.tcl    Supply bump map of the top and its feed points
# ============================================================================

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# Bumps stand on a 50 um grid, centred on the die in x. The row over the band
# alternates VDD and VSS, and the two rows over the partitions alternate
# VDD_TRK and VSS, shifted by one column from row to row.

set bump_pitch 50.0
set bump_pad   16.0
set bump_rows {
    25.0  {VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS}
    75.0  {VDD_TRK VSS     VDD_TRK VSS     VDD_TRK VSS     VDD_TRK VSS}
    125.0 {VSS     VDD_TRK VSS     VDD_TRK VSS     VDD_TRK VSS     VDD_TRK}
}

# {net x y} for every bump
proc bump_list {} {
    global bump_pitch bump_rows
    set block [ord::get_db_block]
    set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
    set bumps {}
    foreach {y nets} $bump_rows {
        set x [expr {($die_width - ([llength $nets] - 1) * $bump_pitch) / 2}]
        foreach net $nets {
            lappend bumps [list $net $x $y]
            set x [expr {$x + $bump_pitch}]
        }
    }
    return $bumps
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
    puts $out "$rule\n# bumps.toml    Supply bump feed points of ulc_top\n$rule"
    puts $out "\[power\]"
    foreach net $nets {
        set items [lmap point [bump_points $net] {format {["M9", %s, %s]} {*}$point}]
        puts $out "sources.$net = \[\n    [join $items ",\n    "]\n\]"
    }
    close $out
}
