==========================================================
ULC Verification: Top-Level Testbench
==========================================================

1 Testbench
===========

The testbench ``ulc_tb`` instantiates ``ulc_top`` once as ``dut`` with its
default parameters and checks it at the pins only. It is built with Verilator 5
(``--binary --timing``) together with the RTL, the kit cells and the
behavioural SRAM models, and is run once per plusargs entry from the
repository root with ``+period_ns`` last. A run passes when its last line is
``BENCH PASS``. Any mismatch prints ``BENCH FAIL`` with the reason, the cycle
and the time, and ends the run. Every run has a watchdog in core cycles.

The bench consists of the modules below.

=====================  ========================================================
Module                 Function
=====================  ========================================================
``ulc_tb``             clock, resets, sample and snapshot sources, output
                       checker, register shadow, pin checks and the runs
``ulc_axi_master``     AXI4-Lite master with random back-pressure on B and R,
                       and the protocol monitor of the control port
``ulc_board``          VDD_TRK supply: ``pwr_good`` follows ``pwr_req`` after
                       a rise and a fall delay, and can collapse or dip for a
                       few cycles on demand
=====================  ========================================================

1.1 Timing
----------

The core clock period is read from ``+period_ns`` (1.25 ns by default). All
inputs are driven on the falling edge of ``clk`` and all outputs are sampled
on the rising edge, so no check depends on the order of processes in one time
step. ``ctrl_phase`` tells the master and its monitor which rising edges are
control edges. The bench does not generate ``clk_ctrl``.

The control port is used by several processes at once (case register writes,
read-back, random traffic and the run itself). They queue on one server
process that owns the master and checks every response, so the checking code
is generated once.

1.2 Output Checking
-------------------

The bench frames the sample stream exactly as the block must. A subcarrier is
complete after eight beats that follow an ``smp_sos`` beat without another
``smp_sos`` beat in between. Beats before the first ``smp_sos`` after reset and
incomplete subcarriers are dropped. Every complete subcarrier is queued with
the cycle of its last beat and one of the rules below.

==========  ===================================================================
Rule        Expected combined data
==========  ===================================================================
case        ``cmb.hex`` of the case, compared where the check bit is set
zero        all users zero (trackers off, first symbol after a power-up, or
            no snapshot since a power-up or BIST)
bench       one track per user initialized from invalid in a DMRS symbol and
            combined in the next symbol, computed by the bench from the
            formulas of the specification (weight ``sat10(rnd(z, 6))``,
            conjugated, complex MAC, ``rnd(acc, 5 + SHIFT)``)
any         not compared, framing and latency only
==========  ===================================================================

For every subcarrier the checker requires eight consecutive beats with
``cmb_valid``, ``cmb_sos`` exactly on beat 0 of the first subcarrier of a
symbol, and the same latency from the last sample beat to beat 7 as every
earlier subcarrier of the run, at most 30 cycles. A beat with no subcarrier
pending, a missing subcarrier or a gap inside the eight beats fails the run.

Around an event that isolates the partitions, a window applies to the
subcarriers by the cycle of their last beat. From 32 cycles before the event
each user may read its expected value or zero, and after the documented
isolation delay every user must read zero. The window ends when the bench
starts a new stream.

A symbol whose ``smp_sos`` beat arrives within four cycles after the release
of ``rst_n`` is optional. It must appear whole at the fixed latency or not at
all.

1.3 Snapshot Buffer
-------------------

The bench keeps the last four measurements accepted for each of the 1,024
tracks, with their handshake cycles. A ``SNAPSHOT`` read must return the last
measurement accepted before its address handshake or any later one. With the
port idle it must return exactly the last one. Entries not written since the
last power-up, BIST or ``rst_n`` are not compared.

1.4 Registers and Pins
----------------------

A shadow of every writable register is updated from the write strobes and the
field masks of the register map and reset by either reset. Every read of a
static register is compared with it. ``PWR_STATUS.GOOD`` is compared when
``pwr_good`` has been stable for 8 cycles before the address handshake, and
``SYMBOLS`` when the sample port has been idle for 64 cycles.

The pin checks below are active in every run. Cycles are counted from the
first rising edge that sees the pin change.

==============================================  ===============================
Check                                           Window
==============================================  ===============================
s_axi ready and valid outputs low               ``rst_n`` low +4 to release +16,
                                                ``ctrl_rst_n`` low +6 to
                                                release +4
``pwr_req`` low                                 ``rst_n`` +4, ``ctrl_rst_n`` +8,
                                                ``pwr_good`` collapse or dip
                                                +10, until the next power
                                                request
``snp_ready`` low                               ``rst_n`` +4, ``ctrl_rst_n`` +12,
                                                collapse +12, ``PWR_CTRL.ON``
                                                cleared or BIST started +8
                                                after the write response, and
                                                whenever ``pwr_good`` has been
                                                low for 12 cycles
``cmb_valid`` low                               ``rst_n`` low +4 to release
``ctrl_phase`` alternates                       8 cycles after ``rst_n`` release
``pwr_req`` rises only with ``pwr_good`` low    always (board)
for at least 2 cycles
s_axi ready and valid rise only after a         always (monitor)
control edge
``pwr_req`` and every s_axi output change       always, except ``rst_n`` low
only after a control edge                       +0 to +4
==============================================  ===============================

The reset flag that gates ``pwr_req`` and the s_axi ready and valid outputs
may fall on any core edge once the synchronized ``rst_n`` asserts, and the
last check above does not judge those cycles. A fall of ``ctrl_rst_n`` must
lower these outputs on a control edge.

