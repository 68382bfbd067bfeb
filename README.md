# ULC uplink Doppler-tracking combiner

ULC combines the beam-domain uplink of one 100 MHz NR carrier (3,276
subcarriers, 32 beams) for 16 train-mounted users of a high-speed-rail
massive-MIMO radio unit. A Kalman tracker per partition keeps each user's beam
weights current as the Doppler shift turns the channel, and two complex MAC
lanes per partition combine each subcarrier in 8 cycles. The block is
implemented in ASAP7 at 800 MHz as a top level (`ulc_top`) and four copies of
a hardened tracker partition (`ulc_part`) on the switched supply VDD_TRK.

![Routed ulc_top](runs/top_route.png)

The routed top of release run 2 (top-14) above shows the four partitions in a row along
the north edge and the band below them, with the signal wires coloured by
layer.

## Status

Release 1.0 is made at commit fa448e8, and **neither level is signed off**.
The figures below come from release run 2 (`runs/closure_12.rst`): a clean
clone of fa448e8 built from an empty build folder by one `make signoff`
(10,390 s, layout of both levels, both sign-off runs and the own checks),
then `make handoff` on the clean tree (all 10 checks pass, 194 s). Timing
rests on the SRAMs' typical-only views (derated by 10%), so every slack is
an estimate. The first release run (52a2cb1, runs part-9 and top-12) is in
`runs/closure_11.rst`.

- `ulc_part` (run part-11) is OPEN with 28 checks passed: every check passes
  but mutants, which is pending (25 of 30 caught against 26).
- `ulc_top` (run top-14) is FAIL with 26 checks passed; levels is open while
  the partition is OPEN. Pending, with their best figures:
  - slack: hold misses by 2.2 ps at FF and 1.7 ps at SS, one scan-input
    endpoint each (the ECO repairs hold at FF only); no fix yet.
  - clocks: clock-pin slew at TT is 62.0 ps against 60 ps on 5 registers of
    one leaf (41.6 ps in run top-12); cause not found.
  - electrical: the 16 `scan_out` ports of the partitions' chains have no
    port buffer, since the flow held them constant by the new case analysis;
    the flow is fixed at HEAD but not run again.
- Own checks on the final netlists: scan shift, the four-state and BIST
  simulations and their faulty copies, the latencies, the layout measures
  and the hand-off pass. Flat timing fails: hold -3.1 ps at FF in func,
  -2.2 ps in trkoff and shift.

Release run 2 fixed the two misses of the first release's top at their
causes: the flow now reads parasitics ahead of the SDC and Liberty copies
whose clock-gate arcs pass the clock as sign-off's do, so its shift pass
saw and repaired the control-port hold miss, and the functional SDC holds
the partitions' scan outputs at 0 by case analysis, which removed the
-227.1 ps setup miss to `scan_out`. The partition's drop passes since the
weight banks stand under whole strap pairs.

Release run 3 (`runs/closure_13.rst`, a clean clone of eb55f04, continued
at fb4aa8a) carries fixes for the three top misses, each found at its cause
on top-14's database: the leaf buffers of the gated clock trees are moved to
the centre of their registers (the failing leaf's buffer stood 12.8 um off
and its net ran 50 um on M2 and M3), the ECO repairs hold to 10 ps at the
top, and the flow buffers the `scan_out` ports. Its partition (part-12)
repeated part-11 exactly. Its top (top-15) buffered all 124 outputs and
read 39.1 ps of clock-pin slew at TT on its routed database, but its first
ECO pass met DRT-1231 on four pins in turn and its last route ended with
3,552 violations, so the run was stopped and the top was not judged again.
The ECO's detailed route is therefore open, and the figures below stay
those of release run 2.

`signoff/pending` lists each open item with its best figure. The RTL is
frozen at commit 154de91, apart from a style pass over `rtl/part` (a5294b1)
that was proved equivalent module by module.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +45.9 ps, hold +8.9 ps; top setup +80.0 ps, hold -2.2 ps (FF), -1.7 ps (SS) | `signoff`, release 2 | top hold missed (estimate) |
| Flat timing | 1.25 ns | setup +45.9 ps (SS), hold -3.1 ps (FF) in func, -2.2 ps in trkoff and shift | `scripts/flat_sta.sh`, release 2 | hold missed (estimate) |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) | `scripts/measure_latency.sh`, release 2 | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh`, release 2 | met |
| Partition size | first estimate 23,500 cells, plan 34,464 | 32,250 cells at synthesis, 21 clock gates | `signoff`, release 2 | within plan |
| Top size | first estimate 16,500 cells, plan 22,661 | 18,208 cells at synthesis, 38 clock gates | `signoff`, release 2 | within plan |
| Partition outline | 13,100 um2 | 12,678 um2 (100.548 x 126.090 um) | `signoff`, release 2 | met |
| Top outline | 76,500 um2 | 76,449 um2 (419.472 x 182.250 um) | `signoff`, release 2 | met |
| Partition utilization | 54% | 53.97% routed | `scripts/measure_layout.tcl`, release 2 | met |
| SLVT share | 25% of cells | partition 19.31%, top 9.85%, block 18.01% | `scripts/measure_layout.tcl`, release 2 | met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.466%, top 1.67% (VDD) | `signoff`, release 2 | met (estimate) |
| Full-load power | none | partition 27.14 mW, block 133.5 mW | `signoff`, release 2 | figure (estimate) |
| Clock-pin slew at TT | 60 ps | partition 32.8 ps, top 62.0 ps | `signoff`, release 2 | top missed |
| Port skew | 62.5 ps | partition 11.5 ps, top 32.9 ps (FF) | `signoff`, release 2 | met |
| Slew | 0.32 ns | partition 0.317 ns (FF), top 0.304 ns (SS); 16 top ports without a buffer | `signoff`, release 2 | top port buffers missed |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 14 of 20; partition 25 of 30 and 19 of 20 | `signoff`, release 2 | partition missed |
| Line and branch coverage | 90% | top 99.7% and 99.6%, partition 99.7% and 99.6% | `signoff`, release 2 | met |
| Scan shift | all 20 chains | partition 4 chains (2,050 bits), top 20 chains (14,457 bits) | `scripts/scan_shift.sh`, release 2 | met |
| Four-state power cycle, resets, BIST | no unknown output, BIST passes | 4,684, 6,325 and 3,259 cycles, each faulty copy fails | `make gate gate-faults`, release 2 | met |
| DRC, LVS | stock classes only | 0 router violations, `drc` and `lvs` pass at both levels | `signoff`, release 2 | met |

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
