==========================================================
Release Run 8: Sweep at the Symbol Start, ECO Congestion
==========================================================

Release run 7 (``closure_16.rst``) left the top without a final database,
since its ECO stopped in the incremental global route. This record gives the
RTL mend of commit a330d8f, which swaps the partition's banks at the symbol
start, the ECO change of the same commit, and release run 8, which laid out
both levels again from their netlists.

1 Sweep at the Symbol Start
===========================

1.1 Cause
---------

The partition swapped its weight banks, counted the symbol and restarted its
sweep at the first lane beat of a symbol. A spread first subcarrier puts that
beat up to 77 cycles after the symbol's start, while the estimator's
snapshot burst and the next symbol both count from the ``smp_sos`` beat. The
sweep then lost its head start over the burst. Under the rotated full load
at ``TRK_MULTS = 3`` it gets one write per update interval, so with a spread
first subcarrier of a 160-subcarrier DMRS symbol the last two or three
tracks of each partition kept the weights of the symbol before. With the next
first subcarrier spread as well, the sweep ran past that symbol's start and
read states of updates that issued after it.

1.2 Fix
-------

The lanes of a symbol are done before the next start, and the first lane
beat of a symbol comes in the start cycle at the earliest
(``ulc_crossbar.v``). The partition now swaps its banks, counts the symbol
and restarts the sweep at the start (``ulc_part.v``, ``ulc_extrap.v``). The
registers that carried a started symbol to its swap and the tracker's bank
and ``k`` correction for updates between the two are gone. For a first
subcarrier without gaps the start and the first lane beat fall in one cycle,
so such streams behave as before, and the bench's figures are unchanged.

1.3 Tests
---------

Case ``sweep`` of the *gaps* run (``tests/cases/README.rst``) fails on the
RTL of commit 14333fe at 11,284 checked beats and passes on a330d8f::

    BENCH FAIL case sweep line 3844 beat 4 of the subcarrier streamed by cycle 38246: user 2 got {-414, -3065} expected {-414, -3065}, user 3 got {-3435, -1996} expected {-3105, -1791} (test gaps, cycle 38265, 47830.625 ns)

Its snapshots are paced in rounds of four every 11 cycles. The stream of
1,024 snapshots at the full rate from 32 cycles after the first beat was
tried first and passed on the old RTL, because the model's slowest handshake
bound leaves the late tracks' beats unchecked.

The measurement bench now times each partition's sweep from the start to
its last weight write, at ``TRK_MULTS`` 3 to 6, and fails a sweep that is
unfinished at the next start (``tb/measure/README.rst``). On the RTL of
14333fe it failed in the *gaps* run::

    measure: error at cycle 38180: partition 0: sweep 17 unfinished at the next start, 230 of 256 tracks written
    MEASURE sweep_cycles  1364  limit 1280  FAIL ... partition 3, sweep 17 at cycle 36872, 8 unfinished

The partition's mutant draw changes with its RTL. It catches 24 of 30 (25
before). The new survivor 19 forgets a start one cycle after it, in an
update's first in-flight context, and cannot show at the pins, since the
weight writer already drops every request to the lanes' bank
(``doc/verification.rst`` section 6).

2 ECO Route with Congestion
===========================

The ECO's incremental global route now runs with ``-allow_congestion``
(``flow/common/eco_repair.tcl``). The detailed route after it and the route
check that stops the ECO on any violation judge the result. The top keeps its
ECO hold margin of 6 ps (``flow/ulc_top/eco.mk``).

3 Release Run 8
===============

Release run 8 is a clean clone of commit ad0f732, started at 21:35 from an
empty build folder by ``make -k -j4 part-gds part-views top-gds NUM_CORES=8``.
Commits up to c084afe, which change only tests, documents, the measurement
bench and the pending list, were pulled into the clone while the top was laid
out. The sign-off of each level and ``make own-checks`` then ran in that
clone, as ``make signoff SIGNOFF_ARGS=--record`` would have. The partition
is run part-17 and the top run top-21.

3.1 Partition
-------------

Run part-17 reached its GDS at 22:42, 67 minutes after the start. Its ECO
met DRT-1231 on ``u_tracker.state_dh_i[1]`` and routed the level again from
its guides in a session of its own, the ECO's path for that error
(``closure_14.rst``). Its sign-off is OPEN on mutants alone::

    SIGNOFF OPEN ulc_part (not signed off): 28 passed; open: mutants

Its figures against run part-16 are listed below. Timing rests on the SRAMs'
typical-only views, so every slack and the drop are estimates.

=====================================  ====================  ====================
Figure                                 part-16               part-17
=====================================  ====================  ====================
cells at synthesis                     32,817                32,904
setup, hold (worst of all corners)     +28.7 ps, +12.3 ps    +27.1 ps, +11.6 ps
clock-pin slew at TT                   31.4 ps               46.5 ps
port skew (FF)                         11.0 ps               16.2 ps
drop (VDD_TRK), power                  0.466%, 27.17 mW      0.466%, 27.25 mW
die                                    12,842 um2            12,842 um2
utilization (sign-off, measure)        53.64%                53.92%
SLVT share                             18.75%                17.83%
mutants                                25/30, 19/20          24/30, 19/20
=====================================  ====================  ====================