The protocol monitor also requires ``awready`` equal to ``wready``, high for
one control cycle and only with both ``awvalid`` and ``wvalid``, one
transaction at a time, responses held with stable data until accepted, no
response without an open transaction and only OKAY or SLVERR.

2 Runs
======

The runs are listed below. The short case is the first two symbols of
``beam`` (3,200 beats), which initializes and checks the subband-0 tracks of
all users.

============  ==================================================================
Run           Plusargs
============  ==================================================================
workload      ``+test=workload``
burst         ``+test=burst``
straddle      ``+test=straddle``
beam          ``+test=beam``
reset_core    ``+test=reset_core``
reset_ctrl    ``+test=reset_ctrl``
reset_min     ``+test=reset_min +seed=1``
power         ``+test=power``
bist          ``+test=bist``
axi           ``+test=axi``
gaps          ``+test=gaps``
tracker       ``+test=tracker``
============  ==================================================================

2.1 Case Runs
-------------

*workload*, *straddle* and *beam* stream their case after reset, the
start-of-case register writes and a power-up, with the other register writes
issued on the control port when the stream reaches their beat. The run checks
every combined beat, that every snapshot is accepted, ``SYMBOLS``, a
read-back of all written ``SNAPSHOT`` entries (workload) and every register at
the end. *beam* then streams ``takes`` after a power cycle.

A case line marked idle (bit 98 of ``smp.hex``) is driven with ``smp_valid``
low and random values on the other sample pins. The beat index still
advances, so the snapshots and register writes of the case keep their cycles.

*burst* streams its case while a second process reads ``SNAPSHOT`` entries,
mostly of the track accepted last, during the burst. It requires at least 32
such reads, the 1,024 rotated snapshots within 2,000 cycles and, at the end,
the exact last measurement in all 1,024 entries. The read-back proves that no
accepted snapshot is lost, including tracks of subbands that the case output
does not use.

*tracker* streams the cases ``inflight``, ``corner`` and ``cancel``, each
after its own power-up, with the checks of the other case runs. ``inflight``
puts updates in flight where the sweep of a new symbol starts and across the
swap into a DMRS symbol, and queues a snapshot behind a second update of one
track. ``corner`` runs the tracker with NOISE, Q_H and Q_DH at zero, where the
gain shift reaches 15 and p22 saturates at zero, streams 16 symbols without
DMRS and one longer than the carrier, and checks that no track of the previous
session comes back after the power cycle. ``cancel`` changes beams while an
update of the changed slot is in flight at the swap, in each of the six
in-flight contexts. The cases are described with the case files
(``tests/cases/README.rst``, section 2). They send more than one snapshot per
track and DMRS symbol on purpose, outside the estimator's rule of section 3 of
the interface specification. Sections 4.3 and 4.6 of the specification define
the result.

The sweep/write-back collision of section 4.5 of the specification is counted
at the pins, since the bench does not reach inside the block. In DMRS symbol 7
of ``inflight`` the track at sweep address 0 of each partition (user 4p, slot
0, subband 0) gets a snapshot 1 to 4 beats after the first beat. The model
takes its update as issued before the swap, because its latest issue is no
later than the swap. The update then loses its own weight write, and it
writes back after the sweep of the new symbol has started at that track.
The case generator flags two kinds of beats of the track's user in
``cmb.hex``, listed below.

===========  ==================================================================
Flag         The expected beat differs from the one given by
===========  ==================================================================
bit 66       the update's weight written before the swap (symbol 7)
bit 67       the old state, or the new state with ``m = k + 1`` as from an
             update issued after the swap (symbol 8)
===========  ==================================================================

Only a sweep that waited at the track in flight gives both symbols their
expected values, because the update leaves the updated bit clear across the
DMRS swap (``m = k + 1 + L``). A partition counts as a collision when beats of
both kinds have matched. The run prints the count as ``sweep_collisions`` and
fails at its end when it is zero. The cases give 4. The count was seen to
fail with the snapshots moved to 40 beats after the first beat, and with the
in-flight match removed from a copy of the tracker, where every partition
also mismatches in symbol 8.

*gaps* streams ``straddle`` with a gap on 15 % of the cycles (no gap within 64
beats before an ``smp_sos`` beat, where the check flags of the case assume a
gapless stream) and 13 beats without ``smp_sos`` in front of the case. Inputs
of every port carry random values while their valid is low in all runs. The
run then pulses ``rst_n`` and streams ``spread`` and ``sweep`` after a
power-up, without random gaps. The crossbar keeps its beam table through a power cycle, so the
reset is needed to return it to the reset values that ``spread`` assumes.

``takes`` and ``spread`` check the beam-table take and the spread first
subcarrier against sections 2, 3 and 5.2 of the interface specification. Both
cases are fully checked. The checks and the lines that fail on the RTL of
commit d9fd8ed, listed with ``+mismatches=100000``, are given below. Each of
the three checks of ``takes`` also failed on the same lines in a copy of the
case that held only its own changes.

