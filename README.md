# ULC uplink Doppler-tracking combiner

ULC combines the beam-domain uplink of one 100 MHz NR carrier (3,276
subcarriers, 32 beams) for 16 train-mounted users of a high-speed-rail
massive-MIMO radio unit. A Kalman tracker per partition keeps each user's beam
weights current as the Doppler shift turns the channel, and two complex MAC
lanes per partition combine each subcarrier in 8 cycles. The block is
implemented in ASAP7 at 800 MHz as a top level (`ulc_top`) and four copies of
a hardened tracker partition (`ulc_part`) on the switched supply VDD_TRK.

![Routed ulc_top](runs/top_route.png)

The routed top of the release run (top-12) above shows the four partitions in a row along
the north edge and the band below them, with the signal wires coloured by
layer.

## Status

Release 1.0 is made at commit 53b5b67, and **neither level is signed off**.
The figures below come from the release run: a clean clone of commit 52a2cb1
built from an empty build folder by one `make signoff` (9,240 s), then, at
53b5b67 (bump feed points written again for the wider die, no layout stage
changed), `make handoff` (all 10 checks pass) and the top's `signoff run`
(`runs/closure_11.rst`). Timing rests on the SRAMs' typical-only views
(derated by 10%), so every slack is an estimate.

- `ulc_part` (run part-9) is FAIL with 27 checks passed: static drop on
  VDD_TRK is 0.506% against 0.5%, after the wider core moved the weight banks
  off a pair of M5 straps; mutants stay open (25 of 30 against 26).
- `ulc_top` (run top-12) is FAIL with 28 checks passed: output setup misses
  by 227.1 ps at SS (27.9 ps at TT) from `control_rst_n` through the status
  clamps of `u_part3` to `scan_out[12:15]`, paths that the flow's SDC wrongly
  takes out of setup; shift-mode hold misses by 8.6 ps at FF on 55 control
  inputs; `levels` is open while the partition fails. Clocks, slew and drop
  now pass.
- The own checks pass on the final netlists: flat timing, scan shift, the
  four-state and BIST simulations and their faulty copies, the latencies,
  the layout measures (partition utilization 53.93%) and the hand-off.

Since the release, the partition's floorplan places the weight banks under
whole strap pairs (commit 387bccc). Partition run part-10, built alone with
it, passes `ir` (0.466%), `slack` (+53.4 ps, +8.9 ps), `clocks`,
`electrical`, `drc`, `grid`, `macros` and `placement` when those are run with
`--only`; no top has been signed off on it. The top's setup and shift-hold
misses have no fix in the flow yet.

`signoff/pending` lists each open item with its best figure. The RTL is
frozen at commit 154de91, apart from a style pass over `rtl/part` (a5294b1)
that was proved equivalent module by module.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +32.2 ps, hold +10.4 ps; top setup -227.1 ps (func, to `scan_out`), hold +0.6 ps func, -8.6 ps shift (FF) | `signoff`, release | top missed (estimate) |
| Flat timing | 1.25 ns | setup +32.2 ps (SS), hold +0.6 ps (FF) in func, trkoff and shift | `scripts/flat_sta.sh`, release | met (estimate) |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) | `scripts/measure_latency.sh` | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh` | met |
| Partition size | first estimate 23,500 cells, plan 34,464 | 32,250 cells at synthesis, 21 clock gates | `signoff`, release | within plan |
| Top size | first estimate 16,500 cells, plan 22,661 | 18,208 cells at synthesis, 38 clock gates | `signoff`, release | within plan |
| Partition outline | 13,100 um2 | 12,678 um2 (100.548 x 126.090 um) | `signoff`, release | met |
| Top outline | 76,500 um2 | 76,449 um2 (419.472 x 182.250 um) | `signoff`, release | met |
| Partition utilization | 54% | 53.93% routed | `scripts/measure_layout.tcl`, release | met |
| SLVT share | 25% of cells | partition 19.30%, top 9.62%, block 17.95% | `scripts/measure_layout.tcl`, release | met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.506% (0.466% in part-10), top 1.67% | `signoff`, release | partition missed (estimate) |
| Full-load power | none | partition 27.15 mW, block 133.6 mW | `signoff`, release | figure (estimate) |
| Clock-pin slew at TT | 60 ps | partition 37.7 ps, top 41.6 ps | `signoff`, release | met |
| Port skew | 62.5 ps | partition 12.6 ps, top 35.6 ps (FF) | `signoff`, release | met |
| Slew | 0.32 ns | partition 0.239 ns, top 0.305 ns (SS) | `signoff`, release | met |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 14 of 20; partition 25 of 30 and 19 of 20 | `signoff`, release | partition missed |
| Line and branch coverage | 90% | top 99.7% and 99.6%, partition 99.7% and 99.6% | `signoff`, release | met |
| Scan shift | all 20 chains | partition 4 chains (2,050 bits), top 20 chains (14,457 bits) | `scripts/scan_shift.sh`, release | met |
| Four-state power cycle, resets, BIST | no unknown output, BIST passes | 4,684, 6,325 and 3,259 cycles, each faulty copy fails | `make gate gate-faults`, release | met |
| DRC, LVS | stock classes only | 0 router violations, `drc` and `lvs` pass at both levels | `signoff`, release | met |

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

The layout stages run at a thread count pinned for each level (8 for the
partition, 10 for the top), since their results repeat exactly only at the
same count. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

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
