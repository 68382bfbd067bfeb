# ============================================================================
# floorplan.tcl    Top outline, partitions, snapshot buffers and taps
# ============================================================================

set block [ord::get_db_block]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Fix a macro with its lower left corner at x, y in um
# The corner is moved up or down onto the 48 nm grid of the M4 and M5 tracks.
# The partitions' M5 pins and the buffers' M4 pins lie on that grid relative
# to their own origin, so every pin then has a track through it.
proc fix_macro {name x y rounding} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round(0.048 * $dbu)}]
    set inst [$block findInst $name]
    $inst setOrient R0
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {$rounding eq "up"} {
        set x [expr {($x + $pitch - 1) / $pitch * $pitch}]
        set y [expr {($y + $pitch - 1) / $pitch * $pitch}]
    } else {
        set x [expr {$x / $pitch * $pitch}]
        set y [expr {$y / $pitch * $pitch}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The four partitions stand in a row along the north edge. The band under them
# is set by the 42 um snapshot buffers, a 2 um halo over them and rows for
# the clamps, the feed registers and the east-west wiring, 200 rows in all.
# The partitions block M1 to M6, so every horizontal top wire runs in the
# band. With 180 rows (48.6 um) the global route of run top-8 began with
# 35,011 overflows, nearly all along the partitions' south edge, where their
# pins are, and beside the second snapshot buffer. It ended without overflow
# only by detours (route guides up to 15 times a net's extent), and setup
# went from +32 ps on placement estimates to -387 ps.
# The die is as wide as the row of partitions and as tall as the band and a
# partition.

set partitions {}
set buffers {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        ulc_part        { lappend partitions [$inst getName] }
        fakeram7_256x32 { lappend buffers [$inst getName] }
    }
}
set partitions [lsort $partitions]
set part_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width  [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

set margin      1.080
set site_width  0.054
set row_height  0.270
set band_rows   200
set part_gap    [expr {48 * $site_width}]

set band_height [expr {$band_rows * $row_height}]
set core_width  [expr {4 * $part_width + 3 * $part_gap + 2 * $site_width * 20}]
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($band_height + $part_height) / $row_height - 1e-6) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

utl::info FLW 201 [format "Partition %.3f x %.3f um, band %.2f um, die %.3f x %.3f um." \
    $part_width $part_height $band_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_x0 $margin
set core_y0 $margin
set core_y1 [expr {$margin + $core_height}]
set part_y0 [expr {$core_y1 - $part_height}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# u_part0 in the west. The gaps hold no rows: they are narrower than the two
# halos that cut the rows around the partitions. No top wire needs them,
# since every partition pin is on the south edge, so they are 2.592 um wide
# (4.32 um up to run top-18), which leaves the partitions the width that
# their 54% utilization asks for inside the die goal.

set part_x0 {}
foreach part $partitions {
    regexp {(\d+)$} $part -> index
    set x [expr {$core_x0 + 20 * $site_width + $index * ($part_width + $part_gap)}]
    lappend part_x0 $x
    fix_macro $part $x $part_y0 down
}

# ----------------------------------------------------------------------------
# Snapshot buffers
# ----------------------------------------------------------------------------
# Each buffer stands on the south edge of the core under its partition with
# its pins facing west. Buffers 0 and 1 stand just west of their partition's
# clock pin, by the forward registers under the partition's snapshot pins.
# Buffers 2 and 3 stand at the east end of their partition, because a buffer
# under the third partition's clock pin walled off the band's east-bound
# traffic from the crossbar to the collection unit, about 600 nets on M6
# alone, and global routing overflowed over it (runs top-4 and top-5).

set buffer_width 8.36
foreach buffer $buffers {
    regexp {gen_part\\?\[(\d+)} $buffer -> index
    if {$index < 2} {
        set x [expr {[lindex $part_x0 $index] + 0.44 * $part_width - $buffer_width}]
    } else {
        set x [expr {[lindex $part_x0 $index] + $part_width - $buffer_width - 2.5}]
    }
    fix_macro $buffer $x $core_y0 up
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows are cut 2 um around every macro. Taps every 25 um keep every cell
# within the kit's 30 um of a tap.

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0

# Every buffer is a 42 um wall in the 54 um band. East-west traffic crosses
# it on M6 or in the few rows above it, and its pins face west on M4. Cells
# packed against the west face left no room for the pins and the layer
# changes there, and global routing overflowed in that column (run top-4). A
# placement blockage keeps 8 um along each west face free of cells. It stops
# 2.5 um from the face, outside the row ends' halo and end caps, which the
# placement check counts as out of row inside a blockage.
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round(8.0 * $dbu)}]
set row_end  [expr {round(2.5 * $dbu)}]
foreach buffer $buffers {
    set box [[$block findInst $buffer] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [$box yMin] \
        [expr {[$box xMin] - $row_end}] [$box yMax]
}

# A tap column that falls in a keep-out counts as out of row there (79 taps
# with the partitions of run part-7). No cell is placed in the keep-out, and
# the rows west of it keep their own taps, so those taps are removed.
set removed 0
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax]
            && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
utl::info FLW 202 "$removed taps removed from the keep-outs."