=================================  ==================  ====================================
Check                              Case, symbols       Lines that fail at d9fd8ed
=================================  ==================  ====================================
A write answered 3 cycles before   takes, 2            160, 2,565 to 3,837, user 6 (entry
symbol 2 holds back no earlier                         25 is combined from its old beam
write (entry 25 taken at 2,                            with its old weight)
entry 38 at 3)
A write answered 25 cycles after   takes, 5            300, 7,523 to 9,915, user 13
the first beat of symbol 5,                            (entry 53)
before its spread first
subcarrier is complete, holds
back no earlier write
Second snapshots from the cycle    takes, 6            2,020 of lines 9,920 to 12,315,
after the first beat of symbol 6,                      users of the twelve tracks (weights
whose first subcarrier is                              included in symbol 6)
spread, stay out of its weights
A snapshot 33 cycles after the     takes, 8            205, 14,724 to 16,356, user 3,
first beat of the take symbol                          subband 0 (the track stays invalid)
initializes the track on the new
beam
Snapshots of a DMRS symbol from    spread, 0, 4, 5, 6  4,920 from line 0: 820 in symbol 0
32 cycles after its first beat                         and 820 in symbol 4 (users 4p and
update its period and stay out of                      4p + 1, weight included early),
its weights                                            1,640 in each of symbols 5 and 6
                                                       (users 4p to 4p + 2, extrapolated
                                                       by k + 1 + L)
=================================  ==================  ====================================

``sweep`` checks that the sweep of each symbol, which starts at the symbol
start, is done before the next start when the first subcarriers are spread
(ULC Specification, section 4.5). It is fully checked but for 3,100 beats
near the starts of symbols 1 and 5. On the RTL of commit 14333fe, where the
sweep started at the first lane beat, 11,284 checked beats fail, as listed
below with ``+mismatches=1000000``. The run stops at line 3,844.

=================================  ==================  ====================================
Check                              Case, symbols       Beats that fail at 14333fe
=================================  ==================  ====================================
A snapshot accepted 1 to 4         sweep, 3            640, users 4p + 3, subband 0 (the
cycles after the first beat of                         new state reaches symbol 3)
spread symbol 3 stays out of its
weights
The sweep of symbol 4 writes       sweep, 5            10,644, users 4p + 3, subbands 0,
every track before symbol 5                            1, 3, 5 and 7 to 15 (weights of
starts                                                 symbol 3 kept)
=================================  ==================  ====================================

A run stops at its first mismatch, so *beam* fails at line 2,565 of
``takes`` and *gaps* at line 0 of ``spread`` on that RTL. On the RTL of commit 8523efd the second
snapshots of symbol 6 also caught two mutants that the other checks left
alive: a weight write kept although a symbol started after its update issued
(``update_drop`` stuck at 0), and a start lost while the update is in its
first in-flight context. These failed *beam* at lines 9,920 and 9,925 of
``takes``. Since the banks swap at the start, the weight writer's own drop of
requests to the lanes' bank hides the second (section 6, mutant 19). As in the *tracker* cases, the second snapshots lie outside the
estimator's rule of one snapshot per track and DMRS symbol, and section 4.3 of
the specification defines their result.

2.2 Reset Runs
--------------

*reset_core* streams the short case with the trackers ON, random snapshots at
full rate and register traffic, starts a ``BEAM_TABLE`` write and asserts
``rst_n`` for 24 cycles three cycles later. In the first cycle after the
release it presents a snapshot, a write and a read of ``NOISE`` in the same
cycle, and a stream that starts with ``smp_sos``. It checks the pin windows,
the write taken before the read and the read returning the new value, the
snapshot never accepted, all user outputs zero, every register at its reset
value, state OFF, and then runs the short case with a power-up while
``pwr_good`` of the previous session is still high (board fall delay 5 us).

*reset_core* then checks that the first symbol after ``rst_n`` uses the reset
beam table. All 64 ``BEAM_TABLE`` entries are written to beams other than their
reset values and left for 200 cycles, the board fall delay is cut to 100 ns,
and ``rst_n`` is asserted for 24 cycles. A DMRS symbol of 400 subcarriers
starts with its ``smp_sos`` beat 4 cycles after the release, the first cycle in
which it must be accepted. The trackers are powered up as soon as the control
port answers, and one snapshot for each of the 64 (user, slot) pairs of
subband 0 is accepted in that symbol, the last one 465 cycles after its first
beat. The next symbol of 6 subcarriers is compared with the bench's own
expectation from the reset table. The check lengthens the run from 13 us to
18 us. A first form of the check sent one snapshot per user, with a random
slot. In a copy of the RTL without the core reset of the crossbar's settled
table, all 16 users then read zero in every beat of the second symbol and the
run failed at its first beat, and a copy of the bench that moved the symbol
start failed on that RTL for every start from 4 to 34 cycles after the
release. Mutant 2 of the top's draw (section 6), the same reset removed where
the sign-off command places it, survived that form and is caught by the
present one.

*reset_ctrl* holds the snapshot port back-pressured by full-rate random
snapshots and asserts ``ctrl_rst_n`` for 12 cycles. The stream continues.
Every subcarrier must still be combined, all users zero from 16 cycles after
the reset. The first-cycle accesses are repeated on ``TRK_CFG``. The
trackers are then powered up in mid-traffic before the old supply has gone
down, ``snp_ready`` must return within 64 cycles of state ON, and the short
case must pass.

*reset_min* uses the minimum lengths (``rst_n`` 8 ``clk`` cycles,
``ctrl_rst_n`` 4 ``clk_ctrl`` cycles) alone and together. For each of the three
kinds the reset starts in every cycle of a ``BEAM_TABLE`` write and of a
``SNAPSHOT`` read (each from a random start state of up to 400 cycles of random
samples with gaps and partial subcarriers, random snapshots and random register
traffic, with the trackers off, powering up or ON), in each of the 24 cycles
after ``pwr_good`` rises and in 24 cycles around the end of the power-up, and
at 3 random moments. After each reset the control port must answer within 200
cycles, ``PWR_CTRL``, ``TRK_CFG``, ``NOISE``, ``PROC_NOISE``, ``INIT_COV`` and
the ``BEAM_TABLE`` entry written last must read their reset values, state OFF
must be read, the trackers must power up with ``snp_ready`` back, and a DMRS
symbol with four snapshots must read zero. Every fourth recovery instead checks
8 tracks with the bench's own expectation in the following symbol. The board
uses 100 ns and 200 ns.

