# ============================================================================
# sdc_check.tcl    Written SDC read back on the hand-off netlist
# ============================================================================

source scripts/handoff/report.tcl

set design  $::env(HANDOFF_DESIGN)
set mode    $::env(HANDOFF_MODE)
set netlist $::env(HANDOFF_NETLIST)
set spef    $::env(HANDOFF_SPEF)
set sdc     $::env(HANDOFF_SDC_OUT)
set slacks  $::env(HANDOFF_SLACKS)
set libs    $::env(HANDOFF_LIBS)
require $netlist $spef $sdc $slacks {*}$libs

sta::set_thread_count $::env(NUM_CORES)
suppress_msg 1212

# ----------------------------------------------------------------------------
# Installed files
# ----------------------------------------------------------------------------

set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set number 0
set installed 0
foreach line $lines {
    incr number
    if {[regexp {^\s*source\M} $line] || [string match "*/opt/*" $line]} {
        fault "line $number of [file tail $sdc] reads an installed file: $line"
        incr installed
    }
}
if {!$installed} {
    note "[file tail $sdc]: $number lines, no source line and no installed path"
}

# ----------------------------------------------------------------------------
# Fresh session at SS
# ----------------------------------------------------------------------------

define_corners ss
foreach lib $libs {
    read_liberty -corner ss $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# A query that matches nothing stops the check.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [eval [linsert $args 0 ::loose_QUERY]]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $sdc
foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

set handle [open $slacks]
set original [read $handle]
close $handle

set written [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
foreach check {setup hold} {
    if {![dict exists $original $check]} {
        error "$slacks gives no $check slack"
    }
    set before [dict get $original $check]
    set after  [dict get $written $check]
    if {abs($before) > 1e20} {
        fault "$check: no constrained path with the original SDC"
        continue
    }
    note [format "%-14s %-6s original %10.4f ps   written %10.4f ps" $design.$mode $check $before $after]
    if {abs($before - $after) > 0.001} {
        fault [format "%s: the written SDC gives %.4f ps against %.4f ps" $check $after $before]
    }
}

write_report $::env(HANDOFF_REPORT) sdc_$design.$mode
