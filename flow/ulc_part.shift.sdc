# ============================================================================
# ulc_part.shift.sdc    Partition constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 $outputs

# The top's share is 60% of the shift cycle, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