The reset cases that section 2.2 of the specification calls for and the runs
that apply them are listed below.
*reset_x*, *power_cycle* and *bist* are the runs of the four-state netlist
bench (section 8), which sees every register of the top and the partition
resets. Lengths are given in ``clk`` cycles, so the 8 cycles of
``ctrl_rst_n`` are its minimum of 4 ``clk_ctrl`` cycles.

=========================  ============================  ========================================
Reset case                 Runs                          Checked
=========================  ============================  ========================================
``rst_n`` alone            reset_core (24 cycles),       pin windows, registers at reset values,
                           reset_min (8), reset_x (8)    state OFF, users zero, snapshot refused,
                                                         recovery with a case (RTL), no unknown
                                                         output or top register (netlist)
``ctrl_rst_n`` alone       reset_ctrl (12), reset_min    as above, with the sample stream going
                           (8), reset_x (8)              on and every user zero
both together              reset_min (8 and 8),          as above
                           reset_x (8 and 8)
partition reset alone      every power-up and the end    short case after the power-up (RTL), at
                           of BIST in all runs,          least 16 partition clock edges at every
                           power_cycle, bist, reset_x    release (netlist, 16 seen in bist and
                                                         17 at a power-up)
``rst_n`` in               reset_core, reset_x           case samples, full-rate snapshots,
mid-traffic                                              register traffic and a ``BEAM_TABLE``
                                                         write in flight (RTL), trackers ON with
                                                         random samples and a ``NOISE`` write in
                                                         flight, supply then lost behind the
                                                         clamps (netlist)
``ctrl_rst_n`` in          reset_ctrl, reset_x           back-pressured snapshot port (RTL),
mid-traffic                                              as for ``rst_n`` (netlist)
both in mid-traffic        reset_min (random moments),   random samples, snapshots and register
                           reset_x                       traffic (RTL), as for ``rst_n``
                                                         (netlist)
partition reset in         power, reset_ctrl,            power-up with the sample stream
mid-traffic                power_cycle                   running, then the short case or the
                                                         workload symbols
access in the first cycle  reset_core, reset_x           samples from ``smp_sos``, a snapshot, a
after ``rst_n``                                          write and a read of ``NOISE``: write
                                                         first, new value read, snapshot refused
access in the first cycle  reset_ctrl, reset_x           the same on ``TRK_CFG`` (RTL) and
after ``ctrl_rst_n``                                     ``NOISE`` (netlist)
access in the first cycle  reset_x                       write and read of ``NOISE``
after both
access in the first cycle  reset_x                       snapshot waiting through the power-up,
after the partition reset                                taken in the first cycle of
                                                         ``snp_ready`` and read back
minimum lengths, alone     reset_min, reset_x            as for each reset alone
and together
from a random start state  reset_min, reset_x            up to 400 cycles of random traffic with
                                                         the trackers off, powering up or ON
                                                         (RTL), the all-unknown state at time 0
                                                         (netlist)
in each cycle of a         reset_min, reset_x            every cycle of a ``BEAM_TABLE`` write
transfer between ``clk``                                 and a ``SNAPSHOT`` read, the 24 cycles
and ``clk_ctrl``                                         after ``pwr_good`` rises and 24 around
                                                         the end of the power-up, each kind
                                                         (RTL), every cycle of a ``SNAPSHOT``
                                                         read and the one after, each kind, 14
                                                         cases (netlist)
=========================  ============================  ========================================

No RTL run presents an access in the first cycle after both resets are
released together, or a snapshot that waits through a power-up, and no check
at the pins can see the length of the partition reset. The netlist bench
covers these three cases.

2.3 Power and BIST Runs
-----------------------

*power* performs, in this order:

* ``PWR_CTRL.ON`` cleared in mid-case. Users read zero 10 cycles after
  ``pwr_req`` falls. Power-up in mid-traffic, then two more symbols with no
  snapshot must read zero, then the short case passes.
* ``pwr_good`` collapsed while ON (board 50 ns, 300 ns). ``pwr_req`` low and
  users zero within 10 cycles, ``snp_ready`` low within 12, ``PWR_STATUS``
  FAIL set with GOOD clear, no power request for 3 us with ``ON`` still set,
  FAIL kept by writes without a 1 in bit 8, then cleared by W1C, which starts
  the power-up. The short case then passes without a further power cycle.
* ``pwr_good`` collapsed in state CLEAR, with the same FAIL behaviour.
* A dip of ``pwr_good`` for two core cycles while ON, which meets exactly one
  control edge. ``PWR_STATUS`` must show FAIL with GOOD set 12 cycles later,
  and the state may read OFF only after the board has taken the supply down.
* A quick off-on request with a 3 us fall delay. While the old supply is up
  the state may read only ON, DRAIN or DOWN, and ``pwr_req`` may not rise.
  The block must reach ON without another write, after the supply has gone
  down.
* ``PWR_CTRL.ON`` set during DOWN and cleared during REQ (rise delay 2 us).
  Both writes must be held. The block passes CLEAR and returns to OFF.
* The short case with the default delays (200 ns, 1 us).

