# ============================================================================
# flat_sta.tcl    Flat timing of one mode at one corner
# ============================================================================

set started [clock milliseconds]

proc step {name} {
    global started
    puts [format "flat_sta: %-28s %7.1f s" $name [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Report text through a file
proc captured {file args} {
    {*}$args > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set reports     $::env(FLAT_REPORTS)
set development [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]
file mkdir $reports

sta::set_thread_count $::env(FLAT_THREADS)
suppress_msg 1212

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top_netlist  $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set part_spef    $::env(FLAT_PART_SPEF)
set sdc          $::env(FLAT_SDC)

foreach file [list $top_netlist $part_netlist $sdc {*}$::env(FLAT_LIBS)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
foreach file [list $top_spef $part_spef] {
    if {$file eq "" && $development} continue
    if {$file eq "" || ![file readable $file]} {
        error "missing SPEF '$file'"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# One corner only. With two loaded, the generated clock clk_ctrl takes its
# latency from both and mixes slow data with a fast strobe.
define_corners $corner
foreach lib $::env(FLAT_LIBS) {
    read_liberty -corner $corner $lib
}
step "Liberty read"

read_verilog $part_netlist
read_verilog $top_netlist
link_design ulc_top
step "netlists linked"

# Partition copies
# Every copy must link to the partition netlist, not to a Liberty view or an
# empty module.
set copies {}
foreach cell [get_cells -quiet -filter "ref_name == ulc_part" *] {
    set name [get_full_name $cell]
    set leaves [llength [get_cells -quiet -filter "is_hierarchical == 0" $name/*]]
    if {![get_property $cell is_hierarchical] || $leaves == 0} {
        error "$name is not linked to the netlist of ulc_part"
    }
    lappend copies $name
    puts "flat_sta: $name holds $leaves cells"
}
if {![llength $copies]} {
    error "no instance of ulc_part in $top_netlist"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's SPEF must be read first. Read after the copies, it replaces the
# parasitics of every net that crosses a partition edge with its own part.
if {$top_spef ne ""} {
    read_spef $top_spef
    foreach copy $copies {
        read_spef -path $copy $part_spef
    }
    step "SPEF read"
} else {
    puts "flat_sta: no SPEF read (development run)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query that matches nothing is recorded, because a pattern written for one
# level's netlist can miss on the flat one without stopping read_sdc. The
# wrapped query is called through eval, because sta_warn parses the caller's
# command as a list and fails on {*}.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set misses {}
foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [eval [linsert $args 0 ::loose_QUERY]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::misses "QUERY $args"
        }
        return $found
    }]
}

set ::clock_tree_built 1
set failed [catch {read_sdc $sdc} message]

foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
}
if {$failed} {
    error "$sdc: $message"
}
set_propagated_clock [all_clocks]

# Partition SRAMs
# The top's SDC derates only its own SRAM. The partitions' SRAMs take the
# derate of ulc_part.func.sdc, which flat timing does not read.
set part_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $part_srams
set_timing_derate -cell_delay -late  1.10 $part_srams

# Clock gates held open
# An ASAP7 ICG with SE held at 1 passes only the falling edge in OpenSTA. Its
# conditional arcs are fall-only, and a true condition disables the
# unconditional arc that carries the rise. SE is set to unknown on those
# gates, so that their registers stay timed in shift mode.
set opened {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
        lappend opened $enable
    }
}
if {[llength $opened]} {
    set_logic_dc $opened
}
step "SDC read"

# ----------------------------------------------------------------------------
# Annotation and constrained endpoints
# ----------------------------------------------------------------------------

# A driver without parasitics counts only when its net has a load. Unused
# input ports and the tree's dummy loads (clkload*) have no wire in the SPEF.
# A name that can't be found counts.
set unannotated {}
set floating {}
if {$top_spef ne ""} {
    set text [captured $reports/annotation.txt report_parasitic_annotation -report_unannotated]
    foreach line [split $text "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } elseif {[llength $pin]} {
            set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
        } else {
            lappend unannotated $name
            continue
        }
        set loads 0
        if {[llength $net]} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                             + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads} {
            lappend unannotated $name
        } else {
            lappend floating $name
        }
    }
}

# With VDD_TRK off, trkoff stops the partition clocks on purpose, so their
# endpoints are expected to be untimed there.
set untimed_by_mode {trkoff {u_part*/*}}
set expected [expr {[dict exists $untimed_by_mode $mode] ? [dict get $untimed_by_mode $mode] : {}}]
set opened_names [lmap pin $opened {get_full_name $pin}]
set unconstrained {}
set expected_count 0
set text [captured $reports/check_setup.txt check_setup -verbose -unconstrained_endpoints]
foreach line [split $text "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    if {$name in $opened_names} continue
    if {[llength $expected] && [string match $expected $name]} {
        incr expected_count
        continue
    }
    lappend unconstrained $name
}
step "endpoints checked"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Setup is judged at SS and hold at FF.
set delay  [dict get {ss max ff min} $corner]
set check  [dict get {max setup min hold} $delay]
set worst  [worst_slack -$delay]
set total  [total_negative_slack -$delay]
step "timing updated"

set ends [lrange [find_timing_paths -path_delay $delay -group_path_count 10 \
                      -endpoint_path_count 1 -sort_by_slack] 0 9]
set handle [open $reports/paths.txt w]
puts $handle [format "%-4s %10s  %-60s %s" rank "slack ps" startpoint endpoint]
set rank 0
foreach end $ends {
    puts $handle [format "%-4d %10.3f  %-60s %s" [incr rank] [get_property $end slack] \
                      [get_full_name [get_property $end startpoint]] \
                      [get_full_name [get_property $end endpoint]]]
}
close $handle

report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/checks.txt
# Port budgets count from the register nearest the mean clock arrival. On the
# flat netlist the mean includes the partitions' registers.
if {[info commands mean_clock_arrival] ne ""} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        puts "flat_sta: mean arrival of $name [format %.1f [mean_clock_arrival $name]] ps"
    }
}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] name pin
        puts "flat_sta: port budgets of $name count from $pin"
    }
}
step "paths reported"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

proc write_list {file items} {
    set handle [open $file w]
    foreach item $items {
        puts $handle $item
    }
    close $handle
}
write_list $reports/unannotated.txt   $unannotated
write_list $reports/unconstrained.txt $unconstrained
write_list $reports/sdc_misses.txt    $::misses

# A slack beyond 1e20 ps means that no path is constrained. The slacks are
# written to 0.001 ps, and the sign is judged on the value itself: a miss of
# a few hundredths of a ps was written as -0.0 and passed (shift at FF, on
# the final netlists after the top's first hold rounds).
set worst_text [expr {abs($worst) < 1e20 ? [format %.3f $worst] : "none"}]
set seconds    [expr {([clock milliseconds] - $started) / 1000.0}]

set handle [open $reports/result.txt w]
puts $handle [format "%-22s %s" mode                $mode]
puts $handle [format "%-22s %s" corner              $corner]
puts $handle [format "%-22s %s" check               $check]
puts $handle [format "%-22s %s" worst_slack_ps      $worst_text]
puts $handle [format "%-22s %s" tns_ps              [format %.3f $total]]
puts $handle [format "%-22s %s" negative_slack      [expr {$worst < 0}]]
puts $handle [format "%-22s %s" unannotated         [expr {$top_spef eq "" ? "none_read" : [llength $unannotated]}]]
puts $handle [format "%-22s %s" floating_drivers    [llength $floating]]
puts $handle [format "%-22s %s" unconstrained       [llength $unconstrained]]
puts $handle [format "%-22s %s" expected_untimed    $expected_count]
puts $handle [format "%-22s %s" clock_gates_opened  [llength $opened]]
puts $handle [format "%-22s %s" sdc_misses          [llength $::misses]]
puts $handle [format "%-22s %s" seconds             [format %.0f $seconds]]
puts $handle [format "%-22s %s" complete            1]
close $handle
step "done"
