# ============================================================================
# ulc_top.shift.sdc    Scan shift mode of the top level
# ============================================================================
source [file join [file dirname [info script]] ulc_top.common.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# test_mode opens the control and partition clock gates, so every register
# runs on clk and clk_ctrl does not exist in this mode.

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift with the clock gates and clamps held open by test_mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The tester drives and strobes every port within a quarter of the period.

set outside [at_mean_arrival clk]

set tester_inputs [get_ports {scan_in* smp_* snp_valid snp_data* s_axi_*} -filter "direction == input"]
set_input_delay {*}$outside -max 2500 $tester_inputs
set_input_delay {*}$outside -min 0    $tester_inputs

# The asynchronous inputs keep their bound from ulc_top.common.sdc.
set_input_delay {*}$outside 0 $async_inputs

set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