*bist* starts BIST with the trackers OFF and during a power-up (REFUSED
only), then in mid-case with valid tracks and random snapshots at full rate,
so that updates are in flight when the state leaves ON. Before that start,
tracks 191 and 255 of every partition are initialized with large
measurements, so that the last words of the state SRAM, the snapshot buffer
and weight bank 1 hold data. An engine that reads a word before it has
written it then reports FAIL. The run checks BUSY after
the start, state BIST, ``snp_ready`` low in state BIST, zero and SLVERR for
``SNAPSHOT`` reads taken while the state reads BIST, ``BIST_STATUS`` equal to
DONE alone at the end with state ON, zero outputs for two symbols after the
test, and the short case without a power cycle. A second BIST is then started and
``pwr_good`` collapses in state BIST. ``BIST_STATUS`` must read zero within
200 cycles and ``PWR_STATUS`` must show FAIL.

*axi* reads the whole map at reset (unmapped addresses return zero and
SLVERR), writes every writable register with full and random strobes, writes
all read-only and unmapped addresses (SLVERR, no effect), presents a write and
a read in one cycle four times, presents AW up to 4 control cycles before W
and W before AW, runs 300 random accesses with 70 % back-pressure on B and R,
counts three symbols in ``SYMBOLS`` and clears ``PWR_STATUS.FAIL`` after a
collapse.

3 Coverage of Review Findings
=============================

The review findings are covered by the runs below.

=====  =====================================================  ===================
Item   Finding                                                Runs
=====  =====================================================  ===================
DR-1   unwritten weight banks read after power-up             power, reset_min,
                                                              bist, every case
DR-2   snapshot back-pressure, no loss, latency               burst, workload,
                                                              reset_ctrl
DR-3   ``rst_n`` stops ``clk_ctrl``, control reset missed     reset_core,
                                                              reset_min
DR-5   isolation after a fall of ``pwr_good``                 power, axi, bist
DR-6   extrapolation index across a DMRS (updated bit)        straddle, gaps,
                                                              tracker
DR-7   sweep read between weight write and write-back         straddle, gaps,
                                                              tracker
DR-8   full-load power window                                 workload (figures)
DR-10  snapshot forwarding and buffer read-back               burst, workload
R2-1   partition reset loses snapshot credits                 reset_ctrl,
                                                              reset_min
R2-2   track in flight across the swap skipped by the sweep   straddle, gaps,
                                                              tracker
R2-3   control registers unclocked during ``rst_n``           reset_core,
                                                              reset_min
R2-4   quick off-on accepts the old ``pwr_good``              power, reset_core,
                                                              reset_ctrl
R2-5   beam change leaves the old channel state valid         beam, tracker
R2-6   BIST overwrites track state, valid bits stay set       bist
=====  =====================================================  ===================

4 Figures
=========

The figures printed by the runs are listed below.

===============================  ===========  =================================
Figure                           Run          Content
===============================  ===========  =================================
``symbol_cycles``                workload     first sample beat of the
                                              3,276-subcarrier symbol to its
                                              last combined beat, limit 28,571
``combine_latency_cycles``       workload     largest latency from beat 7 at
                                              ``smp_data`` to beat 7 at
                                              ``cmb_data``, limit 30
``full_load_from_ns``            workload     handshake of snapshot 1,024
``full_load_to_ns``              workload     handshake of snapshot 2,047 plus
                                              24 cycles (weight latency)
``snapshot_set_cycles``          workload,    first presentation to last
                                 burst        handshake of 1,024 rotated
                                              snapshots, limit 2,000
``snapshot_readbacks``           burst        ``SNAPSHOT`` reads during the
                                              burst
``snapshot_entries_checked``     workload,    entries read back exactly
                                 burst
``reset_cases``                  reset_min    resets applied
``random_snapshots``             reset_min    snapshots accepted in the random
                                              start states
``power_up_cycles``              power        ``PWR_CTRL.ON`` write to
                                              ``snp_ready`` high
``bist_cycles``                  bist         start write to DONE read
``axi_transactions``             axi          completed transactions
``sweep_collisions``             tracker      partitions with a sweep/write-back
                                              collision proved at the pins,
                                              at least 1
===============================  ===========  =================================

The full-load window opens with the first snapshot of the second DMRS set, when
every user is combined with valid weights, and closes when the last update of
that set has written its weight. The run fails if the window runs past the
sample stream.

5 Limits
========

The tracker effect of a snapshot shows in the output only for subbands that a
later symbol of the case reaches. In ``burst``, ``beam`` and ``straddle`` this
is subband 0. Loss of the other snapshots is caught by the ``SNAPSHOT``
read-back, which proves the port and the buffer but not the forward path to
the partition. In ``workload`` the full symbol uses the weights of all 1,024
tracks of the first set.

The delays allowed for the reset synchronizers and for isolation (section 1.4)
are bounds chosen from the two-stage synchronizers of the specification.
Only the isolation delay after a fall of ``pwr_good`` is specified (10
cycles). The scan ports are tied off and scan is not exercised.

The take symbol of a ``BEAM_TABLE`` write in a case follows from the response
time of the case writer, which was measured in the testbench
(``tests/cases/README.rst``, section 4). With ``+verbose`` the writer prints
each response and its offset from the beat. If the control port's timing
changes, the offsets in the model must be measured again and the cases
regenerated.

The check flags of the case files assume that a snapshot issues within a few
cycles of its handshake. A snapshot that waits for an update of its own track
breaks that bound, so the cases place such waits only where no checked beat
depends on it (``tests/cases/README.rst``, section 4). The update timing that
``inflight`` and ``cancel`` rely on was read from the RTL in simulation. An
update issues 3 cycles after the handshake, the next update of the same track
18 cycles after it, and the swap comes 12 cycles after the first beat. If the
pipeline changes, the collisions of symbols 1 to 5 of ``inflight`` and those
of ``cancel`` may stop reaching the swap without a failure, and the mutants
that they catch (section 6) survive again. The DMRS collision of symbol 7
fails the *tracker* run instead (section 2.1).