3.2 Top
-------

Run top-21 reached its detailed route at 23:34 with 0 violations, through a
global route whose setup at SS read +28.8 ps (top-19: -8.9 ps). Its ECO ran
all four passes to 0 violations, and the top reached its GDS at 01:32.
Its passes are listed below.

=============  ===============  ==============  ===============  ==============
Pass           Hold endpoints   Hold buffers    Nets routed      Route
                                                again
=============  ===============  ==============  ===============  ==============
func at SS     3                3               2,355            DRT-1231, all
                                                                 nets again
func at FF     358              359             9,344            0 violations
shift at FF    16               15              1,152            0 violations
trkoff at FF   15               14              1,400            0 violations
=============  ===============  ==============  ===============  ==============

The pass at FF, which stopped in release run 7, ended its incremental global
route without congestion this time, so ``-allow_congestion`` was not
exercised. Its detailed route went from 10,332 violations to 0 in place::

    [INFO FLW-0152] 359 cells changed, 9344 nets are routed again.
    [INFO FLW-0151] The ECO routing ends with 0 violations.

The top's sign-off is FAIL on one item::

    SIGNOFF FAIL ulc_top (not signed off): 28 passed; failed: slack; open: levels
    fail hold/func/FF: -0.004402 ns (at least 0), snapshot_address[6]$_SDFF_PN0_/QN to u_snapshot_path.gen_part[1].u_snapshot_buffer.u_mem/addr_in[6]; 1 of 9629 endpoints miss, by 0.004402 ns in all

The same endpoint misses in trkoff and shift at FF, and flat timing reads
-4.4 ps there in all three modes. It is a control-port path from
``snapshot_address``, a ``clk_ctrl`` register, to the address of snapshot
buffer 1, with 50 ps of library hold at the SRAM pin. The shift and trkoff
passes found 16 and 15 endpoints under their margin and inserted 15 and 14
buffers, one fewer each time, and the flow's final report read this endpoint
at -4.4 ps as sign-off does. Which endpoint each pass left was not read. The next layout needs a last
repair of such endpoints by ``insert_buffer -load_pins`` with a delay cell,
as a scripted ECO stage on the routed database.

Its figures against run top-18 (release run 6) are listed below. Timing,
drop and power rest on the SRAMs' typical-only views and are estimates.

=====================================  ====================  ====================
Figure                                 top-18                top-21
=====================================  ====================  ====================
cells at synthesis                     21,384                21,446
setup (SS), hold (worst, FF)           +90.2 ps, +5.6 ps     +86.8 ps, -4.4 ps
clock-pin slew at TT                   37.3 ps               39.2 ps
port skew (FF, clk)                    59.2 ps               36.7 ps
slew (SS)                              0.311 ns              0.312 ns
drop (VDD), block power                1.692%, 134.3 mW      1.700%, 134.8 mW
utilization                            74.5%                 75.4%
mutants                                29/30, 18/20          27/30, 15/20
=====================================  ====================  ====================

The top's mutants pass their bars, but the draw changed with the partition's
RTL. Survivors 13, 90, 108 and 109 are new. None of them changed any top
output in any bench run of a mutated copy, and none can show with a stream
that the interface specification allows (``doc/verification.rst`` section
6).

4 Own Checks
============

``make own-checks`` ran in the clone from 01:33 beside the top's sign-off
(``signoff run signoff/ulc_top.toml --record``).
Every check passed except flat timing.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
measure-latency        PASS at ``TRK_MULTS`` 3 to 6: weight latency 21 (burst)
                       and 18 cycles (workload) at 3, DMRS update 1,294 and
                       1,446 cycles, sweep at most 1,246 cycles at 3 and 1,166
                       at 4 to 6, none unfinished
measure-layout         PASS: partition utilization 53.92%, SLVT 17.83%
                       partition, 12.95% top, 17.07% block, every channel
gate power_cycle       PASS on the final netlists, 4,684 cycles
gate reset_x           PASS, 6,325 cycles
gate bist              PASS, 3,259 cycles
gate-faults            PASS: the clamp, control-reset, SRAM and scan-gate
                       copies each failed as required
scan-shift             PASS: partition 4 chains (2,050 bits), top 20 chains
                       (16,025 bits)
flat-sta               FAIL: setup +27.1 ps (func, SS); hold -4.4 ps at FF in
                       func, trkoff and shift, at the endpoint of section 3.2
=====================  ==========================================================

``make handoff HANDOFF_RUN=release`` then passed every check (gds, views,
pins, sdc in all five modes, upf, bumps), with the written SDC's slacks equal
to the original's. Its files are named ``c084afe-dirty``, because the
sign-off's ``--record`` had left ``runs/signoff.csv`` changed in the clone.

5 Open
======

- The top's hold at FF: -4.4 ps at the address of snapshot buffer 1 from
  ``snapshot_address[6]``, in sign-off and in flat timing. A scripted ECO
  stage on the routed database, with a delay cell placed by
  ``insert_buffer -load_pins``, is the proposed mend.
- Partition mutants (24 of 30) and, with them, the top's levels check.
