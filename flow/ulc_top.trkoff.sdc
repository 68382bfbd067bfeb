# ============================================================================
# ulc_top.trkoff.sdc    Top level with the trackers powered down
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

# With VDD_TRK off the power controller stops the partition clocks and closes
# every clamp. Holding those enables low leaves the partitions untimed, as
# their supply is down, while the top keeps running.
set_case_analysis 0 [ulc_pins *u_part_clock_gate* ICG* ENA]
set_case_analysis 0 [ulc_pins *u_result_clamp* AND* B]
set_case_analysis 0 [ulc_pins *u_status_clamp* AND* B]

source [file join [file dirname [info script]] ulc_top.ports.sdc]