The wait in state DRAIN for the credits of updates in flight has no effect at
the pins, because the partitions are reset before their state is used again.
The *bist* run drives it, but no check depends on it.

Each configuration lists faults of its memory models as ``[[fault]]``
entries. The sign-off command applies each patch to a copy of the project and
runs the named check there, next to a clean copy that must pass. The faults
and the ``BIST_STATUS.FAIL`` field (bits 31:16) that the *bist* run reports
are listed below.

=============  ===================================  ================================
Configuration  Patch and fault                      FAIL field
=============  ===================================  ================================
``ulc_top``    ``sram_stuck_bit.patch``, bit 10 of  0x000F (snapshot buffers)
               every ``fakeram7_256x32`` word
               stuck at 0
``ulc_part``   ``weight_bank_coupling.patch``, a    0xDB60 (both weight banks of
               write of 0 to bit 3 of word 5 of     every partition)
               ``fakeram7_128x64`` sets bit 3 of
               word 6
``ulc_part``   ``state_stuck_bit.patch``, bit 77    0x2490 (state SRAM of every
               of word 150 of ``fakeram_256x128``   partition)
               reads as 1
=============  ===================================  ================================

Only the last read pass of the March test finds the coupling fault, because
the write of word 5 that sets the bit in word 6 comes after word 6 has been
read in the descending pass. The partition's entries name the item
``bench:run/test=bist``.

6 Mutants
=========

