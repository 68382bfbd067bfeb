# ============================================================================
# check_floorplan.tcl    Placed partition against its floorplan and scan plan
# ============================================================================

# The placed database and the flow folder can be pointed elsewhere, so that a
# wrong setting can be shown to fail.
set level_dir  [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "build/ulc_part"}]
set level_flow [expr {[info exists ::env(LEVEL_FLOW)] ? $::env(LEVEL_FLOW) : "flow/ulc_part"}]

read_db $level_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-26s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-26s %s" $name $detail]
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Value of 'set NAME VALUE' or 'NAME=VALUE' in a flow file
proc setting {file pattern} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line $pattern $text -> value]} {
        return ""
    }
    return $value
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as sign-off counts it. The plan is 54%
# in the final database. The floorplan sizes the core for 54% with 7% of
# growth of the cell area still to come, so placement starts near 51.5%, and
# placement may add buffers up to 60%.
set planned [setting $level_flow/floorplan.tcl {^set utilization\s+(\S+)}]
verdict [expr {$planned ne "" && abs($planned - 0.54) < 0.005}] "utilization setting" \
    "floorplan target $planned, plan 0.54"

set used 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {$utilization >= 50.0 && $utilization <= 60.0}] "placed utilization" \
    [format "%.1f%% of %.0f um2 (bounds 50 to 60%%)" $utilization $core_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# North side: flush with the core's north edge, or stacked under a macro
# within 4 um that is. Pins face the core's centre.
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set stack_gap [expr {round(4.0 * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    set top  [$box yMax]
    foreach other [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $macros] {
        set above [$other getBBox]
        if {[$above xMin] == [$box xMin] && [$above yMin] >= $top && [$above yMin] - $top <= $stack_gap} {
            set top [$above yMax]
        }
    }
    # The macros stand on the 48 nm track grid, up to one pitch below the edge.
    verdict [expr {[$core yMax] - $top >= 0 && [$core yMax] - $top < round(0.048 * $dbu)}] "macro north $name" \
        [format "top edge at %.3f um, column top %.3f um, core top %.3f um" \
            [um [$box yMax]] [um $top] [um [$core yMax]]]

    set pin_x {}
    foreach term [$macro getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$term getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set pin_x [lsort -integer -unique $pin_x]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set west [expr {[lindex $pin_x end] < $middle}]
    set east [expr {[lindex $pin_x 0] > $middle}]
    set facing [expr {($east && $core_x > [$box xMax]) || ($west && $core_x < [$box xMin])}]
    verdict $facing "macro pins $name" \
        "[$macro getOrient], pins on the [expr {$east ? "east" : ($west ? "west" : "mixed")}] edge"

    lassign [$macro getOrigin] x y
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    verdict [expr {$x % $grid == 0 && $y % $grid == 0 && [$macro getPlacementStatus] eq "FIRM"}] \
        "macro grid $name" "origin [um $x] [um $y] um, [$macro getPlacementStatus]"
}

# Keep-outs
# No row and no cell within 2 um of a macro.
set halo [expr {round(2.0 * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            incr intruders
        }
    }
    foreach inst $cells {
        set area [$inst getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "macro halos" "$intruders rows or cells inside the 2 um halos"

# Short rows
# A row under 14 um beside a macro gets no tap, so none may be left.
set short 0
set untapped 0
set tapped_rows {}
foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
        set area [$inst getBBox]
        dict lappend tapped_rows [$area yMin] [list [$area xMin] [$area xMax]]
    }
}
foreach row [$block getRows] {
    set area [$row getBBox]
    if {[um [$area dx]] < 14.0} {
        incr short
    }
    set found 0
    if {[dict exists $tapped_rows [$area yMin]]} {
        foreach span [dict get $tapped_rows [$area yMin]] {
            if {[lindex $span 0] >= [$area xMin] && [lindex $span 1] <= [$area xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr untapped
    }
}
verdict [expr {$short == 0 && $untapped == 0}] "rows and taps" \
    "[llength [$block getRows]] rows, $short under 14 um, $untapped without a tap"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins on the south edge on M5, supply pins on M6.
set wrong_signal {}
set wrong_supply {}
set signal_count 0
foreach term [$block getBTerms] {
    set kind [$term getSigType]
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$kind in {POWER GROUND}} {
                if {$layer ne "M6"} {
                    lappend wrong_supply [$term getName]
                }
            } elseif {$layer ne "M5" || [$shape yMin] != [$die yMin]} {
                lappend wrong_signal [$term getName]
            }
        }
    }
    if {$kind ni {POWER GROUND}} {
        incr signal_count
    }
}
verdict [expr {![llength $wrong_signal]}] "signal pins south M5" \
    "$signal_count pins, [llength $wrong_signal] elsewhere [lrange [lsort -unique $wrong_signal] 0 4]"
verdict [expr {![llength $wrong_supply]}] "supply pins M6" \
    "[llength [lsort -unique $wrong_supply]] supply pins off M6"

# Pin order
# Tracker pins west of the clock, lane pins east of it.
proc pin_x {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$term getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set clock_x [pin_x clk]
set order_ok [expr {[pin_x {snp_meas[31]}] < $clock_x && [pin_x {cfg_p_dh[15]}] < $clock_x
    && [pin_x {feed_sample0[0]}] > $clock_x && [pin_x {res_data1[31]}] > $clock_x
    && [pin_x {feed_sample0[23]}] < [pin_x {res_data0[0]}]
    && [pin_x {res_data0[31]}] < [pin_x {feed_sample1[0]}]}]
verdict $order_ok "pin order" "tracker side west of clk, lanes east, lane 0 before lane 1"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The partition routes M1 to M6.
set signal_layers [setting $level_flow/config.mk {SIGNAL_LAYERS=(\S+)}]
set clock_layers  [setting $level_flow/config.mk {CLOCK_LAYERS=(\S+)}]
verdict [expr {[string match *-M6 $signal_layers] && [string match *-M6 $clock_layers]}] \
    "routing layers setting" "signal $signal_layers, clock $clock_layers"

set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
                incr high
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 6} {
                incr high
            }
        }
    }
}
verdict [expr {$high == 0}] "no metal above M6" "$high shapes above M6"

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

set slvt 0
set logic 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr logic
    if {[string match *_SL $name]} {
        incr slvt
    }
}
verdict [expr {$slvt <= 0.25 * $logic}] "SLVT share" \
    [format "%d of %d cells, %.1f%% (at most 25%%)" $slvt $logic [expr {100.0 * $slvt / max(1, $logic)}]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop is a scan flop whose SE is scan_en, and every clock gate opens
# with scan_en. The flow buffers scan_en, so its nets are followed through
# the buffers from the port. The chains are stitched after global placement:
# no SI takes its own flop's QN, and each scan_in drives one pin.
set scan_enable {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend scan_enable $net
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend frontier [$out getNet]
                }
            }
        }
    }
}
set scan 0
set plain {}
set loose {}
set gates 0
set closed {}
set own_si 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan
        if {[[$inst findITerm SE] getNet] ni $scan_enable} {
            lappend loose [$inst getName]
        }
        if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
            incr own_si
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        lappend plain [$inst getName]
    } elseif {[string match ICG* $name]} {
        incr gates
        if {[[$inst findITerm SE] getNet] ni $scan_enable} {
            lappend closed [$inst getName]
        }
    }
}
verdict [expr {$scan > 0 && ![llength $plain]}] "scan flops" \
    "$scan SDFH flops, [llength $plain] other sequential cells [lrange $plain 0 2]"
verdict [expr {![llength $loose]}] "scan enable" "[llength $loose] scan flops with SE off scan_en"
verdict [expr {![llength $closed]}] "clock gate test enable" \
    "$gates gates, [llength $closed] with SE off scan_en"

set ports 0
foreach bit {0 1 2 3} {
    foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        if {[$block findBTerm $port] ne "NULL"} {
            incr ports
        }
    }
}
verdict [expr {$ports == 8}] "scan ports" "$ports of 8 chain ports (4 chains)"

set loads 0
foreach bit {0 1 2 3} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {$net ne "NULL"} {
        incr loads [llength [$net getITerms]]
    }
}
verdict [expr {$own_si == 0 && $loads == 4}] "scan chains" \
    "$own_si flops take their own QN, scan_in drives $loads pins (stitched: 0 and 4)"

puts ""
puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
