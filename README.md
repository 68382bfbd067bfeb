# ULC uplink Doppler-tracking combiner

ULC combines the beam-domain uplink of one 100 MHz NR carrier (3,276
subcarriers, 32 beams) for 16 train-mounted users of a high-speed-rail
massive-MIMO radio unit. A Kalman tracker per partition keeps each user's beam
weights current as the Doppler shift turns the channel, and two complex MAC
lanes per partition combine each subcarrier in 8 cycles. The block is
implemented in ASAP7 at 800 MHz as a top level (`ulc_top`) and four copies of
a hardened tracker partition (`ulc_part`) on the switched supply VDD_TRK.

![Routed ulc_top](runs/top_route.png)

The routed top of release run 4 (top-16) above shows the four partitions in a row along
the north edge and the band below them, with the signal wires coloured by
layer.

## Status

**Neither level is signed off.** The latest build is release run 4
(`runs/closure_14.rst`): a clean clone of c8aec60 built from an empty build
folder by one `make signoff` (15,316 s), whose top ECO ran the scripts of
commit 2fac0eb, pulled into the clone while the partition was being built
and before the top reached its ECO. The figures in the table come from that
run, with `runs/signoff.csv` as recorded by it. Timing rests on the SRAMs'
typical-only views (derated by 10%), so every slack is an estimate.

- `ulc_part` (run part-13) is OPEN with 28 checks passed: every check passes
  but mutants, which is pending (25 of 30 caught against 26, four searches
  for a better test, `doc/verification.rst` section 6).
- `ulc_top` (run top-16) was judged FAIL by the run, but only because
  `signoff/pending` still listed slack, clocks and electrical: each of the
  three failed on its one item "nothing fails under the pending row", and
  every other item passed. With the rows removed (this commit), a
  `signoff run --only slack,clocks,electrical` on the same build gave
  PASS for all three (54 of 54, 21 of 21 and 19 of 19 items). Levels stays open while the partition is OPEN, so the top
  is OPEN.
- Own checks on the final netlists: scan shift, the four-state and BIST
  simulations and their faulty copies, the latencies, the layout measures
  and the hand-off (10 checks) pass. Flat timing fails by 2.5 ps of hold in
  shift at FF on `s_axi_araddr[7]`, where sign-off reads +6.9 ps: flat
  timing counts the port's input delay from the mean clock arrival of all
  registers, partitions' included (227.7 ps against 237.2 ps).

Release run 4 closes the three top misses of release run 2 at their causes:
clock-pin slew at TT fell from 62.0 ps to 40.4 ps with the gated trees'
leaf buffers centred on their registers, hold went from -2.2 ps to +6.9 ps
with the ECO's 10 ps margin, and all 124 outputs have a port buffer. The
ECO now finishes: its incremental route stopped with DRT-1231 in two of
its four passes, and each time the level was routed again from its guides
in a session of its own (a second route in the failed session keeps the
failed call's violations). Why the router meets violations 4 to 19 um from
the nearest change is not found.

Release 1.0 stays stated at commit fa448e8 with release run 2
(`runs/closure_12.rst`), whose hand-off views and figures the documents in
`doc/` still cite; release run 4 was not one clean checkout of one commit,
so it does not replace it.

`signoff/pending` lists each open item with its best figure. The RTL is
frozen at commit 154de91, apart from a style pass over `rtl/part` (a5294b1)
that was proved equivalent module by module.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +45.9 ps, hold +8.9 ps; top setup +79.2 ps, hold +6.9 ps (shift, FF) | `signoff`, release 4 | met (estimate) |
| Flat timing | 1.25 ns | setup +45.9 ps (SS); hold +4.7 ps (FF) in func, +7.8 ps in trkoff, -2.5 ps in shift | `scripts/flat_sta.sh`, release 4 | shift hold missed (estimate) |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) | `scripts/measure_latency.sh`, release 4 | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh`, release 4 | met |
| Partition size | first estimate 23,500 cells, plan 34,464 | 32,250 cells at synthesis, 21 clock gates | `signoff`, release 4 | within plan |
| Top size | first estimate 16,500 cells, plan 22,661 | 18,208 cells at synthesis, 38 clock gates | `signoff`, release 4 | within plan |
| Partition outline | 13,100 um2 | 12,678 um2 (100.548 x 126.090 um) | `signoff`, release 4 | met |
| Top outline | 76,500 um2 | 76,449 um2 (419.472 x 182.250 um) | `signoff`, release 4 | met |
| Partition utilization | 54% | 53.97% routed | `scripts/measure_layout.tcl`, release 4 | met |
| SLVT share | 25% of cells | partition 19.31%, top 9.61%, block 17.94% | `scripts/measure_layout.tcl`, release 4 | met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.466%, top 1.669% (VDD) | `signoff`, release 4 | met (estimate) |
| Full-load power | none | partition 27.14 mW, block 133.7 mW | `signoff`, release 4 | figure (estimate) |
| Clock-pin slew at TT | 60 ps | partition 32.8 ps, top 40.4 ps | `signoff`, release 4 | met |
| Port skew | 62.5 ps | partition 11.5 ps, top 41.1 ps (FF) | `signoff`, release 4 | met |
| Slew | 0.32 ns | partition 0.317 ns (FF), top 0.311 ns (SS); every top port buffered | `signoff`, release 4 | met |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 14 of 20; partition 25 of 30 and 19 of 20 | `signoff`, release 4 | partition missed |
| Line and branch coverage | 90% | top 99.7% and 99.6%, partition 99.7% and 99.6% | `signoff`, release 4 | met |
| Scan shift | all 20 chains | partition 4 chains (2,050 bits), top 20 chains (14,457 bits) | `scripts/scan_shift.sh`, release 4 | met |
| Four-state power cycle, resets, BIST | no unknown output, BIST passes | 4,684, 6,325 and 3,259 cycles, each faulty copy fails | `make gate gate-faults`, release 4 | met |
| DRC, LVS | stock classes only | 0 router violations, `drc` and `lvs` pass at both levels | `signoff`, release 4 | met |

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
