==========================================================
Release Run 9: Hold Rounds after the Top's ECO
==========================================================

Release run 8 (``closure_17.rst``) left the top one hold endpoint short at
FF. This record gives the cause, the hold rounds that now finish the top's
ECO, the check that stops a GDS of a final database that misses hold, two
weaknesses of the project's own flat timing that the new layouts showed, and
release run 9, which laid out the top again from the routed database of
release run 8 and signed it off.

1 Cause
=======

The top's ECO runs one pass for each mode and corner (func at SS, func at FF,
shift at FF, trkoff at FF), each on the database that the pass before wrote
and on parasitics extracted from it. In run top-21 the functional pass at FF
inserted 359 hold buffers and routed 9,344 nets again. The shift and trkoff
passes after it began at a worst hold of -4.6 ps and -3.7 ps, and their
``repair_timing -hold`` found 16 and 15 endpoints and inserted 15 and 14
buffers. The address of snapshot buffer 1 (``snapshot_address[6]`` to
``u_snapshot_path.gen_part[1].u_snapshot_buffer.u_mem/addr_in[6]``, 50 ps of
library hold at the SRAM pin) was left. Nothing timed the modes again after
the last pass, and the final stage's own timing read the endpoint at -4.4 ps
in func, shift and trkoff at FF, as sign-off did, without stopping the
flow.

2 Mend
======

2.1 Hold Rounds
---------------

A level that sets ``LEVEL_HOLD_ROUNDS`` (``flow/ulc_top/hold.mk``) now runs a
stage after its ECO, ``make top-hold``. It repeats the ECO's passes on the
ECO's database, each in ``flow/common/eco_hold.tcl``, and extracts the
parasitics again after every pass that repaired. The rounds end when a whole
round repairs nothing, and a third round that still repairs stops the flow.
A pass repairs when its worst hold slack is below 1 ps, and aims at the
ECO's margin of 6 ps.

The first run of the stage kept ``repair_timing -hold`` as the repair and
added delay cells after it for any endpoint that it left below the margin.
In its shift pass ``repair_timing`` read the address at -4.0 ps from the
extracted parasitics, inserted nothing for it, and ended reading it at
+6.0 ps with nothing changed, so the step after it saw no miss::

    worst slack min -4.0
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -3.992 |  -3.992 | u_snapshot_path.gen_part[1].u_snapshot_buffer.u_mem/addr_in[6]
    final |       0 |       0 |            0 |    +0.0% |   6.020 |   0.000 | read_bank[434]$_DFF_P_/D

Once it has repaired, its own estimate of the nets takes the place of the
extracted one. That run was stopped. In the rounds, hold is now repaired by
delay cells alone: each endpoint below the margin, as the extracted
parasitics time it, gets ``BUFx2_ASAP7_75t_R`` cells inserted with
``insert_buffer -load_pins`` just ahead of it, one for each 5 ps that it
lacks, up to four, and none where its setup slack is negative. The rest of
the pass (legalization with the other cells locked, removal of the changed
nets' wires, incremental global and detailed route, the route check and the
DRT-1231 retry) is the ECO's own (``flow/common/eco_repair.tcl``).

2.2 No GDS Below 0 ps of Hold
-----------------------------

``scripts/check_final_hold.py`` runs ahead of every GDS stream, at both
levels. It reads the final stage's timing of each hold pass (FLW-0180) and,
for a level whose passes leave out func, the final stage's own worst hold,
and fails on a slack below 0 ps, a missing log or a line that does not
parse. It fails on the final logs of run top-21 and passes on those of run
part-17::

    check_final_hold: /var/cache/rel8/build/ulc_top func_ff: hold -4.4 ps MISS
    check_final_hold: /var/cache/rel8/build/ulc_top shift_ff: hold -4.4 ps MISS
    check_final_hold: /var/cache/rel8/build/ulc_top trkoff_ff: hold -4.4 ps MISS
    check_final_hold: FAIL: /var/cache/rel8/build/ulc_top misses hold at its final database

Given a pass whose log does not exist, it fails as well. The partition's
flow has no hold rounds: its ECO already counts hold below 4 ps as a miss
(``ECO_HOLD_FLOOR``), and its final hold is +4.6 ps in the flow and
+11.6 ps at sign-off (run part-17). Its GDS was not streamed again, so the
check has not yet run in the partition's own flow.

2.3 Flat Timing
---------------

Run top-22, the first layout with hold rounds (section 3.1), showed two
weaknesses of the project's flat timing (``scripts/flat_sta.sh``).

- It wrote the worst slack to 0.1 ps and judged that text, so a miss of a
  few thousandths of a ps passed as -0.0. In release run 9's own checks on
  run top-22 it passed shift at FF so. It now writes slacks to 0.001 ps and
  a sign judged on the value itself, and on the same netlists it fails::

      shift   ff              -            -     -0.003       -0.003           0             0       0       80  FAIL (negative slack)

- The path is ``scan_in[17]`` to the SI pin of ``snapshot_data[24]``: -0.003 ps
  in shift and +0.709 ps in func at FF in flat timing, where the flow read
  6.0 ps or more and sign-off did not list it among its five worst paths
  (6.0 ps and up). Flat timing counts the port budgets from a register near
  the mean clock arrival of both levels' registers, as for the sample and
  snapshot inputs, which the flow already gives 8 ps more of hold margin
  (``INPUT_HOLD_MARGIN``). The hold rounds now give the scan inputs the same
  8 ps (``flow/ulc_top/hold.mk``).

