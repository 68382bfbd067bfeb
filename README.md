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
coloured by layer.

## Status

**Neither level is signed off.** The latest build is release run 6
(`runs/closure_15.rst`): a clean clone of commit 9b10aa3 built from an empty
build folder by one `make signoff` (13,200 s) and one `make handoff`. The
figures in the table come from that run, with `runs/signoff.csv` as recorded
by it. Later commits change only records and documents. Timing rests on the
SRAMs' typical-only views (derated by 10%), so every slack is an estimate.

- `ulc_part` (run part-15) is OPEN with 28 checks passed: every check passes
  but mutants, which is pending (25 of 30 caught against 26, four searches
  for a better test, `doc/verification.rst` section 6).
- `ulc_top` (run top-18) is OPEN with 29 checks passed: every check passes
  but levels, which waits on the partition.
- Own checks on the final netlists: the latencies, scan shift and the
  hand-off (10 checks) pass. Three fail:
  - the four-state runs (`make gate`): the crossbar's settled beam table
    goes unknown again 52 to 66 cycles after the first reset, because the
    write slots capture `table_write` before the control reset has set it.
    In silicon that lets a symbol whose `smp_sos` beat comes about 20 to
    35 cycles after `rst_n` rises take a stale entry. A mend masks the capture with the control
    reset; it is not in the tree, because its trial left other unknowns
    not yet understood (`runs/closure_15.rst` section 5);
  - partition utilization, 54.40% against 54%: the core is held at
    98.388 um so that the top keeps its die goal of 76,500 um2;
  - flat timing, -0.3 ps of hold in shift at FF on `snp_valid`, where
    sign-off reads no hold below +5.6 ps (flat timing counts port delays
    from the mean clock arrival of all registers, partitions' included).

The RTL of commit 8523efd mends two faults at the ports. Each beam-table
write now settles on its own, so a later write never holds an earlier one
back, and the partitions class updates and beam changes by the symbol
start, 12 cycles after the first beat, so gaps in the first subcarrier move
no snapshot window. Cases `takes` and `spread` of the bench fail on the RTL
before it and pass on it. For streams without such gaps the block behaves
as before (the latencies and the bench figures are unchanged).

The layout of release run 6 is a full run from the netlists. No ECO script
or metal patch was written for the change. Release 1.0 stays stated at
commit fa448e8 with release run 2 (`runs/closure_12.rst`), on the RTL before
8523efd; release run 6 is not declared a release while its four-state runs
fail.

`signoff/pending` lists each open item with its best figure.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition setup +27.1 ps, hold +6.0 ps; top setup +90.2 ps, hold +5.6 ps (FF) | `signoff`, release 6 | met (estimate) |
| Flat timing | 1.25 ns | setup +27.1 ps (SS); hold +0.2 ps (FF) in func, +5.6 ps in trkoff, -0.3 ps in shift | `scripts/flat_sta.sh`, release 6 | shift hold missed (estimate) |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (burst case), 18 (workload) | `scripts/measure_latency.sh`, release 6 | met |
| DMRS update of 256 tracks | 2,000 cycles | 1,294 cycles (workload), 1,446 (burst) | `scripts/measure_latency.sh`, release 6 | met |
| Partition size | first estimate 23,500 cells, plan 34,464 | 32,713 cells at synthesis, 21 clock gates | `signoff`, release 6 | within plan |
| Top size | first estimate 16,500 cells, plan 22,661 | 21,384 cells at synthesis, 41 clock gates | `signoff`, release 6 | within plan |
| Partition outline | 13,100 um2 | 12,678 um2 (100.548 x 126.090 um) | `signoff`, release 6 | met |
| Top outline | 76,500 um2 | 76,449 um2 (419.472 x 182.250 um) | `signoff`, release 6 | met |
| Partition utilization | 54% | 54.40% routed | `scripts/measure_layout.tcl`, release 6 | missed |
| SLVT share | 25% of cells | partition 17.17%, top 10.68%, block 16.17% | `scripts/measure_layout.tcl`, release 6 | met |
| Static IR drop | 0.5% partition, 1.9% top | partition 0.466%, top 1.692% (VDD) | `signoff`, release 6 | met (estimate) |
| Full-load power | none | partition 27.14 mW, block 134.3 mW | `signoff`, release 6 | figure (estimate) |
| Clock-pin slew at TT | 60 ps | partition 49.6 ps, top 37.3 ps | `signoff`, release 6 | met |
| Port skew | 62.5 ps | partition 16.4 ps, top 59.2 ps (FF) | `signoff`, release 6 | met |
| Slew | 0.32 ns | partition 0.261 ns, top 0.311 ns (SS); every top port buffered | `signoff`, release 6 | met |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 18 of 20; partition 25 of 30 and 19 of 20 | `signoff`, release 6 | partition missed |
| Line and branch coverage | 90% | top 99.7% and 99.6%, partition 99.7% and 99.6% | `signoff`, release 6 | met |
| Scan shift | all 20 chains | partition 4 chains (2,048 bits), top 20 chains (15,953 bits) | `scripts/scan_shift.sh`, release 6 | met |
| Four-state power cycle, resets, BIST | no unknown output, BIST passes | all three stop on the settled beam table (cycles 57, 52, 66) | `make gate`, release 6 | missed |
| DRC, LVS | stock classes only | 0 router violations, `drc` and `lvs` pass at both levels | `signoff`, release 6 | met |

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
