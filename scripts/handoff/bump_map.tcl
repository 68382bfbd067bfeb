# ============================================================================
# bump_map.tcl    Supply bumps of the top with their straps
# ============================================================================

source scripts/handoff/report.tcl

set database $::env(HANDOFF_DB)
set sources  $::env(HANDOFF_BUMP_SOURCES)
require $database $sources flow/ulc_top/bumps.tcl
read_db $database
source flow/ulc_top/bumps.tcl

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# The bumps are not drawn in the layout. Their pads land on the M9 straps,
# so M9 is their layer.

set bumps [bump_list]
if {![llength $bumps]} {
    error "flow/ulc_top/bumps.tcl gives no bumps"
}
set handle [open $::env(HANDOFF_CSV) w]
puts $handle "net,x,y,layer"
foreach bump $bumps {
    lassign $bump net x y
    puts $handle [format "%s,%.3f,%.3f,M9" $net $x $y]
}
close $handle

set nets [lsort -unique [lmap bump $bumps {lindex $bump 0}]]
foreach net $nets {
    note [format "%-8s %3d bumps" $net [llength [lsearch -all -index 0 $bumps $net]]]
}
note [format "pad %.1f um, pitch %.1f um" $bump_pad $bump_pitch]

# ----------------------------------------------------------------------------
# Placement and straps
# ----------------------------------------------------------------------------

if {[catch check_bumps message]} {
    fault $message
} else {
    note "every pad is on the die, VDD over the band and VDD_TRK over a partition"
}

# Feed points of the final straps against those of the sign-off configuration
set handle [open $sources]
set text [read $handle]
close $handle
set kept {}
set net ""
foreach line [split $text \n] {
    if {[regexp {^sources\.(\S+)\s*=} $line -> net]} {
        dict set kept $net {}
    } elseif {[regexp {\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> x y]} {
        if {$net eq ""} {
            error "$sources: feed point outside a sources entry"
        }
        dict lappend kept $net [format "%.3f %.3f" $x $y]
    }
}

foreach net $nets {
    if {[catch {bump_points $net} points]} {
        fault $points
        continue
    }
    set final [lsort [lmap point $points {format "%.3f %.3f" {*}$point}]]
    set file  [expr {[dict exists $kept $net] ? [lsort [dict get $kept $net]] : {}}]
    set only_final [llength [lmap point $final {expr {$point in $file ? [continue] : $point}}]]
    set only_file  [llength [lmap point $file {expr {$point in $final ? [continue] : $point}}]]
    note [format "%-8s %3d feed points on the final M9 straps, %3d in %s" $net [llength $final] [llength $file] $sources]
    if {$only_final || $only_file} {
        fault "$net: $only_final points only in the database, $only_file only in $sources"
    }
}

write_report $::env(HANDOFF_REPORT) bumps
