# ============================================================================
# pin_order.tcl    South and west pin order of the top
# ============================================================================

source scripts/handoff/report.tcl

set database $::env(HANDOFF_DB)
require $database
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

set edges {south {} west {}}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name  [$term getName]
    set box   [$term getBBox]
    set pins  [$term getBPins]
    set boxes [concat {*}[lmap pin $pins {$pin getBoxes}]]
    if {[llength $boxes] != 1} {
        fault "$name has [llength $boxes] shapes"
        continue
    }
    set layer [[[lindex $boxes 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMin] == [$die yMin]} {
        dict lappend edges south [list $name $x $y $layer]
    } elseif {[$box xMin] == [$die xMin]} {
        dict lappend edges west [list $name $x $y $layer]
    } else {
        fault "$name is on neither the south nor the west edge"
    }
}

# South from west to east, west from south to north
set south [lsort -real -index 1 [dict get $edges south]]
set west  [lsort -real -index 2 [dict get $edges west]]

set handle [open $::env(HANDOFF_CSV) w]
puts $handle "edge,index,pin,x,y,layer"
foreach edge {south west} {
    set index 0
    foreach pin [set $edge] {
        lassign $pin name x y layer
        puts $handle [format "%s,%d,%s,%.3f,%.3f,%s" $edge $index $name $x $y $layer]
        incr index
    }
}
close $handle
note "[llength $south] pins on the south edge, [llength $west] on the west edge"

# ----------------------------------------------------------------------------
# South order
# ----------------------------------------------------------------------------
# Beamformer, estimator and demapper from west to east, each in one run.

set runs {}
foreach pin $south {
    lassign $pin name x
    if {![regexp {^(smp|snp|cmb)_} $name -> group]} {
        fault "south pin $name belongs to none of smp_, snp_, cmb_"
        continue
    }
    if {[lindex $runs end 0] ne $group} {
        lappend runs [list $group $name $x $name $x 0]
    }
    lset runs end 3 $name
    lset runs end 4 $x
    lset runs end 5 [expr {[lindex $runs end 5] + 1}]
}
foreach run $runs {
    lassign $run group first start last end count
    note [format "%s_  %3d pins  %-16s %8.3f um  to  %-16s %8.3f um" $group $count $first $start $last $end]
}
set order [lmap run $runs {lindex $run 0}]
if {$order ne {smp snp cmb}} {
    fault "south order is [join $order {, }], not smp, snp, cmb"
}

# Bus direction, for the record
set buses {}
foreach edge {south west} {
    set axis [dict get {south 1 west 2} $edge]
    foreach pin [set $edge] {
        if {[regexp {^(.+)\[(\d+)\]$} [lindex $pin 0] -> bus bit]} {
            dict lappend buses $bus [list $bit [lindex $pin $axis] $edge]
        }
    }
}
dict for {bus bits} $buses {
    set bits   [lsort -integer -index 0 $bits]
    set rising [expr {[lindex $bits end 1] > [lindex $bits 0 1]}]
    set edge   [lindex $bits 0 2]
    set ends   [dict get {south {east west} west {north south}} $edge]
    note [format "%-16s %3d bits on the %s edge, bit 0 at the %s end" $bus [llength $bits] $edge [lindex $ends $rising]]
}

write_report $::env(HANDOFF_REPORT) pins
