# ULC uplink Doppler-tracking combiner

ULC combines the beam-domain uplink of one 100 MHz NR carrier (3,276
subcarriers, 32 beams) for 16 train-mounted users of a high-speed-rail
massive-MIMO radio unit. A Kalman tracker per partition keeps each user's beam
weights current as the Doppler shift turns the channel, and two complex MAC
lanes per partition combine each subcarrier in 8 cycles. The block is
implemented in ASAP7 at 800 MHz as a top level (`ulc_top`) and four copies of
a hardened tracker partition (`ulc_part`) on the switched supply VDD_TRK.

![Placed ulc_top](runs/top_place.png)

The placed top level above (run top-3 in `runs/README.rst`, before the partitions widened) shows the four
partitions in a row along the north edge and the band below them with the
snapshot buffers, staging and crossbar in the centre and output collection in
the east.

## Status

The design is **not signed off**. Both levels have been built from the RTL
to GDS and judged by whole `signoff` runs (runs part-7 and top-7 in
`runs/README.rst`, figures in `runs/signoff.csv`). The partition's run ends
OPEN with 25 checks passed, and the mutant bar and the slew at the SE pins
open. The top's run ends FAIL with 25 checks passed and five misses: hold in
shift mode (-29.6 ps at FF on 65 port endpoints), slew (0.43 ns against
0.32 ns on 83 pins), clock-pin slew at TT (66.4 ps on 2 registers), two
constant outputs and four unread inputs of the AXI port with no `[[allow]]`
entry, and `levels`, since the partition is OPEN. Every miss, also of the
project's own checks, is listed in `signoff/pending` with its figure.

The RTL is **frozen** at commit 154de91, from which both layouts are built.
Any later RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

Of the own checks, the scan shift through all 20 chains and the
measurements pass on the final netlists. The four-state simulations
(power_cycle, reset_x, bist) pass on the synthesized netlists of 154de91 but
stop on the final netlists with `scan_out[19:16]` unknown, which is not yet
diagnosed, and flat timing misses hold at FF (-15.2 ps func, -30.8 ps shift).

The figures below come from commit 154de91 (runs part-7 and top-7). Timing
rests on the SRAMs' typical-only views (derated by 10%), so every slack is an
estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +44.0 ps, hold +2.0 ps; top setup +18.8 ps, hold -29.6 ps (shift, FF) | `signoff` runs of part-7 and top-7 | partition met, top hold missed (estimate) |
| Flat timing | 1.25 ns | setup +23.1 ps, hold -15.2 ps (func, FF), -30.8 ps (shift, FF) | `scripts/flat_sta.sh` | hold missed |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) | `scripts/measure_latency.sh` | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh` | met |
| Partition size | 23,500 cells planned | 34,464 cells at synthesis | `signoff` run of part-7 | over plan |
| Top size | 16,500 cells planned | 22,653 cells at synthesis | `signoff` run of top-7 | over plan |
| Partition utilization | 54% | 53.42% routed | `scripts/measure_layout.tcl`, part-7 | met |
| Channels | 10 um | 2.1 um partition, 4.3 um top | `scripts/measure_layout.tcl` | met |
| SLVT share | 25% of cells | 16.71% of 171,774 cells | `scripts/measure_layout.tcl` | met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.42%, top 1.89% | `signoff` runs of part-7 and top-7 | met |
| Clock-pin slew at TT | 60 ps | partition 22.8 ps; top 66.4 ps on 2 of 3,935 registers | `signoff` runs | top missed |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 14 of 20; partition 25 of 30 and 18 of 20 | `signoff` runs | partition missed |
| Line and branch coverage | 90% | top 99.7% and 99.6%, partition 99.7% and 99.6% | `make test` | met |

## Building and testing

The test command is

    make test

It runs the reference model's self-checks and
`signoff run signoff/ulc_top.toml --only lock,design,bench,coverage,mutants`,
then the partition's coverage. CI (`.ci/run`) also runs the partition flow
through placement, `scripts/check_floorplan.tcl` and `signoff run --early` on
both levels.

`make signoff` builds both levels from the netlist to GDS, runs `signoff` on
the partition and then on the top, and runs the project's own checks:
weight latency and update time, SLVT share, utilization and channels
(`make measure`), the four-state power-cycle, reset and netlist BIST
simulations (`make gate`), the scan shift simulation (`make scan-shift`) and
flat timing across the hierarchy (`make flat-sta`). `make handoff` collects
the GDS, LEF, Liberty, netlists, SPEF, SDC, UPF and bump map in
`build/handoff/`.

Each stage keeps its database in `build/` and is redone only when the
content of its inputs changes: `make part-place`, `part-cts`, `part-grt`,
`part-route`, `part-eco`, `part-final`, `part-gds`, `part-views`, and the same
for `top-`. `TRK_MULTS` (default 3) sets the tracker's multipliers.

The flow needs the installed tools: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
counts as signed off. The ASAP7 platform is taken from
`$FLOW_HOME/platforms/asap7`.

## Repository

| Path | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `rtl/` | Verilog of the top (`rtl/top`), the partition (`rtl/part`), wrappers (`rtl/common`) and SRAM models (`rtl/models`) |
| `tb/` | self-checking top-level testbench, gate-level benches (`tb/gate`) and the measurement bench (`tb/measure`) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `flow/` | synthesis, floorplan, grid, placement, clock, routing, ECO and fill scripts, SDC by mode, UPF |
| `scripts/` | own checks: floorplan, measurements, gate-level simulations, scan shift, flat timing |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, run records and pictures |
