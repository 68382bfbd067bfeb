# ============================================================================
# ulc_top.ports.sdc    Port budgets of the functional modes
# ============================================================================
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: sample, snapshot and combined output ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set sample_inputs [get_ports smp_*]
set_input_delay {*}$outside -max 500 $sample_inputs
set_input_delay {*}$outside -min 0   $sample_inputs

set snapshot_inputs [get_ports {snp_valid snp_data*}]
set_input_delay {*}$outside -max 625 $snapshot_inputs
set_input_delay {*}$outside -min 0   $snapshot_inputs

set core_outputs [get_ports {snp_ready cmb_* ctrl_phase}]
set_output_delay {*}$outside -max 560 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# The asynchronous inputs are bounded in ulc_top.common.sdc. A zero delay
# gives them a start point, so that no input is left without a delay.
set async_inputs [get_ports {rst_n ctrl_rst_n pwr_good}]
set_input_delay {*}$outside 0 $async_inputs

# ----------------------------------------------------------------------------
# clk_ctrl: control port and power handshake
# ----------------------------------------------------------------------------

set control_outside [at_mean_arrival clk_ctrl]

set control_inputs [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$control_outside -max 1250 $control_inputs
set_input_delay {*}$control_outside -min 0    $control_inputs

set control_outputs [get_ports {s_axi_* pwr_req} -filter "direction == output"]
set_output_delay {*}$control_outside -max 1250 $control_outputs
set_output_delay {*}$control_outside -min 0    $control_outputs

# The control-reset flag (u_clocking.control_release, output net control_rst_n)
# gates these outputs from the clk domain. It changes only on clk edges that
# are also clk_ctrl edges, apart from the assertion of rst_n, which is
# asynchronous to the master anyway, so its paths to them have a full
# clk_ctrl period. An assertion in ulc_clocking.v checks that it never changes
# on the other clk edges.
set release_flag [get_cells {control_rst_n*}]
set_multicycle_path 2 -setup -start -from $release_flag -to $control_outputs
set_multicycle_path 1 -hold -start -from $release_flag -to $control_outputs

# ----------------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------------
# The chains are idle in functional operation. Their ports take the budget of
# the snapshot port so that no endpoint is left unconstrained, scan_en and
# test_mode too, which the layout flow leaves free of case analysis.

set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max 625 $scan_inputs
set_input_delay {*}$outside -min 0   $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 560 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
