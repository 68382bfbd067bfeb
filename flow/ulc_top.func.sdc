# ============================================================================
# ulc_top.func.sdc    Functional mode of the top level
# ============================================================================
source [file join [file dirname [info script]] ulc_top.common.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]

# The divider enable toggles every core cycle, so the gate passes one high
# phase of clk in every two cycles. -edges keeps that 625 ps high phase, which
# -divide_by 2 would stretch to 1250 ps.
create_generated_clock -name clk_ctrl -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} [ulc_pins *u_ctrl_clock_gate* ICG* GCLK]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Each chain leaves its partition through an AND with scan_en (the output
# gate of flow/common/scan_stitch.tcl, whose trace in the final stage fails a
# netlist without it), so with scan_en at 0 every partition scan output is 0.
# The partition's timing model carries no function and so cannot pass that
# constant on: without this line the enable of the status clamps was timed
# through them to scan_out and missed setup by 227 ps at SS. The gate-level
# bench fails any cycle with scan_out other than 0 while scan_en is 0.
set_case_analysis 0 [get_pins {u_part*/scan_out[*]}]

source [file join [file dirname [info script]] ulc_top.ports.sdc]
