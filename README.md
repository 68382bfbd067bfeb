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

The design is **not signed off**. The partition has been rebuilt from the
clock-gated netlist to GDS and judged by a whole `signoff` run (run part-8 in
`runs/README.rst`, figures in `runs/signoff.csv`). It ends OPEN with 28 checks
passed. Only the mutant bar is open (25 of 30 against 26): the six survivors
cannot be seen at the pins with healthy memories, as `doc/verification.rst`
section 6 explains. Slew, which run part-7 missed at the SE pins, now passes.

The top (run top-8) was rebuilt through placement, the clock tree and global
routing on the part-8 views and had not finished detailed routing when these
figures were taken. After global routing it misses setup by 210 ps at the
snapshot buffers' write data: the hold passes with the fast corner alone,
which mend the shift-mode and control-clock hold misses, cannot see setup at
SS. The top's last whole `signoff` run is therefore still top-7 (FAIL, 25
checks passed), whose misses and the fixes now in the flow are listed in
`signoff/pending`. That list also holds the project's own checks that have not
yet run on a routed netlist with the scan output gates, and a hand-off fault:
84 partition outputs reach their clamps through repair buffers on VDD.

The RTL is frozen at commit 154de91, apart from a style pass over `rtl/part`
(a5294b1) that was proved equivalent module by module. Synthesis now gives
every enable shared by eight flops or more a clock gate (specification section
2.3). The figures below come from commit 2e5134b: runs part-8 and top-8 for
the partition and the top's synthesis, run top-7 for the rest of the top.
Timing rests on the SRAMs' typical-only views (derated by 10%), so every slack
is an estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +41.0 ps, hold +6.1 ps; top setup +18.8 ps, hold -29.6 ps (shift, FF) | `signoff` runs of part-8 and top-7 | partition met, top hold missed (estimate) |
| Flat timing | 1.25 ns | setup +23.1 ps, hold -15.2 ps (func, FF), -30.8 ps (shift, FF) | `scripts/flat_sta.sh` on part-7 and top-7 | hold missed |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) | `scripts/measure_latency.sh` | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh` | met |
| Partition size | first estimate 23,500 cells, plan 34,464 | 32,253 cells at synthesis, 21 clock gates | `signoff` run of part-8 | within plan |
| Top size | first estimate 16,500 cells, plan 22,661 | 18,216 cells at synthesis, 38 clock gates | synthesis of run top-8 | within plan |
| Partition outline | 13,100 um2 | 12,603 um2 (99.954 x 126.090 um) | `signoff` run of part-8 | met |
| Top outline | 76,500 um2 | 73,763 um2 (417.096 x 176.850 um) | floorplan of run top-8 | met |
| Partition utilization | 54% | 54% routed | run part-8 | met |
| SLVT share | 25% of cells | 16.71% of 171,774 cells | `scripts/measure_layout.tcl`, part-7 and top-7 | met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.476%; top 1.89% (top-7), 1.66% early estimate on top-8's placement | `signoff` runs of part-8 and top-7 | met |
| Full-load power | none | partition 27.16 mW (28.26 before clock gating) | `signoff` runs of part-8 and part-7 | figure |
| Clock-pin slew at TT | 60 ps | partition 34.7 ps; top 66.4 ps on 2 of 3,935 registers (top-7) | `signoff` runs | top missed |
| Slew | 0.32 ns | partition 0.2407 ns; top 0.4311 ns on 83 pins (top-7) | `signoff` runs | top missed |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 14 of 20; partition 25 of 30 and 19 of 20 | `make test`, `signoff` run of part-8 | partition missed |
| Line and branch coverage | 90% | top 99.7% and 99.6%, partition 99.7% and 99.6% | `make test` | met |
| Scan shift | all 20 chains | partition's 4 chains pass on part-8 (2,050 bits); top not yet rerun | `scripts/scan_shift.sh` | partition met |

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
simulations (`make gate`) and the same simulations on faulty netlist copies,
which must fail (`make gate-faults`), the scan shift simulation
(`make scan-shift`) and flat timing across the hierarchy (`make flat-sta`).
`make handoff` writes the GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC
of every mode, UPF, pin order and bump map into `build/handoff/`, each named
with its commit and run, and checks them (`doc/integration.rst`).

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