``make test`` runs the mutants of the sign-off command on these runs. The
top's draw changes with the partition's RTL. On the RTL of commit a330d8f,
in release runs 8 and 9, it is caught 27 of 30 over all modules and 15 of
20 in control logic, against bars of 26 and 14. *reset_core* catches
mutant 2 (the core reset of the crossbar's settled beam table removed) with
the check of section 2.2. The sweep collisions of DR-7 (ULC Design Review, DR-7) are
counted by *tracker* (``bench_sweep_collisions``, 4).

The survivors are listed below. None of them can be caught at the pins of the
present RTL with healthy memories and a stream that the interface
specification allows. The sign-off command could not prove them equivalent,
so they count as survivors. Mutants 7, 21, 95 and 96 were survivors 7, 21,
96 and 97 of the draw on the RTL of commit d0d7d74. Mutants 13, 90, 108 and
109 are new in this draw. For each of them the bench was run outside the
committed checks on a copy of the RTL with the mutant, in every partition
for 13 and 90, with a hash of every top output in every cycle. Every hash
matched the healthy run's in all twelve runs, and a counting copy showed
that the runs reach each mutant's condition.

=========  ===================================================================
Mutant     Change and why no run detects it
=========  ===================================================================
7          Partition reset of the accumulators of lane 0 of partition 3
           removed. The reset only matters for a subcarrier whose first beat
           reaches the accumulator while the partition is in reset. Its
           result is taken while the result clamps are still closed, because
           they open only after the 128-cycle bank clear that follows every
           partition reset (ULC Specification, section 6.3). The reset is
           there for the four-state runs of the gate-level checks, in which an
           accumulator bit left unknown by a power-up stayed unknown.
21         Status clamp enable inverted on ``scan_out`` bit 5 (partition 1).
           The partition drives ``scan_out`` as zero until the chains are
           stitched, so the clamp output is zero either way.
13         Idle-bank enable of the weight writer stuck at 1 (partition 3).
           The added cycles are reads of the idle bank, and the
           read-modify-write uses only the read of the cycle before its write,
           which is enabled anyway. The lanes read the other bank.
90         ``update_drop`` stuck at 0 (partition 0). The weight writer already
           drops every request to the lanes' bank, and with one start between
           an update's issue and its request the update's bank is the lanes'
           bank. The two drops differ only with two starts within 13 cycles,
           a symbol shorter than the 160 subcarriers that the interface
           specification requires. The *reset_min* run's random symbols of 1
           to 24 subcarriers reached it in 6 updates, whose outputs that run
           does not check, and the pins still matched.
95         Busy kept set in the drain element of a bank BIST engine
           (partition 1). The busy output is unconnected, the memory enable
           is already off in that element, and the partition reset after the
           test clears the engine.
96         Second-operation flag of the state-SRAM BIST engine of partition 0
           stuck at 1. The engine then writes only and never compares. With
           healthy memories the test ends at the same cycle with the same
           status, because the snapshot buffer engines take longer.
108        ``supply_off`` taken in every state but FAIL. The flag that it sets
           is read only in OFF, and FAIL is left for OFF only with
           ``pwr_good`` low, where the healthy design sets it too, so both
           reach OFF with the flag set.
109        Enable of ``h_new_d`` inverted (partition 1). Its only reader is the
           state write-back at stage 16 or 17, which then sees the value
           loaded one cycle later from ``h_new_c``. Updates issue at least 5
           cycles apart, so ``h_new_c`` holds the same update's value there.
=========  ===================================================================

Mutant 96 shows only with a failing memory. In a run outside the committed
checks, on the RTL of commit d9fd8ed where it was mutant 96, with bit 10 stuck
in the models of ``fakeram7_256x32`` and ``fakeram_256x128``, the *bist* run
reported FAIL bits 0x249F without a mutant and 0x248F with the mutant (macro 4
missing).

The ``[[fault]]`` entries of section 5 take no part in the mutant runs. The
mutants check builds the bench once with the project's own memory models and
runs every mutant on that build. The faults check applies each patch to a
separate copy of the project and runs only the bench item that the entry
names, with no mutant. A BIST mutant that shows only with a failing memory
therefore stays a survivor, even where a fault entry would reveal it.

The partition configuration (``signoff/ulc_part.toml``) draws its own mutants
from the partition's modules and applies each to all four partitions. On
the RTL of commit a330d8f, where the banks swap at the symbol start, it
catches 24 of 30 over all modules, below the bar of 26, and 19 of 20 in
control logic (bar 14), where two more are proved equivalent. The *bist* run
catches mutant 93 (``element_end`` of the bank-1 BIST engine
stuck at 1). Each element then
covers one word, and the first descending element reads word 127 before the
test has written it. That word holds the weights of tracks 191 and 255
(section 2.3), so the run reports FAIL bits 0x9240 (weight bank 1 of every
partition).

The survivors are listed below. Mutants 1, 3, 4, 20, 28 and 108 are the
survivors of the draws on the RTL of commits d9fd8ed and d0d7d74, where 20,
28 and 108 were numbered 21, 29 and 109 (19, 28 and 107 at d9fd8ed). Mutant
19 is new in this draw. Mutants 1, 3, 19, 20 and 28 change no output in any
state that the top can reach, mutant 4 shows only with a failing memory, and
mutant 108 only where the interface specification allows either result.
This draw cannot reach the bar of 26 by better tests. Mutant 108 belongs to
the control draw, so only 1, 3, 4, 19, 20 and 28 count against the bar of
26.

A further search for an observable difference ran each of the survivors
other than 19 on the RTL of commit d9fd8ed with the *workload*, *tracker* and
*bist* runs. Every log
matched the healthy one line for line (26,229 symbol cycles, 4 sweep
collisions, 2,741 BIST cycles). In a separate bench of the BIST engine with a
plain memory, mutant 4 shortened the bank engine from 1,281 to 1,154 cycles,
but the state SRAM engine takes 2,561 and ``bist_done`` is the AND of the
partition's three engines, so the pin rose in the same cycle. The read data of
bank 1 was the same in every cycle. A separate bench of the bank clear with
mutant 28 (then 29) gave ``clear_done`` 128 cycles after reset in both cases, with every
word of both banks zero.

A bench-side fault was also tried for mutant 4. A second BIST in the *bist*
run, with the coupling fault of section 5 emulated on weight bank 1 of
partition 0 through a hierarchical reference into the memory model, reads
``BIST_STATUS`` 0x00400002 on the healthy RTL and 0x00000002 with mutant 4.
It cannot stand in the committed bench for two reasons. The mutant and netlist
builds flatten the hierarchy, so the memory's name differs in each build and
no single path compiles in all of them. The sign-off command also fails any
bench that reaches inside the design (``bench/inside`` of the design check),
and the top's mutants check failed to build the bench with the change. The
memory models take no fault switch, since sign-off reads them as the macros'
behaviour, so mutant 4 stays a survivor.

=========  ===================================================================
Mutant     Change and why no run detects it
=========  ===================================================================
1          Enable of weight bank 1 stuck at 1. The added cycles are reads,
           since the write enable is unchanged, and the bank contents stay the
           same. A lane consumes the read data of a gap cycle only for the
           product of that gap, which never enters the result that the top
           takes in its one cycle. The read-modify-write uses only the read
           of the cycle before its write, which is enabled anyway. In BIST
           mode the wrapper takes the engine's enable.
3          Sign bit of ``noise_negative`` stuck at 0. It only multiplies K2Q
           in the p12Q update. An initialization writes p12Q = 0, and with
           p12Q = 0 the update gives K2Q = rnd(0 + 2^(19-n), 20-n) = 0 and
           p12Q' = rnd(0 + 1024, 11) = 0. p12Q and K2Q are therefore zero in
           every state word that a valid track reads, whatever R.
4          Last element of the bank-1 BIST engine run downwards from address
           0, so it reads word 0 only. The element before has just written
           zero to every word, so with a healthy memory every read of the
           last element returns zero. Only a fault that the last read pass
           alone finds shows it, such as the coupling fault of section 5.
19         A symbol start forgotten one cycle after it by an update in its
           first in-flight context (``context_started[0]`` dropped from its
           hold term). Only an update that issues in the cycle of a start or
           the cycle before it then keeps its weight write. That write names
           the bank that was idle at the issue, which is the lanes' bank from
           the start on, and the weight writer drops every request to the
           lanes' bank, so no bank write changes. The write would pass only
           with two starts in consecutive cycles, a symbol without a complete
           subcarrier, which the interface specification forbids. In the
           *tracker*, *beam* and *reset_min* runs 595 updates met the
           condition, and every bank write matched the healthy design's.
           A property check of the tracker and the lanes' bank register
           (two copies, abc pdr) proved at ``TRK_MULTS`` 3 to 6 that, without
           starts in consecutive cycles, every differing drop names the
           lanes' bank. It was run outside the committed checks.
20         Bit 2 of the register ``gain_k1_c`` inverted at its output. The
           hold path takes the inverted output, so the bit toggles in every
           cycle after the load. The register is loaded in stage 8 and read
           only as the P11 operand in stage 10, two cycles later, when the
           value is correct again. The next load comes at least 5 cycles
           later.
28         Bit 5 of ``clear_addr`` inverted after the reset multiplexer. The
           clear starts at 32 and steps by x' = (x + 1) XOR 32. This visits all
           128 words and reaches 127 on the 128th cycle, as the plain count
           does, so the same zeros are written and ``part_ready`` rises in
           the same cycle. The toggling address after the clear is not used.
108        ``pred_p22_sq`` loaded in every cycle but stage 12 (control draw).
           Its only reader is stage 14, which then sees the product of stage
           13. ``p22_upd`` holds from stage 12 until the next update's stage
           11, so the value differs only if ``SPACING`` changes between
           stages 12 and 13. Section 6 of the interface specification lets an
           update in flight use either value of a setting in each step.
=========  ===================================================================

7 Code Coverage
===============

The coverage check of the sign-off command merges all 12 runs and counts each
module once. Its figures for both configurations are listed below (the
partition measured at ``dut.u_part0`` of the same bench).

=============  ===================  ===================
Configuration  Lines                Branches
=============  ===================  ===================
``ulc_top``    1,183 of 1,187       751 of 754
               (99.7 %)             (99.6 %)
``ulc_part``   696 of 698 (99.7 %)  518 of 520 (99.6 %)
=============  ===================  ===================

The points that no run reaches are listed below. No ``[[coverage.exclude]]``
entry is made, because both configurations are above the bar of 90 %.

=============================  ==============================================
Point                          Reason
=============================  ==============================================
``ulc_mbist.v`` lines 89, 90   A BIST read mismatch needs a failing memory.
                               The fault patch of section 5 reaches it.
``ulc_part.v`` line 90         SPACING 0 taken as 1 at the partition input.
                               The register block already passes SPACING 0
                               as 1 (``ulc_axi_regs.v``, line 282).
``ulc_power_ctrl.v`` line 113  Default item of the state case (top only).
                               The state register holds only the nine codes
                               that the case lists.
=============================  ==============================================

8 Checks on Netlists and Layout
===============================

The project's own checks cover what the sign-off command does not. Each
runs from ``make`` and fails on a missing input, an unreadable report or a
missed target. Their benches are described in ``tb/gate/ulc_gate_checks.rst``
and ``tb/measure/README.rst``. The results below come from the final
netlists and databases of release run 9 (runs part-17 and top-23, in a clean
clone of commit 1382a4d), in the ``make own-checks`` run recorded in
``runs/closure_18.rst``.

===========================  ==========================  ========================================
Check                        Target                      Result
===========================  ==========================  ========================================
``make gate-bist``           all 16 SRAMs pass           PASS, 3,259 cycles
``make gate-power_cycle``    no unknown at the top, one  PASS, 4,684 cycles
                             symbol passes
``make gate-reset_x``        no unknown output or top    PASS, 6,325 cycles
                             register, registers reset,
                             first access after every
                             reset
``make gate-faults``         each faulty copy fails      PASS, all four copies fail
``make scan-shift``          every chain shifts          PASS, partition 4 chains (2,050 bits),
                                                         top 20 chains (16,025 bits)
``make measure``             weight latency 24, DMRS     PASS at ``TRK_MULTS`` 3 to 6: 21 (burst)
                             update 2,000, sweep 1,280   and 18 (workload) at 3, 1,294 and 1,446
                                                         cycles of update, sweep at most 1,246
``make measure``             SLVT 25%, channels 10 um,   PASS: utilization 53.92%; SLVT 17.83%
                             utilization 54%             partition, 12.94% top, 17.07% block;
                                                         every channel
``make flat-sta``            no negative slack           PASS: setup +27.121 ps at SS; hold
                                                         +5.986 ps at FF in func, trkoff and
                                                         shift
===========================  ==========================  ========================================

The gate-level bench also fails any cycle in which ``scan_out`` is not 0
while ``scan_en`` is 0, since the top's functional SDC holds the
partitions' scan outputs at 0 on that ground (ULC Specification, section
7.1). The check is part of ``make gate`` from commit 52eb1c0 on and passed
in release run 2. On a copy of run part-11's netlist whose first chain
leaves without its AND with ``scan_en`` (``tests/faults/netlist_faults.sh
scan_gate``), power_cycle failed as it should, at cycle 681::

    GATE FAIL power_cycle: scan_out 01111 while scan_en is 0 (cycle 681, 851.250 ns)

