# ============================================================================
# eco_repair.tcl    Repair of the routed database and routing of its changes
# ============================================================================
# Sourced by eco.tcl, with the extracted parasitics read and $hold_margin set.

# Only new and resized cells move: the others are locked while the new ones
# are legalized.

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# Port registers that move to another leaf (eco.tcl): both clock nets are
# routed again.
set skew_nets {}
foreach {term net} $skew_moves {
    lappend skew_nets [$term getNet] $net
    $term disconnect
    $term connect $net
}

if {$electrical_misses} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin
if {$repair_setup} {
    repair_timing -setup -setup_margin 0
}

# A resized cell keeps the lock that it had before repair, and grew in
# place over its neighbours when repair_design resized 44 cells (DPL-0033,
# top-11 before its ECO): new and resized cells are all unlocked here.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    lappend moved $inst
}

# A new cell abutting a scan flop left its SI pin without an access point
# (DRT-1231 on u_tracker.innov_a[23], run part-7), so new and resized cells
# keep a site free on each side.
foreach inst $moved {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement

# The wires of every net on a new or resized cell are removed, so that the
# router lays them again to the cells' new pins. The signal nets of the cells
# beside them go too, so that the router finds their pins' access again.
# The clock nets of those cells keep their wires: the cells have not moved,
# and their clock pins keep the access that they had. In run top-15 the
# neighbours of 83 changed cells took 154 of the 417 clock nets with them,
# the root and trunk nets (non-default rule, M4 to M7) among them, so that
# the ECO laid much of the tree's wiring again and moved its latencies. With
# the clock nets kept, the same ECO removes no clock net.
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set bin   [expr {5 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend bins([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
}

# cells_beside INST: INST and the cells within reach of it
proc cells_beside {inst} {
    upvar #0 bins bins reach reach bin bin
    set cells {}
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
            if {![info exists bins($i,$j)]} {
                continue
            }
            foreach other $bins($i,$j) {
                set other_box [$other getBBox]
                if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1
                    && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
                    lappend cells $other
                }
            }
        }
    }
    return $cells
}

set cells $moved
foreach inst $moved {
    lappend cells {*}[cells_beside $inst]
}

# routed_again CELLS: the nets of CELLS whose wires are removed, as a dict of
# name and net: every net of a new or resized cell, the signal nets of the
# others.
proc routed_again {cells} {
    upvar #0 is_moved is_moved
    set nets {}
    foreach inst $cells {
        set own [dict exists $is_moved [$inst getName]]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {!$own && [$net getSigType] eq "CLOCK"} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

set is_moved {}
foreach inst $moved {
    dict set is_moved [$inst getName] 1
}
set changed [routed_again $cells]
foreach net $skew_nets {
    dict set changed [$net getName] $net
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 152 "[llength $moved] cells changed, [dict size $changed] nets are routed again."

# The incremental route may leave congestion for the detailed router, which
# the route check after it judges. In release run 7 the top's functional pass
# at FF stopped here with GRT-0116 at hold margins of 10, 6, 3 and 0 ps; with
# the congestion allowed, its detailed route ended with 0 violations.
global_route -end_incremental -allow_congestion -congestion_report_file ${eco_report}_congestion.rpt

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 (a pin without an access point) on a pin
# of a net that the ECO kept (u_tracker.innov_a[23]/SI twice in run part-7;
# u_sample_in.fill_bank[60]/SE in run top-15, then three more scan-flop
# inputs). In top-15 that net reached the pin over the flop's M2 pin shape
# by a V2 via, not at one of the pin's access points on M1, and the router
# stopped in its first iteration, in a tile next to rerouted nets, after
# 2,603 violations in the tiles before it. Removing the wires of the nets of
# the pin's cell and of the cells beside it, three times over, only moved the
# error to other scan-flop pins of the same kind. With every wire removed and
# the global route's guides kept, the same database routed to 0 violations
# in a session of its own (runs/closure_14.rst). Run again in the session
# that had met the error, the same route kept the 2,603 violations of the
# failed call through all 64 iterations: the router keeps state from a
# failed call. So on DRT-1231 the stage removes the wires of every net that
# is not special, and eco.tcl writes the database and routes it from its
# guides in a new session (eco_route.tcl), once. The pins are read from the
# router's messages for the log, since the error carries only its code.

proc pins_without_access {text} {
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc ${eco_report}_drc.rpt -or_seed 42 -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
    set pins [pins_without_access $text]
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
        error $message
    }
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    utl::warn FLW 154 "Detailed route stopped with DRT-1231 on [join $pins {, }]; the wires of all $removed routed nets are removed and the level is routed again from its guides in a session of its own."
    set route_apart 1
    return
}

# A route that ends with violations stops the stage. After three retries of
# an earlier form of the step above, all in one session, run top-15's router
# ended at 3,552 violations, and the next pass went on from that database.
set violations [router_violations ${eco_report}_drc.rpt]
utl::info FLW 151 "The ECO routing ends with $violations violations."
if {$violations > 0} {
    utl::error FLW 155 "The ECO routing ends with $violations violations."
}

