# ULC uplink Doppler-tracking combiner

ULC combines the beam-domain uplink of one 100 MHz NR carrier (3,276
subcarriers, 32 beams) for 16 train-mounted users of a high-speed-rail
massive-MIMO radio unit. A Kalman tracker per partition keeps each user's beam
weights current as the Doppler shift turns the channel, and two complex MAC
lanes per partition combine each subcarrier in 8 cycles. The block is
implemented in ASAP7 at 800 MHz as a top level (`ulc_top`) and four copies of
a hardened tracker partition (`ulc_part`) on the switched supply VDD_TRK.

![Routed ulc_top](runs/top_route.png)

The routed top of release run 9 (top-23) above shows the four partitions in a
row along the north edge and the band below them, with the signal wires
coloured by layer.

## Status

**Neither level is signed off.** The latest build is release run 9
(`runs/closure_18.rst`). The partition is run part-17 of release run 8 (a
clean clone of commit ad0f732, `runs/closure_17.rst`), whose layout no later
commit changes. The top is run top-23: the routed top of release run 8, finished by
the hold rounds of commit 1382a4d, the stage that now follows the top's ECO.
The top's sign-off, `make own-checks` and `make handoff` ran in a clean clone
of commit 1382a4d. Every figure below comes from runs part-17 and top-23
unless another run is named, and `runs/signoff.csv` holds the recorded
figures of both. Later commits change only records, documents and the
pending list. Timing rests on the SRAMs' typical-only views (derated by 10%),
so every slack is an estimate.

Closed:

- Timing at both levels: setup at SS and hold at SS, TT and FF in every mode.
  The top's worst hold is +5.7 ps (func at SS) and +6.0 ps at FF.
- Flat timing across the hierarchy (`make flat-sta`): setup +27.1 ps at SS,
  hold +6.0 ps at FF in func, trkoff and shift.
- Every sign-off check of the top but levels (29 passed), and every check of
  the partition but mutants (28 passed).
- The own checks: the four-state power_cycle, reset_x and bist runs on the
  final netlists and their faulty copies, scan shift at both levels, the
  layout measures, the latencies at `TRK_MULTS` 3 to 6, and the hand-off
  (`make handoff`), whose files are named with commit 1382a4d.

Open:

- `ulc_part` (run part-17) is OPEN on mutants alone: 24 of 30 caught against
  a bar of 26, after five searches for a better test
  (`doc/verification.rst` section 6).
- `ulc_top` (run top-23) is OPEN on its levels check alone, which waits for
  the partition's mutants.

The layouts come from the netlists through the flow; no ECO script or metal
patch stands outside it. Release 1.0 stays stated at commit fa448e8 with
release run 2 (`runs/closure_12.rst`), on the RTL before 8523efd.

`signoff/pending` lists each open item with its best figure.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +27.1 ps, hold +11.6 ps; top setup +86.5 ps, hold +5.7 ps (+6.0 ps at FF) | `signoff` | met (estimate) |
| Flat timing | 1.25 ns | setup +27.1 ps (SS); hold +6.0 ps (FF) in func, trkoff and shift | `scripts/flat_sta.sh` | met (estimate) |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) at `TRK_MULTS` 3 | `scripts/measure_latency.sh` | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh` | met |
| Partition size | first estimate 23,500 cells, plan 34,464 | 32,904 cells at synthesis | `signoff` | within plan |
| Top size | first estimate 16,500 cells, plan 22,661 | 21,446 cells at synthesis | `signoff` | within plan |
| Partition outline | 13,100 um2 | 12,842 um2 (101.844 x 126.090 um) | `signoff` | met |
| Top outline | 76,500 um2 | 76,449 um2 (419.472 x 182.250 um) | `signoff` | met |
| Partition utilization | 54% | 53.92% routed | `scripts/measure_layout.tcl` | met |
| SLVT share | 25% of cells | partition 17.83%, top 12.94%, block 17.07% | `scripts/measure_layout.tcl` | met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.466%, top 1.700% (VDD) | `signoff` | met (estimate) |
| Full-load power | none | partition 27.25 mW, block 134.8 mW | `signoff` | figure (estimate) |
| Clock-pin slew at TT | 60 ps | partition 46.5 ps, top 39.2 ps | `signoff` | met |
| Port skew | 62.5 ps | partition 16.2 ps, top 36.5 ps (FF) | `signoff` | met |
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
