# ULC uplink Doppler-tracking combiner

ULC combines the beam-domain uplink of one 100 MHz NR carrier (3,276
subcarriers, 32 beams) for 16 train-mounted users of a high-speed-rail
massive-MIMO radio unit. A Kalman tracker per partition keeps each user's beam
weights current as the Doppler shift turns the channel, and two complex MAC
lanes per partition combine each subcarrier in 8 cycles. The block is
implemented in ASAP7 at 800 MHz as a top level (`ulc_top`) and four copies of
a hardened tracker partition (`ulc_part`) on the switched supply VDD_TRK.

![Placed ulc_top](runs/top_place.png)

The placed top level above (run top-3 in `runs/README.rst`) shows the four
partitions in a row along the north edge and the band below them with the
snapshot buffers, staging and crossbar in the centre and output collection in
the east.

## Status

The design is **not signed off**. The partition has been taken to GDS (run
part-6), and its whole `signoff` run passes 25 checks with two open: the
clock-pin slew at TT and the mutant bar. The top level has been routed
globally on the partition's routed views with no overflow (run top-6), but
stopped in the incremental route after its repair and has no GDS or sign-off
run yet. Every open item is listed in `signoff/pending`
with its figure.

The RTL is **not frozen**. It last changed at commit 6c355f1, from which
every layout here is built. The four-state netlist simulations found two
faults that need RTL changes before the freeze: the `ctrl_rst_n` synchronizer
runs on `clk_ctrl`, which is stopped during the core reset (reset_x), and the
result clamps open before the lanes have flushed reads of the weight banks
taken while the banks were cleared after power-up (power_cycle). Both are
listed in `signoff/pending`.

The figures below come from commit 78c68f5 (top: run top-6) and the runs named in the table.
Timing rests on the SRAMs' typical-only views (derated by 10%), so every slack
is an estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +40.7 ps, hold +5.1 ps (FF), every mode and corner | `signoff` run of part-6 | met (estimate) |
| Top level at 1.25 ns | 1.25 ns | global route without overflow, hold -3.5 ps after repair; stopped in the incremental route (GRT-0229) | run top-6 | open |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) | `scripts/measure_latency.sh` | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles | `scripts/measure_latency.sh` | met |
| Partition size | 23,500 cells planned | 33,872 cells at synthesis | `signoff` run of part-6 | over plan |
| Top size | 16,500 cells planned | 22,588 cells at synthesis | top synthesis | over plan |
| Partition utilization | 54% | 55.95% routed | `scripts/measure_layout.tcl`, part-6 | missed |
| Channels | 10 um | 2.1 um in the partition | `scripts/measure_layout.tcl`, part-6 | met in the partition |
| SLVT share | 25% of cells | 16.4% in the partition | `scripts/measure_layout.tcl`, part-6 | met in the partition |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.39%; top estimate VDD 1.25%, VDD_TRK 1.62%, VSS 1.77% | `signoff` run of part-6; `runs/ulc_top_early_ir.rst` | partition met, top estimated |
| Clock-pin slew at TT | 60 ps | 75.7 ps on 4 of 2,881 partition registers | `signoff` run of part-6 | missed |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 14 of 20; partition 25 of 30 and 18 of 20 | `make test`, `signoff` run of part-6 | partition missed |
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
