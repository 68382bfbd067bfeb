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

The design is **not signed off**. The RTL, testbench, reference model,
constraints, floorplans and the flow through placement exist for both levels.
Clock trees, routing, GDS, the full `signoff` runs and the hand-off views are
not built yet, so every sign-off check after placement is open and listed in
`signoff/pending`. The RTL is not frozen.

The figures below come from commit 0ee3498, whose clean CI run gave the bench
figures and run part-5, and from the runs named in the table. Figures that
rest on the SRAMs' typical-only timing views are marked as estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | partition WNS +94.9 ps at placement (TRK_MULTS = 3) | runs part-5 | open (placement only, estimate) |
| Top level at 1.25 ns | WNS no worse than -62 ps at placement | WNS +197.4 ps, TNS 0 at placement | runs top-3 | open (placement only, estimate) |
| Symbol throughput | 28,571 cycles | 26,229 cycles | bench workload | met |
| Combine latency | 30 cycles | 22 cycles | bench workload | met |
| Weight latency | 24 cycles | 21 cycles (TRK_MULTS = 3) | partition unit simulation, no committed check | open |
| DMRS update of 1,024 tracks | 2,000 cycles | 1,278 cycles (TRK_MULTS = 3) | bench workload | met |
| Partition size | 23,500 cells planned | 33,875 cells at synthesis (TRK_MULTS = 3) | runs part-5 | over plan |
| Top size | 16,500 cells planned | 22,588 cells at synthesis | top synthesis of the trial netlist | over plan |
| Partition utilization | 54% | 53.4% placed | runs part-4 | met |
| Channels between partitions | 10 um | under 2 um (core 405.6 um wide for four partitions of 100.44 um) | runs top-3 | met, no script measures it yet |
| SLVT share | 25% of cells | 21.9% (partition, placed) | runs part-4 | partition only |
| Static IR drop | 1.9% top, 0.5% partition | VDD 31.9%, VSS 21.8% (early estimate, guessed activity) | `runs/top_first_place.rst` | open |
| Uncertainty, input and output budgets | 25/8 ps, 500/625/560/1,250 ps | in the SDC of every mode | `flow/*.sdc`, `signoff --early` | constraints only |

## Building and testing

The test command is

    make test

It runs `signoff run signoff/ulc_top.toml --only lock,design,bench,mutants`
and the reference model's self-checks. CI (`.ci/run`) also runs the partition
flow through placement, `scripts/check_floorplan.tcl` and `signoff run --early`
on both levels.

`make part-place` and `make top-place` build each level through placement.
Each stage keeps its database in `build/` and is redone only when the content
of its inputs changes. `TRK_MULTS` (default 3) sets the tracker's multipliers.

The flow needs the installed tools: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed
off. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

## Repository

| Path | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `rtl/` | Verilog of the top (`rtl/top`), the partition (`rtl/part`), wrappers (`rtl/common`) and SRAM models (`rtl/models`) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `flow/` | synthesis, floorplan, grid, placement scripts, SDC by mode, UPF |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, run records and pictures |
