# ============================================================================
# measure_layout.tcl    SLVT share, utilization and channel widths
# ============================================================================

set design   $::env(DESIGN)
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "build/$design/6_final.odb"}]
set report   [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/measure/${design}_layout.txt"}]

set slvt_limit    [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]
set util_limit    [expr {[info exists ::env(UTILIZATION_LIMIT_PCT)] ? $::env(UTILIZATION_LIMIT_PCT) : 54.0}]
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT_UM)] ? $::env(CHANNEL_LIMIT_UM) : 10.0}]

if {$design ni {ulc_part ulc_top}} {
    error "DESIGN is $design, not ulc_part or ulc_top"
}

set lines {}
set failed 0

proc note {text} {
    global lines
    puts $text
    lappend lines $text
}

proc verdict {ok name value detail} {
    global failed
    if {!$ok} {
        incr failed
    }
    note [format "%-4s  %-22s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $detail]
}

proc load_block {path} {
    if {![file isfile $path]} {
        error "database $path is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        error "database $path holds no block"
    }
    return $block
}

# Standard cells and SLVT cells of one block
# Fill and decap (class CORE SPACER in this kit), taps, end caps and antenna
# cells are left out, and so are macros. Tie cells are counted.
proc count_cells {block} {
    set cells 0
    set slvt 0
    set skipped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        if {![$master isCore]} {
            continue
        }
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            incr skipped
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    return [list $cells $slvt $skipped]
}

proc percent {part whole} {
    return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

set block [load_block $stage_db]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $design} {
    error "$stage_db holds [$block getName], not $design"
}

note "measure_layout: $design from $stage_db"
note ""

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

lassign [count_cells $block] cells slvt skipped
if {$cells == 0} {
    error "$stage_db holds no standard cell"
}
set share [percent $slvt $cells]
verdict [expr {$share <= $slvt_limit}] "SLVT share $design" [format "%.2f%%" $share] \
    [format "%d of %d cells, limit %.1f%%, %d fill, decap and tap cells left out" $slvt $cells $slvt_limit $skipped]

# The block counts the top once and the partition once for each instance.
if {$design eq "ulc_top"} {
    set part_db [expr {[info exists ::env(PART_DB)] ? $::env(PART_DB) : "build/ulc_part/6_final.odb"}]
    set part_block [load_block $part_db]
    set part_name [$part_block getName]

    set copies 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $part_name} {
            set abstract [$inst getMaster]
            incr copies
        }
    }
    if {$copies != 4} {
        error "$stage_db holds $copies instances of $part_name, not 4"
    }

    # The partition database must be the one whose abstract the top placed.
    set outline [$part_block getDieArea]
    if {[$abstract getWidth] != [$outline dx] || [$abstract getHeight] != [$outline dy]} {
        error [format "%s is %.3f x %.3f um, the abstract in the top %.3f x %.3f um" $part_db \
            [expr {double([$outline dx]) / $dbu}] [expr {double([$outline dy]) / $dbu}] \
            [expr {double([$abstract getWidth]) / $dbu}] [expr {double([$abstract getHeight]) / $dbu}]]
    }

    lassign [count_cells $part_block] part_cells part_slvt part_skipped
    if {$part_cells == 0} {
        error "$part_db holds no standard cell"
    }
    set block_cells [expr {$cells + $copies * $part_cells}]
    set block_slvt  [expr {$slvt + $copies * $part_slvt}]
    set share [percent $block_slvt $block_cells]
    verdict [expr {$share <= $slvt_limit}] "SLVT share block" [format "%.2f%%" $share] \
        [format "%d of %d cells, top and %d x %s from %s" $block_slvt $block_cells $copies $part_name $part_db]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core. Fill and decap are left out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {$design eq "ulc_part"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set utilization [percent $used $core_area]
    verdict [expr {$utilization <= $util_limit}] "utilization" [format "%.2f%%" $utilization] \
        [format "%.0f of %.0f um2, limit %.1f%%" $used $core_area $util_limit]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Every macro side is followed outwards to the first row, macro or core edge
# that faces it. The strip in between holds no rows, so only wires can use it,
# and its widest point along the side is the channel width.
set macros {}
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set entry [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend macros $entry
        lappend obstacles $entry
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend obstacles [list rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros]} {
    error "$stage_db holds no macro"
}

# Outward distances from a macro side to the near and far edges of a box,
# and the box's span along the side
proc facing {side macro box} {
    lassign $macro - x0 y0 x1 y1
    lassign $box - bx0 by0 bx1 by1
    switch $side {
        north { return [list [expr {$by0 - $y1}] [expr {$by1 - $y1}] $bx0 $bx1] }
        south { return [list [expr {$y0 - $by1}] [expr {$y0 - $by0}] $bx0 $bx1] }
        east  { return [list [expr {$bx0 - $x1}] [expr {$bx1 - $x1}] $by0 $by1] }
        west  { return [list [expr {$x0 - $bx1}] [expr {$x0 - $bx0}] $by0 $by1] }
    }
}

set channels {}
foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    foreach side {north south east west} {
        switch $side {
            north { set edge [expr {[$core yMax] - $y1}] }
            south { set edge [expr {$y0 - [$core yMin]}] }
            east  { set edge [expr {[$core xMax] - $x1}] }
            west  { set edge [expr {$x0 - [$core xMin]}] }
        }
        set span [expr {$side in {north south} ? [list $x0 $x1] : [list $y0 $y1]}]
        if {$edge < 0} {
            error "$name lies outside the core on its $side side"
        }

        # Boxes in front of the side, clipped to its span
        # A row that runs under the macro counts as touching it.
        set candidates {}
        set cuts $span
        foreach box $obstacles {
            if {[lindex $box 0] eq $name} {
                continue
            }
            lassign [facing $side $macro $box] near far from to
            set from [expr {max($from, [lindex $span 0])}]
            set to   [expr {min($to, [lindex $span 1])}]
            if {$far <= 0 || $to <= $from} {
                continue
            }
            set distance [expr {max($near, 0)}]
            lappend candidates [list [lindex $box 0] $distance $from $to]
            lappend cuts $from $to
        }

        # Nearest box on each stretch of the side
        set widest [dict create]
        set cuts [lsort -integer -unique $cuts]
        for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
            set from [lindex $cuts $i]
            set to   [lindex $cuts [expr {$i + 1}]]
            set nearest "core edge"
            set width $edge
            foreach candidate $candidates {
                lassign $candidate other distance start end
                if {$start <= $from && $end >= $to && $distance < $width} {
                    set nearest $other
                    set width $distance
                }
            }
            if {![dict exists $widest $nearest] || [dict get $widest $nearest] < $width} {
                dict set widest $nearest $width
            }
        }

        # A channel between two macros is kept once.
        dict for {other width} $widest {
            set key [list $name $side $other]
            if {$other ni {rows "core edge"}} {
                set key [lsort [list $name $other]]
            }
            if {![dict exists $channels $key]} {
                dict set channels $key [list $name $side $other $width]
            }
        }
    }
}

