# ============================================================================
# pins.tcl    Top pins: wide interfaces south, control west
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Bits of the ports that match a pattern, least significant first
proc pin_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        set found {}
        foreach term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
                set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
                lappend found [list $index $name]
            }
        }
        if {![llength $found]} {
            utl::error FLW 210 "No port matches $pattern."
        }
        lappend bits {*}[lmap bit [lsort -integer -index 0 $found] {lindex $bit 1}]
    }
    return $bits
}

# Spread pins evenly along the south edge on M5, or the west edge on M4 and
# M6 in turn, between two positions in um, on the layers' tracks.
proc spread_pins {edge patterns from to} {
    set pins [pin_bits $patterns]
    set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
    set index 0
    foreach pin $pins {
        set position [expr {$from + $index * $step}]
        if {$edge eq "south"} {
            set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
            place_pin -pin_name $pin -layer M5 -pin_size {0.024 0.192} \
                -location [list $x 0.096] -force_to_die_boundary
        } else {
            lassign [expr {$index % 2 ? {M6 0.016 0.064 0.032} : {M4 0.012 0.048 0.024}}] layer offset pitch width
            set y [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
            place_pin -pin_name $pin -layer $layer -pin_size [list 0.192 $width] \
                -location [list 0.096 $y] -force_to_die_boundary
        }
        incr index
    }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# Samples enter under the staging banks in the centre, snapshots east of them
# by the snapshot port register, and the combined output leaves from the east
# end, by the output collection.

spread_pins south {smp_valid smp_sos smp_dmrs smp_data} [expr {0.30 * $die_width}] [expr {0.50 * $die_width}]
spread_pins south {snp_valid snp_ready snp_data}         [expr {0.53 * $die_width}] [expr {0.62 * $die_width}]
spread_pins south {cmb_valid cmb_sos cmb_data}           [expr {0.76 * $die_width}] [expr {0.96 * $die_width}]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# Everything else enters beside the control region, within the band's height,
# so that no wire has to pass the west side of u_part0. The clock and resets
# are in the middle, scan below them and the control port above.

spread_pins west {scan_in scan_out scan_en test_mode rst_n ctrl_rst_n clk ctrl_phase
                  pwr_req pwr_good
                  s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid
                  s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid
                  s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready} 2.0 47.0

set unplaced {}
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]] && [$term getSigType] ni {POWER GROUND}} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 211 "Ports without a place: $unplaced"
}
