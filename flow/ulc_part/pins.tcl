# ============================================================================
# pins.tcl    Partition pins on the south edge, M5
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Bits of a port, least significant first
proc port_bits {port} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {$name eq $port} {
            return [list $name]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 150 "Port $port not found."
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins evenly between two fractions of the edge, on M5 tracks.
proc spread_pins {ports from to} {
    global die_width
    set pins {}
    foreach port $ports {
        lappend pins {*}[port_bits $port]
    }
    set x0 [expr {$from * $die_width}]
    set step [expr {($to - $from) * $die_width / max(1, [llength $pins] - 1)}]
    set index 0
    foreach pin $pins {
        set track [expr {round(($x0 + $index * $step - 0.012) / 0.048)}]
        place_pin -pin_name $pin -layer M5 -pin_size {0.024 0.192} \
            -location [list [expr {0.012 + $track * 0.048}] 0.096] -force_to_die_boundary
        incr index
    }
}

# Tracker side
# Snapshots, settings, BIST and scan enter under the tracker and the state
# SRAM, in the west half.
spread_pins {rst_n scan_en scan_in scan_out bist_start bist_done bist_fail part_ready
             cfg_spacing cfg_noise cfg_q_h cfg_q_dh cfg_p_dh inv_mask
             snp_valid snp_track snp_meas snp_issue} 0.03 0.44

# Clock
spread_pins {clk} 0.48 0.48

# Lane side
# Lane beats and results sit under the MAC lanes in the east half, lane 0
# west of lane 1, each sample bus beside its result bus.
spread_pins {cfg_shift feed_valid feed_sos feed_dmrs feed_beat feed_subband
             feed_sample0 res_data0 feed_sample1 res_data1} 0.52 0.97
