# ULC uplink Doppler-tracking combiner

ULC combines the beam-domain uplink of one 100 MHz NR carrier (3,276
subcarriers, 32 beams) for 16 train-mounted users of a high-speed-rail
massive-MIMO radio unit. A Kalman tracker per partition keeps each user's beam
weights current as the Doppler shift turns the channel, and two complex MAC
lanes per partition combine each subcarrier in 8 cycles. The block is
implemented in ASAP7 at 800 MHz as a top level (`ulc_top`) and four copies of
a hardened tracker partition (`ulc_part`) on the switched supply VDD_TRK.

![Routed ulc_top](runs/top_route.png)

The routed top of run top-9 above shows the four partitions in a row along
the north edge and the band below them, with the signal wires coloured by
layer. The snapshot buffers stand on the band's south edge, and the band's
east-west wiring runs on M2, M4 and M6.

## Status

The design is **not signed off**, and release 1.0 has not been made. The
figures below come from one `make signoff` run at commit 3fba6d8 on runs
part-8 and top-9, built from an empty build folder (`runs/README.rst`,
`runs/closure_9.rst`). Timing rests on the SRAMs' typical-only views
(derated by 10%), so every slack is an estimate.

- `ulc_part` is OPEN with 28 checks passed. Only the mutant bar is open
  (25 of 30 against 26): the five survivors that count cannot be seen at the
  pins with healthy memories (`doc/verification.rst` section 6).
- `ulc_top` is FAIL with 26 checks passed. Setup (+107.0 ps) and hold
  (+0.06 ps) pass in every mode and corner, but the pending list still held
  the slack row, which fails the check. Still open: slew of up to 0.634 ns on
  72 clamp inputs, where the clamps lay far from their partition pins; the
  clock-pin slew of one register (62.1 ps at TT against 60); the port skew of
  `ctrl_phase` (63.6 ps against 62.5); and the check `levels`, which needs the
  partition's run to pass.
- The project's own checks pass on the final netlists (flat timing, scan
  shift, the four-state and BIST simulations and their faulty copies, the
  latencies and the hand-off), except the partition's routed utilization:
  54.25% against 54%.

The top's flow has since changed twice. Run top-10 moved each partition
output's clamp under its pin and split the far registers of gated clock
leaves, and stopped in its ECO on a setup repair of a path that no sign-off
mode times (`runs/closure_10.rst`). Run top-11 adds a false path for it in the
flow's own SDC. Its first ECO pass found no setup miss (+108.9 ps at SS), but
the run was stopped before its fast-corner passes and sign-off, so the fixes
for the clamp-input slew and the gated leaves are not yet measured on a routed
top. The flow at the head of this repository is that of run top-11; the
figures below can be rebuilt from commit 3fba6d8.

`signoff/pending` lists each open item with its best figure. The RTL is
frozen at commit 154de91, apart from a style pass over `rtl/part` (a5294b1)
that was proved equivalent module by module.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +41.0 ps, hold +6.1 ps; top setup +107.0 ps, hold +0.06 ps (FF) | `signoff`, part-8 and top-9 | met (estimate) |
| Flat timing | 1.25 ns | setup +41.0 ps (SS), hold +0.1 ps (FF) in func, trkoff and shift | `scripts/flat_sta.sh`, part-8 and top-9 | met (estimate) |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) | `scripts/measure_latency.sh` | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh` | met |
| Partition size | first estimate 23,500 cells, plan 34,464 | 32,250 cells at synthesis, 21 clock gates | `signoff`, part-8 | within plan |
| Top size | first estimate 16,500 cells, plan 22,661 | 18,208 cells at synthesis, 38 clock gates | `signoff`, top-9 | within plan |
| Partition outline | 13,100 um2 | 12,603 um2 (99.954 x 126.090 um) | `signoff`, part-8 | met |
| Top outline | 76,500 um2 | 76,016 um2 (417.096 x 182.250 um) | `signoff`, top-9 | met |
| Partition utilization | 54% | 54.25% routed | `scripts/measure_layout.tcl`, part-8 | missed |
| SLVT share | 25% of cells | partition 19.29% of 34,797 cells; top and block not measured | `scripts/measure_layout.tcl`, part-8 | partition met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.476%, top 1.64% | `signoff`, part-8 and top-9 | met (estimate) |
| Full-load power | none | partition 27.16 mW, block 133.2 mW | `signoff`, part-8 and top-9 | figure (estimate) |
| Clock-pin slew at TT | 60 ps | partition 34.7 ps; top 62.1 ps on 1 of 3,935 registers | `signoff`, part-8 and top-9 | top missed |
| Port skew | 62.5 ps | partition 11.1 ps; top 63.6 ps at `ctrl_phase` (FF) | `signoff`, part-8 and top-9 | top missed |
| Slew | 0.32 ns | partition passes; top 0.634 ns on 72 clamp inputs (SS) | `signoff`, part-8 and top-9 | top missed |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 14 of 20; partition 25 of 30 and 19 of 20 | `signoff`, part-8 and top-9 | partition missed |
| Line and branch coverage | 90% | top 99.7% and 99.6%, partition 99.7% and 99.6% | `signoff`, part-8 and top-9 | met |
| Scan shift | all 20 chains | partition 4 chains (2,050 bits), top 20 chains (14,457 bits) | `scripts/scan_shift.sh`, part-8 and top-9 | met |
| Four-state power cycle, resets, BIST | no unknown output, BIST passes | 4,684, 6,325 and 3,259 cycles, each faulty copy fails | `make gate gate-faults`, part-8 and top-9 | met |
| DRC, LVS | stock classes only | 0 router violations, `drc` and `lvs` pass at both levels | `signoff`, part-8 and top-9 | met |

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
