# ULC uplink Doppler-tracking combiner

ULC combines the beam-domain uplink of one 100 MHz NR carrier (3,276
subcarriers, 32 beams) for 16 train-mounted users of a high-speed-rail
massive-MIMO radio unit. A Kalman tracker per partition keeps each user's beam
weights current as the Doppler shift turns the channel, and two complex MAC
lanes per partition combine each subcarrier in 8 cycles. The block is
implemented in ASAP7 at 800 MHz as a top level (`ulc_top`) and four copies of
a hardened tracker partition (`ulc_part`) on the switched supply VDD_TRK.

![Routed ulc_top](runs/top_route.png)

The routed top of release run 8 (top-21) above shows the four partitions in a
row along the north edge and the band below them, with the signal wires
coloured by layer.

## Status

**Neither level is signed off.** The latest build is release run 8
(`runs/closure_17.rst`): a clean clone of commit ad0f732, laid out from an
empty build folder, into which the commits up to c084afe (tests, documents,
the measurement bench and the pending list only) were pulled before the
sign-off of each level and `make own-checks` ran in it. Every figure below
comes from that run (runs part-17 and top-21) unless another run is named,
and `runs/signoff.csv` holds its recorded figures. Later commits change only
records, documents and the pending list. Timing rests on the SRAMs' typical-only views
(derated by 10%), so every slack is an estimate.

- `ulc_part` (run part-17) is OPEN with 28 checks passed: every check passes
  but mutants, which is pending (24 of 30 caught against 26, five searches
  for a better test, `doc/verification.rst` section 6). Its utilization is
  53.92% against 54%.
- `ulc_top` (run top-21) is FAIL with 28 checks passed. One endpoint misses
  hold at FF by 4.4 ps in every mode, the address of snapshot buffer 1 from
  the control-port register `snapshot_address[6]`, which the ECO's hold
  repair left. The levels check is open with the partition's
  mutants. The ECO's functional pass at FF, which stopped in release run 7,
  routed to 0 violations.
- Own checks: the four-state power_cycle, reset_x and bist runs pass on the
  final netlists, their faulty copies fail as they must, both levels' scan
  chains shift, the layout measures and the latencies pass. Flat timing
  fails on the same hold endpoint (-4.4 ps at FF in func, trkoff and shift).
  The hand-off (`make handoff`) passes its checks.

The RTL of commit a330d8f swaps the partition's weight banks, counts the
symbol and restarts the sweep at the symbol start, 12 cycles after its first
beat, rather than at its first lane beat. A spread first subcarrier then no
longer delays the sweep behind the estimator's snapshot burst. Every sweep of
the measurement runs at `TRK_MULTS` 3 to 6 ended before the next start, in
at most 1,246 cycles. Case `sweep` of the bench fails on the RTL before it and
passes on it. The RTL of commit 8523efd, before it, made each beam-table
write settle on its own and classes updates and beam changes by the symbol
start (cases `takes` and `spread`). For streams without gaps in the first
subcarrier the block behaves as before, and the latencies and bench figures
are unchanged.

No ECO script or metal patch was written for these RTL changes; both levels
were laid out again from their netlists. Release 1.0 stays stated at commit
fa448e8 with release run 2 (`runs/closure_12.rst`), on the RTL before
8523efd.

`signoff/pending` lists each open item with its best figure.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +27.1 ps, hold +11.6 ps; top setup +86.8 ps, hold -4.4 ps (FF, one endpoint) | `signoff` | partition met; top missed (estimate) |
| Flat timing | 1.25 ns | setup +27.1 ps (SS); hold -4.4 ps (FF) in func, trkoff and shift, one endpoint | `scripts/flat_sta.sh` | missed (estimate) |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) at `TRK_MULTS` 3 | `scripts/measure_latency.sh` | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh` | met |
| Partition size | first estimate 23,500 cells, plan 34,464 | 32,904 cells at synthesis | `signoff` | within plan |
| Top size | first estimate 16,500 cells, plan 22,661 | 21,446 cells at synthesis | `signoff` | within plan |
| Partition outline | 13,100 um2 | 12,842 um2 (101.844 x 126.090 um) | `signoff` | met |
| Top outline | 76,500 um2 | 76,449 um2 (419.472 x 182.250 um) | `signoff` | met |
| Partition utilization | 54% | 53.92% routed | `scripts/measure_layout.tcl` | met |
| SLVT share | 25% of cells | partition 17.83%, top 12.95%, block 17.07% | `scripts/measure_layout.tcl` | met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.466%, top 1.700% (VDD) | `signoff` | met (estimate) |
| Full-load power | none | partition 27.25 mW, block 134.8 mW | `signoff` | figure (estimate) |
| Clock-pin slew at TT | 60 ps | partition 46.5 ps, top 39.2 ps | `signoff` | met |
| Port skew | 62.5 ps | partition 16.2 ps, top 36.7 ps (FF) | `signoff` | met |
| Slew | 0.32 ns | partition 0.254 ns, top 0.312 ns (SS) | `signoff` | met |
| Mutants | 26 of 30, 14 of 20 | top 27 of 30 and 15 of 20; partition 24 of 30 and 19 of 20 | `signoff` | partition missed |
| Line and branch coverage | 90% | top 99.7% and 99.6%, partition 99.7% and 99.6% | `signoff` | met |
| Scan shift | all 20 chains | partition 4 chains (2,050 bits), top 20 chains (16,025 bits) | `scripts/scan_shift.sh` | met |
| Four-state power cycle, resets, BIST | no unknown output, BIST passes | power_cycle (4,684 cycles), reset_x (6,325) and bist (3,259) pass on the final netlists | `make gate` | met |
| DRC, LVS | stock classes only | 0 router violations, `drc` and `lvs` pass at both levels | `signoff` | met |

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
weight latency, update and sweep time at `TRK_MULTS` 3 to 6, SLVT share, utilization and channels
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
for `top-`, whose ECO is followed by hold rounds (`top-hold`): the ECO's
passes again, each with delay cells on any endpoint that `repair_timing`
leaves below its margin, until a whole round repairs nothing. No GDS is
streamed from a final database that misses hold in a hold pass
(`scripts/check_final_hold.py`). `TRK_MULTS` (default 3) sets the tracker's
multipliers.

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
