# ============================================================================
# ulc_top.toml    Sign-off configuration of the combiner top level
# ============================================================================
include = ["signoff/ulc_top.limits.toml", "flow/ulc_top/bumps.toml"]
design  = "designs/ulc_top.json"

# Full-load power window: every user combined while the second DMRS set of
# 1,024 updates runs back to back.
power.workload = "test=workload"
power.from_ns  = "full_load_from_ns"
power.to_ns    = "full_load_to_ns"

[files]
synth = "build/ulc_top/1_synth.v"
odb   = "build/ulc_top/6_final.odb"
gds   = "build/ulc_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/ulc_top.func.sdc"]

[[mode]]
name = "trkoff"
sdc  = ["flow/ulc_top.trkoff.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ulc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The locked entries bind the interfaces. These give every port its driver
# and load, and the scan and sideband ports the SDC's budgets.
[[timing.port]]
name      = "*"
modes     = ["func", "trkoff"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition's views are written by its own flow, one corner a session.
[[macro]]
name = "ulc_part"
lef  = "build/ulc_part/ulc_part.lef"
gds  = "build/ulc_part/6_final.gds"
lib  = { slow = "build/ulc_part/ulc_part_ss.lib", typical = "build/ulc_part/ulc_part_tt.lib", fast = "build/ulc_part/ulc_part_ff.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bump feed points, [power] sources, are written with the top's early
# drop run (make top-bumps) into flow/ulc_top/bumps.toml, which is included
# above, so that they follow the die.

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func", "trkoff"]
reason = "outside resets, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
reason = "board supply monitor, two stages on clk_ctrl"

# ----------------------------------------------------------------------------
# Control port
# ----------------------------------------------------------------------------
# The registers are 32-bit words that answer OKAY or SLVERR only.

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "OKAY (00) and SLVERR (10) are the only responses, so bit 0 is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are whole words, so the byte offset within a word is not decoded"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# A stuck bit in the snapshot buffers must make the bist run fail.
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"
