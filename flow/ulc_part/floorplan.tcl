# ============================================================================
# floorplan.tcl    Partition outline, SRAMs and tap cells
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The height gives the block its planned aspect of about 2.5:1. With a core
# area A per partition, four partitions 10 um apart and a 50 um band below,
# (4 A / h + 30) / (h + 50) = 2.5 gives h = 124 um for A = 12,540 um2, so
# 459 rows. That leaves about 38 um of rows under the state SRAM (84 um) for
# the MAC lanes. The width follows from 54% utilization of cells and macros
# over the core, counted with the growth of the cell area from here to the
# final database: 4,262 um2 grew to 4,493 um2 (5.4%) with the scan, tree and
# repair cells of run part-6, whose core sized on the floorplan's cells alone
# ended at 55.95%. With 7% allowed, the cells of run part-8 grew from
# 4,127 um2 to 4,447 um2 (7.75%) and the core ended at 54.25%. In run part-15
# they grew from 4,166 um2 to about 4,506 um2 (8.2%), and the core, held at
# 98.388 um, ended at 54.40%. A 9% allowance is therefore counted.
set utilization 0.54
set cell_growth 1.09
set core_height [expr {459 * 0.270}]
set site_width  0.054
set margin      1.080

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {ceil(($cell_area * $cell_growth + $macro_area) / $utilization / $core_height / $site_width) * $site_width}]

# The core is at most 99.684 um wide, so that the four partitions, their
# channels of 2.592 um (flow/ulc_top/floorplan.tcl) and the band keep the
# top's die at 419.472 x 182.250 um, under its 76,500 um2 goal.
set core_width_max 99.684
if {$core_width > $core_width_max} {
    set core_width $core_width_max
}
utl::info FLW 140 [format "Cells %.0f um2, macros %.0f um2, core %.3f x %.3f um." \
    $cell_area $macro_area $core_width $core_height]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Both stand flush with the north edge and with their side of the core, so no
# short row is left beside them. The state SRAM is mirrored to face its pins
# east, the weight pair faces them west, and the tracker lies between.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set state_sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set weight_banks [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {get_full_name $cell}]]

# The SRAM pins are 24 nm squares on M4, 12 nm in from the edge, on a 48 nm
# pitch. Each origin is set on the 48 nm grid of the M4 and M5 tracks, so that
# a track passes through every pin. Off-track pins left the router without
# access to some of them (DRT-0255).
set pitch 0.048
proc on_grid {value pitch rounding} {
    if {$rounding eq "ceil"} {
        set steps [expr {ceil($value / $pitch - 1e-6)}]
    } else {
        set steps [expr {floor($value / $pitch + 1e-6)}]
    }
    return [format %.3f [expr {$steps * $pitch}]]
}

# Mirrored, the state SRAM has its pins at x0 + 16.708 um, which is on track
# where x0 is 8 nm above the grid.
set state_width  16.72
set state_height 84.0
set state_x [expr {[on_grid [expr {$core_x0 - 0.008}] $pitch ceil] + 0.008}]
set state_y [on_grid [expr {$core_y1 - $state_height}] $pitch floor]
place_macro -macro_name [get_full_name $state_sram] -orientation MY -exact \
    -location [list $state_x $state_y]

# Each SRAM's M4 supply bars join the M5 straps of pdn.tcl that cross it.
# Those straps come in pairs on a 5.4 um pitch: VSS centred at core x0 +
# 0.3 um + 5.4 k and VDD_TRK 0.192 um east of it, each 0.12 um wide, so a
# pair spans 0.312 um and four pairs fit across a 16.72 um SRAM only where
# the first begins within 0.208 um of its west edge. The state SRAM, flush
# with the west edge, is crossed by four. Flush with the east edge of the
# 98.388 um core, each weight bank was crossed by three, and the drop on
# VDD_TRK at bank 0 rose from 0.476% (run part-8, four pairs) to 0.506%
# against 0.5% (run part-9). The banks therefore stand where the first pair
# begins 0.104 to 0.152 um inside their west edge, up to one pitch west of
# the flush position. The strip left at the core's east edge lies within
# the SRAMs' 2 um halo, where no row is cut.
set strap_pitch   5.4
set strap_offset  0.3
set strap_width   0.12
set strap_spacing 0.072

set bank_width  16.72
set bank_height 21.6
set bank_gap    1.08
set pair_edge [expr {$core_x0 + $strap_offset - $strap_width / 2}]
set flush_x   [expr {$core_x1 - $bank_width}]
set pairs     [expr {floor(($flush_x + 0.104 - $pair_edge) / $strap_pitch)}]
set bank_x [on_grid [expr {$pair_edge + $pairs * $strap_pitch - 0.104}] $pitch floor]
utl::info FLW 145 [format "Weight banks at x = %.3f um, %.3f um west of the core's east edge." \
    $bank_x [expr {$core_x1 - $bank_width - $bank_x}]]
set top $core_y1
foreach bank $weight_banks {
    set bank_y [on_grid [expr {$top - $bank_height}] $pitch floor]
    place_macro -macro_name $bank -orientation R0 -exact -location [list $bank_x $bank_y]
    set top [expr {$bank_y - $bank_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

# Rows are cut 2 um around each SRAM. Taps every 25 um keep every cell within
# the kit's 30 um of a tap.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0