# Neighbouring partitions in the top are held to the limit even if rows were
# ever placed between them, where the side walk would stop at the rows. Their
# gap replaces the walk's entry for the pair.
if {$design eq "ulc_top"} {
    set partitions {}
    foreach macro $macros {
        if {[[[$block findInst [lindex $macro 0]] getMaster] getName] eq $part_name} {
            lappend partitions $macro
        }
    }
    set partitions [lsort -integer -index 1 $partitions]
    for {set i 0} {$i < [llength $partitions] - 1} {incr i} {
        lassign [lindex $partitions $i] name - - x1
        lassign [lindex $partitions [expr {$i + 1}]] other x0
        dict set channels [lsort [list $name $other]] [list $name east $other [expr {$x0 - $x1}]]
    }
}

note ""
note [format "Channels of %s, limit %.2f um" $design $channel_limit]
note [format "      %-54s %-6s %-54s %s" Macro Side Facing "Width um"]
set worst 0
dict for {key channel} $channels {
    lassign $channel name side other width
    set microns [expr {double($width) / $dbu}]
    set ok [expr {$microns <= $channel_limit}]
    if {!$ok} {
        incr failed
    }
    if {$width > $worst} {
        set worst $width
    }
    note [format "%-4s  %-54s %-6s %-54s %8.3f" [expr {$ok ? "PASS" : "FAIL"}] $name $side $other $microns]
}
note ""
verdict [expr {double($worst) / $dbu <= $channel_limit}] "widest channel" \
    [format "%.3f um" [expr {double($worst) / $dbu}]] \
    [format "%d channels, limit %.2f um" [dict size $channels] $channel_limit]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

note ""
note [expr {$failed ? "measure_layout: FAIL ($failed items)" : "measure_layout: PASS"}]

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# Written by scripts/measure_layout.tcl"
puts $handle [join $lines \n]
close $handle

if {$failed} {
    exit 1
}