3 Release Run 9
===============

3.1 Layout
----------

The stage ran in a working build that held release run 8's databases
(runs part-17 and top-21), whose stages up to the ECO the later commits do
not change. ``make`` therefore redid only the top's hold rounds, final
stage, GDS and views. Run top-22 is the first hold rounds (commit 61ad716),
run top-23 the hold rounds with the scan inputs' margin (commit 1382a4d).
The partition (run part-17) was not laid out again.

Each run's hold rounds are listed below. A round's passes run in the order
of the ECO (func at SS, func at FF, shift at FF, trkoff at FF), and only the
functional pass at FF repaired in either run. Its route ended with 0
violations in place, without DRT-1231.

=========  ======================================  ============  ===========  =========
Run        Endpoints below 6 ps (func, FF),        Delay cells   Nets routed  Rounds
           extracted slack                                       again
=========  ======================================  ============  ===========  =========
top-22     address of snapshot buffer 1 -4.4 ps,   4             141          2
           ``read_bank[654]`` +5.9 ps
top-23     the same two, and with the scan         6             241          2
           inputs' 8 ps: ``snapshot_data[24]``
           SI +2.6 ps, ``beam_active[42]`` SI
           +4.5 ps
=========  ======================================  ============  ===========  =========

The address got three cells and every other endpoint one. In top-23 the
pass logged::

    [INFO FLW-0191] u_snapshot_path.gen_part[1].u_snapshot_buffer.u_mem/addr_in[6]: hold -4.4 ps, 3 delay cells, setup 872.4 ps.
    [INFO FLW-0152] 6 cells changed, 241 nets are routed again.
    [INFO FLW-0151] The ECO routing ends with 0 violations.

The second round read hold of 5.7 ps at SS and 6.0 ps at FF in every mode
and repaired nothing. The stage took 23 minutes in each run, 19 to 20 of
them in the detailed route. ``scripts/check_final_hold.py`` then passed ahead of the
GDS (func, shift and trkoff at FF: 6.0 ps).

The own checks of run top-22 (in a clean clone of commit 61ad716) all passed,
flat timing among them in its earlier form (section 2.3). Its first sign-off
failed slack only on the pending row of the old miss ("nothing fails under
the pending row ulc_top:slack: remove the row"); the row was removed
(commit 8eb6f47), and the second sign-off was stopped once flat timing's miss
was found.

3.2 Sign-Off
------------

Run top-23's sign-off ran in a clean clone of commit 1382a4d with the
partition's sign-off of run part-17, and is OPEN on the levels check alone::

    SIGNOFF OPEN ulc_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

Its worst hold is +5.698 ps at SS (``wdata[11]`` of snapshot buffer 0 to the
SI pin of ``u_sample_in.fill_bank[396]``) and +5.986 ps at FF, in every mode.
Its figures against run top-21 are listed below. Timing, drop and power rest
on the SRAMs' typical-only views and are estimates.

=====================================  ====================  ====================
Figure                                 top-21                top-23
=====================================  ====================  ====================
cells at synthesis                     21,446                21,446
setup (SS), hold (worst)               +86.8 ps, -4.4 ps     +86.5 ps, +5.7 ps
clock-pin slew at TT                   39.2 ps               39.2 ps
port skew (FF, clk)                    36.7 ps               36.5 ps
slew (SS)                              0.312 ns              0.312 ns
drop (VDD), block power                1.700%, 134.8 mW      1.700%, 134.8 mW
utilization                            75.4%                 75.4%
mutants                                27/30, 15/20          27/30, 15/20
DRC                                    0                     0
=====================================  ====================  ====================

4 Own Checks and Hand-Off
=========================

``make own-checks`` ran in the same clone beside the sign-off. Every check
passed.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
measure-latency        PASS at ``TRK_MULTS`` 3 to 6: weight latency 21 (burst)
                       and 18 cycles (workload) at 3, DMRS update 1,294 and
                       1,446 cycles, sweep at most 1,246 cycles, none
                       unfinished
measure-layout         PASS: partition utilization 53.92%, SLVT 17.83%
                       partition, 12.94% top, 17.07% block, every channel
gate power_cycle       PASS on the final netlists, 4,684 cycles
gate reset_x           PASS, 6,325 cycles
gate bist              PASS, 3,259 cycles
gate-faults            PASS: the clamp, control-reset, SRAM and scan-gate
                       copies each failed as required
scan-shift             PASS: partition 4 chains (2,050 bits), top 20 chains
                       (16,025 bits)
flat-sta               PASS: setup +27.121 ps (func, SS); hold +5.986 ps at FF
                       in func, trkoff and shift (``cfg_q_h[0]`` to the SI
                       pin of ``beam_pending[37]``)
=====================  ==========================================================

``make handoff HANDOFF_RUN=release`` then ran in the clone, after the
sign-off's recorded ``runs/signoff.csv`` had been set aside and the file
restored, so that the tree was clean. It passed every check (gds, views,
pins, bumps, upf, sdc in all five modes), with the written SDC's slacks
equal to the original's (top func: setup 86.5259 ps, hold 5.6979 ps at SS),
and its files and manifest are named with commit 1382a4d.

5 Open
======

- Partition mutants (24 of 30 against 26) and, with them, the top's levels
  check.
