# ulc_top: combiner top level, specification limits
kind = "block"
kit = "asap7"
cells = 33000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func", "trkoff"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func", "trkoff"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "smp_*"
modes = ["func", "trkoff"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "snp_*"
modes = ["func", "trkoff"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "cmb_*"
modes = ["func", "trkoff"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ctrl_phase"
modes = ["func", "trkoff"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "trkoff"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "pwr_req"
modes = ["func", "trkoff"]
output_ns = [0.0, 1.25]

[power.macro_mw]
fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_symbol_cycles"
max = 28571

[[goal]]
figure = "bench_combine_latency_cycles"
max = 30

# Outline at RTL freeze: four partitions at 54% utilization in a row, channels
# of at most 10 um, and the south band, as built in run top-7
[[goal]]
figure = "die_area_um2"
max = 76500
