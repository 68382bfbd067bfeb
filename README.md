# ULC uplink Doppler-tracking combiner

ULC combines the beam-domain uplink of one 100 MHz NR carrier (3,276
subcarriers, 32 beams) for 16 train-mounted users of a high-speed-rail
massive-MIMO radio unit. A Kalman tracker per partition keeps each user's beam
weights current as the Doppler shift turns the channel, and two complex MAC
lanes per partition combine each subcarrier in 8 cycles. The block is
implemented in ASAP7 at 800 MHz as a top level (`ulc_top`) and four copies of
a hardened tracker partition (`ulc_part`) on the switched supply VDD_TRK.

![Routed ulc_top](runs/top_route.png)

The routed top of release run 6 (top-18) above shows the four partitions in a
row along the north edge and the band below them, with the signal wires
coloured by layer. The top of the present flow, with wider partitions in
narrower channels, has been routed but has not yet completed its ECO.

## Status

**Neither level is signed off.** The latest build is release run 7
(`runs/closure_16.rst`): a clean clone of commit 76cb525, built from an empty
build folder by `make signoff`, with its top's ECO run again at commit
e678b8c. The partition figures in the table come from that run (run part-16),
with the partition rows of `runs/signoff.csv` as recorded by it. Its top
stopped in the ECO, so the top's figures are still those of release run 6
(`runs/closure_15.rst`, run top-18, commit 9b10aa3), built on the RTL before
commit d0d7d74 and on the former partition. Later commits change only
records and documents. Timing rests on the SRAMs' typical-only views
(derated by 10%), so every slack is an estimate.

- `ulc_part` (run part-16) is OPEN with 28 checks passed: every check passes
  but mutants, which is pending (25 of 30 caught against 26, four searches
  for a better test, `doc/verification.rst` section 6). Its utilization is
  now 53.64% against 54% (54.40% in release run 6): the core is 99.684 um
  wide and the top's channels 2.592 um, inside the same top die.
- `ulc_top` has no final database of the present RTL and flow. Runs top-19
  and top-20 routed it with 0 violations, but the ECO's functional pass at
  FF stops in its incremental global route with congestion (GRT-0116), at
  hold margins of 10 and 6 ps and, in trial sessions outside the tree, at 3
  and 0 ps. A trial with the congestion allowed in that route routed the
  pass to 0 violations (`runs/closure_16.rst` section 4.2). The ECO scripts
  are shared with the partition, so that mend lays out both levels again. The last signed-off top, top-18, was OPEN
  with 29 checks passed (levels open).
- The four-state runs failed on the final netlists of release run 6. The
  mends of commit d0d7d74 (masked and reset beam-table write slots, reset
  MAC accumulators) make power_cycle and reset_x pass on the synthesized top
  netlist with part-16's final netlist, and bist pass on synthesized
  netlists of both levels. They have not been run on a final top netlist.
- Own checks of release run 7: the latencies pass; the partition's
  utilization and scan shift pass (run by hand on part-16). The top's layout
  measures, scan shift, flat timing, the four-state runs on final netlists,
  their faulty copies and the hand-off were not run. Release run 6 read
  -0.3 ps of flat hold in shift on `snp_valid`; the flow now gives the
  sample and snapshot inputs 8 ps more hold margin (`INPUT_HOLD_MARGIN`),
  not yet measured on a routed top.

The RTL of commit 8523efd mends two faults at the ports. Each beam-table
write now settles on its own, so a later write never holds an earlier one
back, and the partitions class updates and beam changes by the symbol
start, 12 cycles after the first beat, so gaps in the first subcarrier move
no snapshot window. Cases `takes` and `spread` of the bench fail on the RTL
before it and pass on it. For streams without such gaps the block behaves
as before (the latencies and the bench figures are unchanged).

No ECO script or metal patch was written for the RTL changes; both levels
are laid out again from their netlists. Release 1.0 stays stated at commit
fa448e8 with release run 2 (`runs/closure_12.rst`), on the RTL before
8523efd.

`signoff/pending` lists each open item with its best figure.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +28.7 ps, hold +12.3 ps (release 7); top setup +90.2 ps, hold +5.6 ps (FF, release 6) | `signoff` | partition met; top open (estimate) |
| Flat timing | 1.25 ns | release 6: setup +27.1 ps (SS); hold +0.2 ps (FF) in func, +5.6 ps in trkoff, -0.3 ps in shift; release 7 not run | `scripts/flat_sta.sh` | open (estimate) |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) | `scripts/measure_latency.sh`, release 7 | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh`, release 7 | met |
| Partition size | first estimate 23,500 cells, plan 34,464 | 32,817 cells at synthesis | `signoff`, release 7 | within plan |
| Top size | first estimate 16,500 cells, plan 22,661 | 21,454 cells at synthesis (flow log, release 7) | run top-19 | within plan |
| Partition outline | 13,100 um2 | 12,842 um2 (101.844 x 126.090 um) | `signoff`, release 7 | met |
| Top outline | 76,500 um2 | 76,449 um2 (419.472 x 182.250 um) | floorplan of top-19 (release 7), `signoff` of top-18 (release 6) | met |
| Partition utilization | 54% | 53.64% routed | `scripts/measure_layout.tcl` on part-16, release 7 | met |
| SLVT share | 25% of cells | partition 18.75% (release 7); top 10.68%, block 16.17% (release 6) | `scripts/measure_layout.tcl` | met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.466% (release 7), top 1.692% (VDD, release 6) | `signoff` | met (estimate) |
| Full-load power | none | partition 27.17 mW (release 7), block 134.3 mW (release 6) | `signoff` | figure (estimate) |
| Clock-pin slew at TT | 60 ps | partition 31.4 ps (release 7), top 37.3 ps (release 6) | `signoff` | met |
| Port skew | 62.5 ps | partition 11.0 ps (release 7), top 59.2 ps (FF, release 6) | `signoff` | met |
| Slew | 0.32 ns | partition 0.255 ns (release 7), top 0.311 ns (SS, release 6) | `signoff` | met |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 18 of 20 (d0d7d74, `make test`); partition 25 of 30 and 19 of 20 (release 7) | `signoff` | partition missed |
| Line and branch coverage | 90% | top 99.7% and 99.6% (release 6), partition 99.7% and 99.6% (release 7) | `signoff` | met |
| Scan shift | all 20 chains | partition 4 chains (2,048 bits, release 7); top 20 chains (15,953 bits, release 6) | `scripts/scan_shift.sh` | top open |
| Four-state power cycle, resets, BIST | no unknown output, BIST passes | release 6: all three fail; d0d7d74: power_cycle and reset_x pass on the synthesized top with part-16's netlist, bist on synthesized netlists | `make gate`, by hand | open: no final top |
| DRC, LVS | stock classes only | partition 0 router violations, `drc` and `lvs` pass (release 7); top as release 6 | `signoff` | top open |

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
