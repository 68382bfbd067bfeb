# ulc_part: tracker partition, specification limits
kind = "block"
kit = "asap7"
cells = 47000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram7_128x64 = 2.0

# Outline at RTL freeze: core sized for 54% utilization, as built in run part-7
[[goal]]
figure = "die_area_um2"
max = 13100