``make gate-faults`` runs that copy from the commit after the release on.

Each check was seen to fail on a bad input: a bypassed result clamp bit
(power cycle), an inactive ``ctrl_rst_n`` synchronizer and earlier a control
register without reset (reset), stuck bits in one snapshot buffer and one
state SRAM, with ``BIST_STATUS`` 0x04020002 (BIST), a cut chain link (scan
shift), tightened limits or altered databases (measurements), the final
netlists of run top-21 (flat timing, -4.4 ps) and of run top-22 (flat
timing, -0.003 ps in shift at FF, which its earlier form, judging the slack
rounded to 0.1 ps, had passed as -0.0). ``scripts/check_final_hold.py``,
which the flow runs ahead of every GDS stream, fails on the final logs of
run top-21 (-4.4 ps in func, shift and trkoff at FF) and on a hold pass
whose log is missing (``runs/closure_18.rst``, section 2.2).

The unknown-value rule on the top registers starts 24 cycles after the
initial reset. Before that, the buffer BIST engines and the snapshot read
registers of the core domain lose their reset values, because the BIST start
and the snapshot read request come from control registers that are still
unknown while ``clk_ctrl`` restarts, and the reset flag does not block them.
Most of them stay unknown until the first BIST or ``SNAPSHOT`` read (ULC
Gate-Level Checks: Power Cycling, Reset and BIST, section 6).
