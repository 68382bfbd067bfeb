# ============================================================================
# ulc_top.common.sdc    Derates, drivers, loads and asynchronous inputs
# ============================================================================
# Times in ps, capacitances in fF (the ASAP7 Liberty units).

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------
# Cells are found by instance name and library cell, so that the same lines
# serve the flat netlist of sign-off and the buffered one of the flow.

proc ulc_cells {pattern lib_cells} {
    set cells [get_cells -hierarchical -quiet -filter "ref_name =~ $lib_cells" $pattern]
    if {[llength $cells] == 0} {
        error "no $lib_cells cell matches $pattern"
    }
    return $cells
}

proc ulc_pins {pattern lib_cells pin} {
    set pins {}
    foreach cell [ulc_cells $pattern $lib_cells] {
        lappend pins [get_pins "[get_full_name $cell]/$pin"]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The snapshot buffers have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# The block is driven and loaded by logic of the same kit next to it: a BUFx2
# and 4 fF, about four gate inputs and 10 um of wire.

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set async_inputs [get_ports {rst_n ctrl_rst_n pwr_good}]

# rst_n and ctrl_rst_n are asynchronous resets and pwr_good is the supply's
# status, each taken by a two-flop synchronizer. The bound keeps the wire to
# the first stage within one core cycle. They carry no hold check, because
# they have no clock.
set_max_delay 1250 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
