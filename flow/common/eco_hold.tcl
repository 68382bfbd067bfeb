# ============================================================================
# eco_hold.tcl    One pass of the hold rounds that finish a level's ECO
# ============================================================================
# A pass of eco.tcl on the database of the ECO passes, whose hold repair
# does not leave an endpoint below the margin. repair_timing -hold can skip
# an endpoint that it found: in run top-21 it found 16 endpoints in the
# shift pass and inserted 15 buffers, and the address of a snapshot buffer
# stayed at -4.4 ps. Here every hold repair is followed by delay cells,
# inserted with insert_buffer -load_pins just ahead of each endpoint that is
# still below the margin, until it meets the margin or has
# HOLD_DELAY_LIMIT of them. eco_repair.tcl then legalizes and routes them
# with the rest. The Makefile repeats the passes until none of them finds a
# miss.

# The port registers stay on the leaves that the ECO chose: the rounds
# repair hold only.
unset -nocomplain ::env(ECO_SKEW_PORTS)

# endpoint_slack PIN, KIND: the worst slack of KIND (min or max) at PIN
proc endpoint_slack {pin kind} {
    set ends [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

# place_delay_cells MARGIN: delay cells ahead of each endpoint whose hold
# slack is below MARGIN (ps). A cell goes in only while the endpoint's setup
# slack in this session is not negative; the pass at SS judges setup.
proc place_delay_cells {margin} {
    set cell  $::env(HOLD_DELAY_CELL)
    set limit $::env(HOLD_DELAY_LIMIT)
    set names {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set slack [get_property $path_end slack]
        if {$slack < $margin} {
            lappend names [get_full_name [get_property $path_end endpoint]]
        }
    }
    utl::info FLW 190 "[llength $names] endpoints are below $margin ps of hold after repair_timing."
    foreach name $names {
        set pin    [get_pins $name]
        set before [endpoint_slack $pin min]
        set slack  $before
        set added  0
        while {$slack < $margin && $added < $limit} {
            set setup [endpoint_slack $pin max]
            if {$setup ne "" && $setup < 0} {
                break
            }
            insert_buffer -buffer_cell $cell -load_pins [list $name] \
                -buffer_name hold_end -net_name hold_end_net
            incr added
            set slack [endpoint_slack $pin min]
        }
        set setup [endpoint_slack $pin max]
        utl::info FLW 191 [format "%s: %d delay cells, hold %.1f ps to %.1f ps, setup %s ps." \
            $name $added $before $slack [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}]]
    }
}

# repair_timing is wrapped, as read_sdc_strict wraps the queries
# (checks.tcl): after a hold repair, the endpoints that it left get delay
# cells.
rename ::repair_timing ::rsz_repair_timing
proc ::repair_timing {args} {
    set result [::rsz_repair_timing {*}$args]
    set index [lsearch -exact $args -hold_margin]
    if {"-hold" in $args && $index >= 0} {
        place_delay_cells [lindex $args [expr {$index + 1}]]
    }
    return $result
}

source flow/common/eco.tcl
