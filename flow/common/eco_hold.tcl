# ============================================================================
# eco_hold.tcl    One pass of the hold rounds that finish a level's ECO
# ============================================================================
# A pass of eco.tcl on the database of the ECO passes, whose hold repair
# does not leave an endpoint below the margin. repair_timing -hold can skip
# an endpoint that it found: in run top-21 it found 16 endpoints in the
# shift pass and inserted 15 buffers, and the address of a snapshot buffer
# stayed at -4.4 ps. In the first run of this stage, on the same database,
# repair_timing read that endpoint at -4.0 ps from the extracted
# parasitics, inserted nothing for it, and ended reading it at +6.0 ps with
# nothing changed: once it has repaired, its own estimate of the nets takes
# the place of the extracted one. In these rounds, therefore, hold is
# repaired by delay cells in place of repair_timing's buffers: each endpoint
# below the margin, as the extracted parasitics time it, gets cells inserted
# with insert_buffer -load_pins just ahead of it, their number following its
# slack at HOLD_DELAY_STEP ps a cell, up to HOLD_DELAY_LIMIT. eco_repair.tcl
# then legalizes and routes them with any setup repair, and the Makefile
# repeats the passes, each on parasitics extracted again, until none of them
# finds a miss.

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

# endpoints_below MARGIN: a dict of each endpoint whose hold slack is below
# MARGIN (ps) and its slack
proc endpoints_below {margin} {
    set below [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set slack [get_property $path_end slack]
        if {$slack < $margin} {
            dict set below [get_full_name [get_property $path_end endpoint]] $slack
        }
    }
    return $below
}

# place_delay_cells BELOW, MARGIN: delay cells ahead of each endpoint of
# BELOW (endpoints_below), enough at HOLD_DELAY_STEP ps each to lift its
# extracted slack to MARGIN. None goes in where the endpoint's setup slack
# in this session is negative; the pass at SS judges setup.
proc place_delay_cells {below margin} {
    set cell  $::env(HOLD_DELAY_CELL)
    set step  $::env(HOLD_DELAY_STEP)
    set limit $::env(HOLD_DELAY_LIMIT)
    utl::info FLW 190 "[dict size $below] endpoints are below $margin ps of hold."
    dict for {name slack} $below {
        set pin   [get_pins $name]
        set setup [endpoint_slack $pin max]
        set count [expr {min($limit, int(ceil(($margin - $slack) / double($step))))}]
        if {$setup ne "" && $setup < 0} {
            set count 0
        }
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $cell -load_pins [list $name] \
                -buffer_name hold_end -net_name hold_end_net
        }
        utl::info FLW 191 [format "%s: hold %.1f ps, %d delay cells, setup %s ps." $name $slack $count \
            [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}]]
    }
}

# repair_timing is wrapped, as read_sdc_strict wraps the queries
# (checks.tcl): a hold repair places delay cells, and any other repair is
# repair_timing's own.
rename ::repair_timing ::rsz_repair_timing
proc ::repair_timing {args} {
    set index [lsearch -exact $args -hold_margin]
    if {"-hold" ni $args} {
        return [::rsz_repair_timing {*}$args]
    }
    if {$index < 0 || [llength $args] != 3} {
        utl::error FLW 192 "eco_hold.tcl: unexpected hold repair: repair_timing $args"
    }
    set margin [lindex $args [expr {$index + 1}]]
    place_delay_cells [endpoints_below $margin] $margin
}

source flow/common/eco.tcl
