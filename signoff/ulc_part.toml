# ============================================================================
# ulc_part.toml    Sign-off configuration of the tracker partition
# ============================================================================
include = "signoff/ulc_part.limits.toml"
design  = "designs/ulc_part.json"

# Full-load power window: every user combined while the second DMRS set of
# 1,024 updates runs back to back.
power.workload = "test=workload"
power.from_ns  = "full_load_from_ns"
power.to_ns    = "full_load_to_ns"

[files]
synth = "build/ulc_part/1_synth.v"
odb   = "build/ulc_part/6_final.odb"
gds   = "build/ulc_part/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/ulc_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ulc_part.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# The snapshot buffers stand in the top, around the partition in its bench.
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Both sides of the edge are registers, and the top takes 60% of the cycle.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# A coupling fault between two weight-bank words that only the last read
# pass of the March test finds, and a stuck bit in the state SRAM. Each must
# make the bist run fail.
[[fault]]
patch = "tests/faults/weight_bank_coupling.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/state_stuck_bit.patch"
fails = "bench:run/test=bist"
