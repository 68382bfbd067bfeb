# ============================================================================
# views_check.tcl    Abstracts, timing views and pin order agree
# ============================================================================

source scripts/handoff/report.tcl

set lefs    $::env(HANDOFF_LEFS)
set libs    $::env(HANDOFF_LIBS)
set pins    $::env(HANDOFF_PINS)
require $::env(TECH_LEF) $pins {*}$lefs {*}$libs

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------

set db [ord::get_db]
set abstracts {}
foreach lef $lefs {
    set design [file rootname [file tail $lef]]
    read_lef $lef
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        fault "$lef holds no macro $design"
        continue
    }
    if {![$master isBlock]} {
        fault "$design in $lef is not of class BLOCK"
    }
    set names {}
    set supplies {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supplies [$term getName]
        } else {
            lappend names [$term getName]
        }
    }
    dict set abstracts $design [lsort [concat $names $supplies]]
    note [format "%-9s LEF %.3f x %.3f um, %d signal pins, supplies %s" $design \
              [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
              [llength $names] [join [lsort $supplies] {, }]]
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# A bus is listed with its bits, so only the bits, the single pins and the
# supply pins count.

foreach lib $libs {
    set library [file rootname [file tail $lib]]
    set design  [regsub {_(ss|tt|ff)$} $library {}]
    read_liberty $lib
    set found [get_lib_pins -quiet $library/$design/*]
    if {![llength $found]} {
        fault "$lib holds no cell $design"
        continue
    }
    set names [lmap pin $found {get_name $pin}]
    set bits  [lsearch -all -inline $names {*\[*}]
    set buses [lsort -unique [lmap bit $bits {regsub {\[\d+\]$} $bit {}}]]
    set ports [lsort [lmap name $names {expr {$name in $buses ? [continue] : $name}}]]
    if {![dict exists $abstracts $design]} {
        fault "$lib has no abstract beside it"
    } elseif {$ports ne [dict get $abstracts $design]} {
        set abstract [dict get $abstracts $design]
        set extra   [lmap port $ports {expr {$port in $abstract ? [continue] : $port}}]
        set missing [lmap port $abstract {expr {$port in $ports ? [continue] : $port}}]
        fault "$lib and the LEF of $design differ: only in the Liberty [join $extra {, }],\
               only in the LEF [join $missing {, }]"
    } else {
        note [format "%-15s %d pins, as in the LEF" $library [llength $ports]]
    }
}

# ----------------------------------------------------------------------------
# Pin order against the top's abstract
# ----------------------------------------------------------------------------

set master [$db findMaster ulc_top]
if {$master eq "NULL"} {
    error "no abstract of ulc_top among $lefs"
}
set handle [open $pins]
set rows [lsearch -all -inline -not -regexp [split [string trim [read $handle]] \n] {^(#|edge,)}]
close $handle
set moved 0
foreach row $rows {
    lassign [split $row ,] edge index name x y layer
    set term [$master findMTerm $name]
    if {$term eq "NULL"} {
        fault "$name of the pin order is not in the LEF"
        continue
    }
    set box [$term getBBox]
    set lef_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set lef_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {abs($lef_x - $x) > 0.001 || abs($lef_y - $y) > 0.001} {
        incr moved
    }
}
if {$moved} {
    fault "$moved pins of the pin order lie elsewhere in the LEF"
}
note "[llength $rows] pins of the pin order checked against the LEF of ulc_top"

write_report $::env(HANDOFF_REPORT) views
