==========================================================
ULC Uplink Doppler-Tracking Combiner: Specification
==========================================================

1 Design
========

The ULC combines the beam-domain uplink of one 100 MHz NR carrier for 16
train-mounted users. Each subcarrier arrives as 32 beam samples. Each user is
combined from four of those beams with weights that a Kalman tracker keeps
current while the Doppler shift of the moving train turns the channel. The chip
holds two ULC blocks.

The block is built as a top level (``ulc_top``) and four copies of one hardened
partition (``ulc_part``, instances ``u_part0`` to ``u_part3``). Partition ``p``
serves users 4p to 4p+3, each on four beams (beam slots 0 to 3), over 16
subbands, so it holds 256 tracks. The partitions are supplied from the switched
rail VDD_TRK, which the board turns off between trains. The top is supplied from
the always-on rail VDD.

The carrier has 3,276 subcarriers and 28,000 symbols/s. At 800 MHz one symbol
lasts 28,571 core cycles and carries 3,276 x 8 = 26,208 sample beats. Sample
beats have no back-pressure, so every stage behind the sample port accepts one
beat per cycle without gaps.

The data flow is as follows. Sample beats are staged by subcarrier in the top.
A crossbar selects, for each of the eight lanes (two per partition), the beam
that the lane needs in each of eight cycles. The lanes multiply each beam
sample by the weight of its track and accumulate the four beams of a user. The
top collects the results through clamps and drives two users per beat at the
``cmb_`` port. Channel snapshots enter at the ``snp_`` port, are forwarded to
the partition that owns the track, and are written into a snapshot buffer for
read-back. The tracker of that partition corrects the track and writes its next
weight.

The exact port and register behaviour is given in the interface specification
(ULC Interface Specification). This document gives the function, the numbers
that verification needs and the implementation plan.

2 Clocks and Resets
===================

2.1 Clocks
----------

The clocks of the block are listed below.

================  ==========  =============================================
Clock             Frequency   Source
================  ==========  =============================================
``clk``           800 MHz     port ``clk``, core domain
``clk_ctrl``      400 MHz     clock gate on ``clk``, enabled every other cycle
``clk`` (shift)   100 MHz     port ``clk`` in scan shift mode
================  ==========  =============================================

The control clock is made by a clock gate whose enable register toggles every
core cycle. Its high phase lasts one core half-period (625 ps) in every 2.5 ns,
so the SDC creates ``clk_ctrl`` on the gate output with ``-edges {1 2 5}``
rather than ``-divide_by 2``. Every rising edge of ``clk_ctrl`` coincides with a
rising edge of ``clk``. Paths between the two clocks are synchronous and are
timed as single-cycle paths of ``clk``. No synchronizer is used between them.

``ctrl_phase`` is a registered copy of the divider enable. It is high in the
core cycle that ends with a rising edge of ``clk_ctrl``, so logic outside the
block that runs on ``clk`` knows which core edges are control edges.

In scan shift (``test_mode`` high) the control clock gate and the partition
clock gates pass ``clk`` unconditionally, so no clock multiplexer is needed.

2.2 Resets
----------

All flip-flops have synchronous resets, because no ASAP7 scan flip-flop has an
asynchronous one. The resets of the block are listed below.

==============  ===========  ===================================================
Reset           Min. length  Effect
==============  ===========  ===================================================
``rst_n``       8 ``clk``    Resets the core domain and the control domain, and
                cycles       powers the trackers down without a sequence.
``ctrl_rst_n``  4 ``clk_``   Resets the control domain only. The trackers are
                ``ctrl``     powered down without a sequence.
                cycles
partition       16 ``clk``   Driven by the power controller. Resets one partition
reset           cycles       and its credits in the top (section 6.3).
==============  ===========  ===================================================

``rst_n`` and ``ctrl_rst_n`` are asynchronous inputs, each synchronized by two
flip-flops. ``rst_n`` is synchronized on ``clk``. The synchronized core reset
also resets the divider enable register, which stops ``clk_ctrl`` while it is
active. The control-domain reset is therefore generated in the core domain. It
is held from the synchronized ``rst_n`` until ``clk_ctrl`` has made eight
rising edges after the core reset ends. ``ctrl_rst_n`` is synchronized on
``clk`` as well, so that its synchronizer is clocked while ``clk_ctrl`` is
stopped, and extends the same control-domain reset, which is held until
``clk_ctrl`` has made eight rising edges after the synchronized ``ctrl_rst_n``
is released. After a fall of ``ctrl_rst_n`` the partitions are isolated and
``pwr_req`` is low within 16 core cycles.

From the cycle in which the synchronized ``rst_n`` is asserted until the
control-domain reset ends, a core-domain flag forces isolation on, forces
``pwr_req`` low and forces every ``s_axi_`` ready and valid output low. The
control registers cannot be reset while ``clk_ctrl`` is stopped, so this flag
stops them from driving the ports or the partitions during that time.

A reset of one domain alone does the following.

* ``ctrl_rst_n`` alone returns every control register to its reset value. The
  power controller returns to OFF at once, which isolates the partitions, holds
  their resets, stops their clocks and lowers ``pwr_req``. The core domain keeps
  running. Staging, crossbar and output collection go on, and every user reads
  as zero. The credits of the partitions are reloaded while they are in reset.
* ``rst_n`` resets both domains. Partial subcarriers in flight are lost. The
  first subcarrier accepted after reset is the first one whose ``smp_sos`` beat
  arrives after the core reset ends.

No port accepts a transfer while the logic behind it is in reset.
``snp_ready`` is low while the core domain is in reset and while the power
controller is not in state ON (section 6). Sample beats during the core reset are
discarded. The ``s_axi_`` ready outputs are low while the control domain is in
reset.

2.3 Clock Gating
----------------

Synthesis gives every group of at least eight flops that share an enable a
clock gate (ICGx1) in place of a multiplexer on each flop. The gate's test
enable is joined to ``scan_en``, so every gate passes the clock in shift.
The threshold follows from the gate's clock pin. Its 2.14 fF loads the tree
as much as 4.6 flop clock pins (0.46 fF each), so a smaller group saves
little clock power even when it is idle most of the time. The counts of the
clock-gated synthesis are listed below.

=========  ===========  ==============  ============  ==================
Level      Flops        Behind a gate   Gates         Ungrouped enables
=========  ===========  ==============  ============  ==================
ulc_part   2,882        1,216           21            about 540, mostly
                                                      the 512 valid and
                                                      updated bits
ulc_top    3,935        2,466           33 inferred,  short groups
                                        5 placed
=========  ===========  ==============  ============  ==================

The five gates that the top instantiates (the control clock and one for each
partition) are placed and fed by hand ahead of the register tree, because
the registers behind them sit 170 to 190 ps (SS) further down. Every leaf of
either tree, behind a gate or not, drives registers within 40 um of its
buffer. Registers further away get a second buffer at their centre, to keep
the clock-pin slew at TT under 60 ps.

3 Sample Path and Combining
===========================

3.1 Formats
-----------

Every sample and weight is complex, with the real part (I) in the upper half of
its field. The number formats are listed below.

============================  =======  ========  =====================================
Quantity                      Bits     Scale     Note
============================  =======  ========  =====================================
beam sample                   12 + 12  integer   two's complement
weight                        10 + 10  2^-9      two's complement
combined sample               16 + 16  integer   saturated
snapshot measurement z        16 + 16  2^-15     two's complement
============================  =======  ========  =====================================

3.2 Staging and Crossbar
------------------------

A subcarrier arrives as eight beats. Beat ``b`` holds beams 4b to 4b+3, so the
32 beams arrive in order. ``smp_sos`` marks the first beat of the first
subcarrier of a symbol, and ``smp_dmrs`` marks that symbol as a DMRS symbol.
Subcarriers are counted from ``smp_sos``. Subcarrier ``k`` belongs to subband
``min(k / 205, 15)``, so subbands 0 to 14 have 205 subcarriers and subband 15
has 201.

Two staging banks of 32 beams alternate. One fills over the eight beats of a
subcarrier while the other feeds the crossbar for eight cycles. Each lane has a
32:1 select of 24 bits. In lane beat ``j`` (0 to 7) lane ``l`` of partition
``p`` serves user ``u = 4p + 2 (j / 4) + l`` and beam slot ``s = j mod 4``,
and selects beam ``beam_table[u][s]``.

3.3 MAC Lanes
-------------

Lane 0 of a partition serves users 4p and 4p+2, and lane 1 serves users 4p+1
and 4p+3. Each lane performs one complex 12 x 10 multiply-accumulate per cycle.
For user ``u`` of a subcarrier in subband ``b`` the lane computes::

    acc = sum over slots s of  x[beam_table[u][s]] * w[u][s][b]
    y   = sat16( rnd(acc, 5 + SHIFT) )

where the product is the complex product, ``x`` the beam sample, ``w`` the
weight that the lane reads from the weight bank, ``SHIFT`` the field of
``TRK_CFG`` (reset value 2), ``rnd(v, n) = floor((v + 2^(n-1)) / 2^n)`` and
``sat16`` the saturation to a signed 16-bit value. Real and imaginary parts are
rounded and saturated separately. Users of a partition that is not ON or DRAIN
read as zero.

3.4 Output Order
----------------

The combined output of a subcarrier is eight beats of two users each, in the
order of the user pairs (0,1), (4,5), (8,9), (12,13), (2,3), (6,7), (10,11),
(14,15). The first four beats come from the first half of the lane beats, so
output starts before the second half is complete.

3.5 Combine Latency
-------------------

The combine latency is counted at the pins from the last beat of a subcarrier
at ``smp_data`` to its last beat at ``cmb_data``. The target is 30 cycles. The
budget below is met by the pipeline.

==================================================  ======
Stage                                               Cycles
==================================================  ======
Sample port register, staging bank complete         2
Crossbar register, feed register, partition input   3
Lane beats of the second user pair                  8
Multiply and accumulate                             3
Partition output, clamp and collection              3
Second-batch drain and output register              5
Total (margin 6)                                    24
==================================================  ======

4 Tracker
=========

4.1 Model
---------

Each track (user, beam slot, subband) follows a constant-Doppler model. The
state is the channel ``h`` at the DMRS symbol of the last update and its
increment ``dh`` per symbol. With the pilot spacing ``L`` (symbols between DMRS
symbols, 1 to 15) the transition over one pilot period is
``h <- h + L dh``, ``dh <- dh``. A snapshot measures ``h`` with noise of
variance ``R``. The process noise adds ``Q_H`` to the variance of ``h`` and
``Q_DH`` to that of ``dh`` at every pilot period. The covariance stored with
the state is the one predicted for the next DMRS symbol. The block computes
this model exactly. Its error on a real channel depends on the settings and is
not specified.

4.2 State Word
--------------

Each track has one 128-bit word in the state SRAM (``fakeram_256x128``) at
address ``{user[1:0], slot[1:0], subband[3:0]}``. Its fields are listed below.

=========  =====  ========  ==================================================
Bits       Field  Scale     Meaning
=========  =====  ========  ==================================================
127:112    hI     2^-15     channel, real
111:96     hQ     2^-15     channel, imaginary
95:80      dhI    2^-15     increment per symbol, real
79:64      dhQ    2^-15     increment per symbol, imaginary
63:48      p11    2^-16     variance of h, unsigned
47:32      p22    2^-24     variance of dh, unsigned
31:16      p12I   2^-20     covariance of h and dh, real
15:0       p12Q   2^-20     covariance of h and dh, imaginary
=========  =====  ========  ==================================================

Two bits of each track are held in flip-flops beside the SRAM. The valid bit is
cleared by the partition reset and by a change of the track's beam (section
4.6), and is set by the track's update. A track whose valid bit is clear gets a
zero weight, so a state word that was never written is never read into a weight.
The updated bit is cleared at the start of every DMRS symbol (section 4.5) and
set by the track's update.

4.3 Update Arithmetic
---------------------

The update is defined bit-exactly below. All values are integers at the scales
of section 4.2. ``rnd`` is as in section 3.3 with ``rnd(v, 0) = v``, ``sat16``
saturates to a signed 16-bit value and ``usat16`` to an unsigned one. ``L`` is
``TRK_CFG.SPACING``, ``R`` is ``NOISE``, ``Q_H`` and ``Q_DH`` are the fields of
``PROC_NOISE`` and ``P_DH`` is ``INIT_COV``. Complex operations act on I and Q
separately unless a product is written.

For a track whose valid bit is set, with measurement ``z``::

    hp   = sat16(h + L * dh)                        predicted channel
    e    = sat16(z - hp)                            innovation
    S    = p11 + R                                  17 bits, taken as 2 if below 2
    n    = leading zeros of S in 17 bits            0 to 15
    idx  = bits 15:8 of (S << n)
    rec  = floor(2^23 / (256 + idx))                reciprocal table
    K1   = usat16( rnd(p11 * rec, 15 - n) )         scale 2^-16
    K2I  = sat16( rnd( p12I * rec, 20 - n) )        scale 2^-15
    K2Q  = sat16( rnd(-p12Q * rec, 20 - n) )        K2 = conj(p12) / S
    h'   = sat16(hp + rnd(K1 * e, 16))              K1 * e for I and Q
    dh'I = sat16(dhI + rnd(K2I * eI - K2Q * eQ, 15))
    dh'Q = sat16(dhQ + rnd(K2I * eQ + K2Q * eI, 15))
    p11u = usat16( rnd(K1 * R, 16) )
    p12uI = sat16( rnd( K2I * R, 11) )
    p12uQ = sat16( rnd(-K2Q * R, 11) )
    p22u = usat16( p22 - rnd(K2I * p12I - K2Q * p12Q, 11) )

For a track whose valid bit is clear, the first snapshot initializes it::

    h'   = z        dh' = 0
    p11u = R        p12u = 0        p22u = P_DH

In both cases the covariance is then predicted to the next DMRS symbol::

    p11' = usat16( p11u + rnd(2 * L * p12uI, 4) + rnd(L * L * p22u, 8) + Q_H )
    p12'I = sat16( p12uI + rnd(L * p22u, 4) )
    p12'Q = p12uQ
    p22' = usat16( p22u + Q_DH )

and the word ``{h', dh', p11', p22', p12'}`` is written back. The valid and
updated bits of the track are set.

The 14 products of full width (``K1``, ``K2``, ``h'``, ``dh'``, ``p11u``,
``p12u`` and ``p22u``) run on ``TRK_MULTS`` shared 17 x 17 multipliers, so an
update issues at most every ``ceil(14 / TRK_MULTS)`` cycles. The products by
``L``, ``L * L`` and ``m`` are small and have their own logic. The covariance
does not depend on ``z`` through ``h'``, and is computed behind the weight.

A snapshot for a track that is in flight waits at the issue stage until the
earlier update of that track has written its state back, so the second update
reads the new state. The state write-back yields one cycle to an issue.

A snapshot is applied with the prediction over ``L`` whatever the updated bit.
The estimator sends one snapshot per track per DMRS symbol, from 32 cycles
after the first beat of that DMRS symbol at ``smp_data`` until 32 cycles before
the first beat of the next DMRS symbol. The updated bit is set at the state
write-back. An update that issues before the start of a DMRS symbol and writes
back after it does not set the updated bit. A second snapshot for the same
track in that time is applied as if it belonged to the next DMRS symbol. Since
the start follows the first beat by a fixed delay, a snapshot sent within its
window counts for its own DMRS symbol whatever gaps the first subcarrier has.

4.4 Weights
-----------

The weight of a track for a symbol is::

    x  = h + m * dh                 22 bits, for I and Q
    wI = sat10( rnd(xI, 6) )
    wQ = sat10( -rnd(xQ, 6) )

where ``sat10`` saturates to a signed 10-bit value, ``m = min(k + 1, 31)`` for
a track whose updated bit is set and ``m = min(k + 1 + L, 31)`` for one whose
updated bit is clear. ``k`` is the number of symbols from the latest DMRS
symbol to the current symbol (0 in a DMRS symbol, 15 at most, and 0 after the
partition reset, counting every symbol that starts after it). The weight
written during symbol ``n`` serves symbol ``n + 1``. A track whose valid bit is
clear gets the weight 0.

4.5 Extrapolator, Weight Banks and Swap
---------------------------------------

Each partition has two weight banks (``fakeram7_128x64``) used as a ping-pong
pair. Word ``{subband, beat}`` holds the weight of lane 0 in bits 19:0 and of
lane 1 in bits 39:20, each as ``{wI, wQ}``. Bits 63:40 are written as zero. Beat
``j`` of lane ``l`` holds the track of user ``4p + 2 (j / 4) + l`` (low bits
``{j / 4, l}``) and slot ``j mod 4``. The two tracks of one word are partner
tracks. A single track's write is a read-modify-write, since the SRAM has no
write mask.

Every symbol starts at the partition 12 cycles after its first beat at
``smp_data``, whatever gaps its first subcarrier has. The banks swap at the
start. The lanes of the symbol before are done by then, and the first lane
beat of the new symbol comes in the cycle of the start when its first
subcarrier arrives in eight consecutive cycles, and later when that subcarrier
has gaps. The lanes read one bank, and all writes go to the other. The tracker
classes updates and beam changes by the start, so the rules at the pins hold
for any gaps. The extrapolator writes weights from two sources.

* The sweep starts at every symbol start and visits all 256 tracks in order, computing
  each weight from the stored state with the ``m`` of section 4.4 and writing
  it into the bank that serves the next symbol.
* Each update writes the weight of its track from the new state as soon as it
  is known.

The hazards between the two are settled as follows.

* A track is in flight from its state read until its state write-back. The
  sweep stops at a track in flight and resumes when the write-back is done, so
  the sweep always reads the new state. It never reads between an update's
  weight write and its state write-back.
* An update fixes its bank and ``m`` when it issues, for the symbol after the
  current one. The weight write is dropped if a start comes between the issue
  and the write. The sweep of the next symbol then computes that weight from
  the new state, because it waits for the write-back.
* The read-modify-write unit performs one write at a time, with the read of a
  word and its write in consecutive cycles, so two writes to one word are never
  in flight together. Update writes go before sweep writes.
* The lanes own the bank that they read. No write reaches it after the start.
* An update that issues in the cycle of a start belongs to the symbol before
  it.
* A sweep weight whose state read comes before a later issue of an update of
  the same track is discarded, and that update writes the weight.

The sweep finishes within 1,280 cycles of the start when the snapshots rotate
the partitions, for any gaps in the first subcarriers and at every accepted
``TRK_MULTS``, so a symbol of 160 subcarriers is long enough. The
measurement bench (``make measure-latency``, release runs 8 and 9) finds at most
1,246 cycles at ``TRK_MULTS = 3``, in the workload, and 1,166 at 4 to 6.

As a result the weight used for a track in symbol ``n + 1`` is computed from the
state after the last update whose weight write came before the start of
``n + 1``. A snapshot accepted at ``snp_`` 32 or more cycles before the first
beat of symbol ``n + 1`` at ``smp_data`` is included, and one accepted after
that beat is not. Between the two, and for a snapshot accepted in the cycle of
that first beat, either result is correct.

After every partition reset the extrapolator writes zero into all 128 words of
both banks and only then raises ``part_ready``. The top releases isolation only
after ``part_ready``. While the banks are cleared the lanes use a zero weight,
the value that the clear writes, since a bank port that writes returns no
stored word.

4.6 Beam Changes
----------------

A write to the beam table changes an entry of the pending table in the control
domain. Each write takes effect at the first symbol whose ``smp_sos`` beat
arrives at least 16 cycles after its own response, whatever writes follow it.
The crossbar keeps a settled table, which each write enters 24 cycles after
its response, and a symbol takes the settled table 7 cycles after its sos beat
at the sample port register. The control reset returns the pending table to
its reset values, and the crossbar takes them as a write answered at the end
of the control reset. While the control-domain reset is held the crossbar
takes no write, and the core reset clears its write slots.

At the start of the symbol that takes the table (section 4.5) the valid bits
of the 16 tracks of each (user, slot) whose beam differs from the one in use
are cleared, so their weights are zero until a snapshot of the new beam
initializes them. A write of the beam in use changes nothing. An update of such
a track that is in flight at the start completes without setting the valid
bit, and its weight write is dropped. The bank that the lanes read in the
symbol that takes the change was written for the old beam, so the partition
keeps the mask of changed slots from the start and the lanes use a zero weight
for those slots in every subband until the next start.

4.7 Weight Latency
------------------

The weight latency is counted from the snapshot's handshake at ``snp_valid``
and ``snp_ready`` to the write of the new weight into the weight bank. The
target is 24 cycles. The pipeline at ``TRK_MULTS = 3``, the value set for the
block, is given below. The latency is 21 cycles in the worst case and 16 cycles
without a wait. At ``TRK_MULTS = 4`` the wait is 3 cycles and the total 19.

=========================================================  ======
Stage                                                      Cycles
=========================================================  ======
Port register, forward register, partition input register  2
Issue and state read                                       1
Wait for the issue slot, one update ahead                  5
State, gains, channel and increment update                 11
Extrapolated weight                                        1
Weight word read and write                                 1
Total (margin 3)                                           21
=========================================================  ======

The latency assumes distinct tracks. A snapshot for a track whose update is in
flight waits, with the snapshots behind it, until that update's state
write-back (up to 17 cycles).

4.8 Snapshot Credits
--------------------

Each partition has two credits in the top. A credit is taken at the snapshot
handshake and returned when the tracker issues the update. ``snp_ready`` is
registered from the credits left after the current cycle's handshake and
returns. It is high only while every partition has at least one credit, so no
accepted snapshot is dropped and no snapshot waits for more than one update.

The interface asks the estimator to rotate the partitions (``user[3:2]``) from
one snapshot to the next. In that order a partition receives a snapshot every
fourth cycle. The port keeps one snapshot per cycle only if a credit comes back
to ``snp_ready`` within four cycles of its handshake, which needs the update to
issue three cycles after the handshake. Each cycle of the credit loop beyond four
costs about a quarter of the rate. A DMRS symbol's 1,024 snapshots finish within
the 2,000-cycle target with a loop of up to six cycles. The measured figure is
given with the testbench results: 1,024 snapshots in 1,024 cycles at
``TRK_MULTS = 4`` and in 1,278 cycles at ``TRK_MULTS = 3``, where an update
issues every 5 cycles. In any other order the snapshots are all
accepted within the latency target, but take up to four times as long.

While a partition is in reset, the snapshots for it in the top's pipeline are
discarded and its credits are reloaded to two. ``snp_ready`` stays low until
every partition is ON again.

5 Snapshot Buffer
=================

The top holds one ``fakeram7_256x32`` per partition, addressed by the track's
eight low bits. Every accepted snapshot is written into it from the port
register, in parallel with the forward stage, so the buffer is not on the weight
path. Its single port serves only those writes and control-port read-back. A
read-back waits for a cycle without a snapshot write. A read-back returns the
measurement of the last snapshot accepted for the track before the read
address handshake, or of a later one.

6 Power
=======

6.1 Power Intent
----------------

The UPF defines the always-on domain (top, VDD) and the switched domain (the
four partitions, VDD_TRK), with VSS shared and no level shifters, since both
rails have the same voltage. Isolation is clamp-to-zero in the parent. It is
implemented by the RTL clamps (plain AND gates of the kit, behind a wrapper) on
every partition output, placed in the always-on band under each partition.
Each clamp stands directly under the partition pin that drives it, because
nothing may buffer a partition output ahead of its clamp. There is no
retention. The trackers restart from the first snapshot after
power-up.

6.2 Sequences
-------------

The power controller runs on ``clk_ctrl``. Its states are listed below, with
the outputs that each holds.

=========  =========  ========  ==============  =========  ===========================
State      pwr_req    clocks    part. reset     isolation  Leaves when
=========  =========  ========  ==============  =========  ===========================
OFF        0          off       held            on         ``ON`` requested,
                                                           ``FAIL`` clear and
                                                           ``pwr_good`` seen low
REQ        1          off       held            on         ``pwr_good`` seen high
RESET      1          on        held            on         16 core cycles have passed
CLEAR      1          on        released        on         ``part_ready`` of all four
ON         1          on        released        off        ``ON`` cleared, or BIST
                                                           started
DRAIN      1          on        released        off        all credits returned,
                                                           then DOWN or BIST
DOWN       0          off       held            on         ``pwr_good`` seen low
BIST       1          on        released        on         BIST done, then RESET
FAIL       0          off       held            on         ``pwr_good`` seen low
=========  =========  ========  ==============  =========  ===========================

``snp_ready`` is low in every state but ON. In DRAIN the partitions finish the
updates already accepted. The clamps form two groups. The result clamps (``res_data0`` and
``res_data1``) are open only in states ON and DRAIN. The status clamps
(``part_ready``, ``snp_issue``, ``bist_done``, ``bist_fail`` and ``scan_out``)
are open in states CLEAR, ON, DRAIN and BIST, so that the top can see the bank
clear and the BIST result while the results are still isolated. ``test_mode``
opens both groups. The partition clocks run in states RESET, CLEAR, ON, DRAIN and
BIST.

A fall of ``pwr_good`` seen in state RESET, CLEAR, ON, DRAIN or BIST is a power
failure. In DOWN and FAIL the fall is the expected end of the session. The controller isolates the partitions within 10
core cycles of the pin and lowers ``pwr_req`` within the same time (two
synchronizer stages and one register on
``clk_ctrl``), holds them in reset, stops their clocks, lowers ``pwr_req``, sets
``PWR_STATUS.FAIL`` and enters FAIL. It never raises ``pwr_req`` again before
``pwr_good`` has been seen low, so a new session always starts from a supply
that has been off. The integration notes require the board to drop ``pwr_good``
at least 50 ns before VDD_TRK leaves its range.

6.3 Partition Resets
--------------------

The power controller drives the reset of each partition synchronously to
``clk``. In states RESET and CLEAR the partition clocks run, so the synchronous
resets act. The partition reset lasts at least 16 core cycles, long enough to
clear the tracker pipeline, the lanes' accumulators and the weight-bank clear
counters. While a
partition is held in reset its credits are reloaded in the top.

6.4 Static IR Drop
------------------

The static drop limit of 3% per rail at 1.25 times full-load power is 2.4% at
the workload's power. It is shared as 1.9% for the top (from the bumps to the
partition pins) and 0.5% inside a partition. The workload's power window is
full load: every user active, DMRS updates back to back and overlapping
combining. Supply enters from bumps on a 50 um pitch, with rows of VDD_TRK and
VSS bumps over the partitions and at least one row of VDD and VSS bumps over the
south band. Each ``fakeram_256x128`` counts 5 mW and each smaller macro 2 mW.

7 Test
======

7.1 Scan
--------

The block has full scan with 20 chains: four per partition (``scan_in[4p+3:4p]``
to ``scan_out[4p+3:4p]``) and four in the top (``scan_in[19:16]``). Chains are
stitched by location after placement. No chain ends on the first stage of a
synchronizer. Each chain leaves through an AND gate with ``scan_en``, so
``scan_out`` is low outside shift, as the RTL drives it, and is known from
reset on. The partition's timing model carries no function, so the top's
functional SDC states that constant by case analysis on the partitions'
``scan_out`` pins. The final stage's chain trace fails a netlist whose chain
ends are not gated so, and the gate-level bench fails any cycle in which
``scan_out`` is not 0 while ``scan_en`` is 0. ``test_mode`` holds isolation off and opens every clock gate, so
scan test runs with VDD_TRK on. ``scan_en`` selects shift. It reaches every
scan flop and clock gate through a buffer tree that is built by location
after placement, with groups of 24 sinks under each leaf buffer.

7.2 Memory BIST
---------------

Memory BIST covers all 16 macros. It is started and read through
``BIST_CTRL`` and ``BIST_STATUS``. Each macro is tested with March C- (a write
of all zeros, then up and down sweeps of read and write of solid zero and one
words, then a final read), which takes about 10 operations per word. The top
tests its four snapshot buffers and each partition tests its state SRAM and two
weight banks. BIST runs only with the trackers ON. It isolates the partitions,
runs, and then resets them (state RESET), because it overwrites the track state
and the weights. Snapshots are not accepted during BIST and until the
partitions are ON again.

8 Floorplan
===========

The die is 419.472 x 182.250 um, a ratio of 2.30:1. The four partitions stand
in a row along the north edge, ``u_part0`` in the west, with 2.592 um between
them and all their pins on their south edges (M5). The top fills the south band. All
wide interfaces share the south edge in the pin order ``smp_``, ``snp_``,
``cmb_`` from west to east. Control, clock, resets, power handshake and scan
are on the west edge.

In each partition the state SRAM and the weight pair stand on the north side
with their pins facing the logic, the tracker lies between them, and the MAC
lanes sit by the south-edge pins. In the band, staging and the crossbar sit in
the centre between the sample pins and the partitions, a snapshot buffer and a
row of clamps and feed registers sit under each partition, output collection
sits by the ``cmb_`` pins in the east, and control, power control and the
control clock gate sit in the west.

The partitions route M1 to M6 with M5 and M6 straps, and have their VDD_TRK and
VSS pins on M6. The top routes to M7. M8 and M9 carry power from the bumps.

The partition's outline is derived from its cell area. With the cells at
the floorplan (4,175 um2 at ``TRK_MULTS = 3``), 9% growth of that area still
to come and the SRAMs (2,127 um2), 54% utilization gives a core ``A`` of
about 12,370 um2. Its height ``h`` sets the block's aspect. The die's width
is four partitions of ``A / h + 2.16`` um, three channels of 2.592 um and
2.16 um at each side, and its height is ``h + 2.16`` um, the 54.0 um band and
two margins of 1.08 um.
``(4 (A / h + 2.16) + 12.096) / (h + 58.32) = 2.3`` gives ``h`` of about 124 um
(459 rows of 0.27 um), so the core is about 100 x 124 um and the partition,
with a 1.08 um margin, about 102 x 126 um. The state SRAM (mirrored, pins
east) stands in the north-west corner and the two weight banks (pins west) are
stacked in the north-east corner, flush with the core edges and with a 2 um
keep-out.

The top's die follows the partition's LEF. Its width is that of the four
partitions, the gaps between them and 2.16 um at each side. Its height is that
of a partition, the band and 1.08 um margins. The band is 54.0 um (200 rows):
the 42 um snapshot buffer, a 2 um halo and 10 um of rows for the clamps, the
feed registers and the east-west wiring. The partitions block M1 to M6, so
every horizontal wire of the top runs in the band. With 180 rows the global
route of run top-8 began with 35,011 overflows along the partitions' south edge
and cleared them only by detours that cost about 400 ps of setup. With 200 rows
it needed 3 extra iterations (run top-9). Each snapshot buffer stands on the
south edge of the core under its partition with its pins facing west, buffers 0
and 1 by their partition's snapshot pins and buffers 2 and 3 at the east end of
their partition, out of the crossbar's path to the collection unit. The south
pins lie at 30 to 50% (``smp_``), 53 to 62% (``snp_``) and 76 to 96% (``cmb_``)
of the die width.

8.1 Built Floorplan
-------------------

The outlines and utilizations of the built design are listed below, from
release run 9 (runs part-17 and top-23). Utilization counts cells, taps and
macros over the core, without fill and decap, and the top's counts the
partitions as macros.

============  ====================  ====================  ==================
Level         Die (um)              Core (um)             Utilization
============  ====================  ====================  ==================
``ulc_part``  101.844 x 126.090     99.684 x 123.930      53.92% routed
``ulc_top``   419.472 x 182.250     417.312 x 180.090     75.4% routed
============  ====================  ====================  ==================

The partition's core is sized at the floorplan for 54% of the scan
netlist's cells and macros with 9% growth of the cell area still to come.
The clock tree and its hold buffers, most of them on the shift paths
between neighbouring scan flops, grew the cell area by 5.4% in run part-6,
whose core was sized without that allowance and ended at 55.95%. On the
clock-gated netlist the cells and taps grew by about 8% (run part-8, 7%
allowed, 54.25% routed, and run part-15, 8% allowed, 54.40% routed), so the
allowance is 9%. The core is held at most 99.684 um wide, so that the top
keeps its die goal of 76,500 um2 with channels of 2.592 um. The netlist of
the present RTL asks for about 99.8 um at 54% with that allowance, and the
routed partition stands at 53.64%. The weight banks stand 1.868 um west of
the core's east edge, where four whole pairs of M5 straps (VDD_TRK and VSS)
cross each bank; flush with the edge, three pairs crossed it and the drop on
VDD_TRK read 0.506% (run part-9).

8.2 Partition Port Budgets
--------------------------

Every input and output of ``ulc_part`` is registered on both sides of the
partition edge. The top's share of each path is 60% of the period, counted
from the mean clock arrival at the partition's registers: 750 ps in functional
mode and 6,000 ps in scan shift, for inputs and outputs alike. The minimum
delay on both sides is 0 ps. The partition keeps 1,250 - 750 - 25 = 475 ps for
a path from pin to register or register to pin. Ports are driven by
BUFx2_ASAP7_75t_R and loaded with 4 fF.

9 Sizes
=======

The first estimate of each level's cell count was made before the RTL. It
was about 40% short at both levels, with ``TRK_MULTS`` at 3, its lowest
accepted value. The plan is therefore corrected to the synthesized size of
the RTL at freeze (commit 154de91, runs part-7 and top-7). The table below
lists both, with the counts of the clock-gated synthesis of section 2.3
beside them. All counts are flat Yosys synthesis at SS, before placement.

=========  ==============  ==============  ==============  =====================
Level      First estimate  Corrected plan  Clock-gated     Main contributors
=========  ==============  ==============  ==============  =====================
ulc_part   23,500          34,464          32,253          tracker and
                                                           multipliers, two MAC
                                                           lanes, extrapolator
ulc_top    16,500          22,661          18,216          staging, crossbar,
                                                           feed, snapshot path,
                                                           collection, control
block      110,500         160,517         147,228         four partitions and
                                                           the top
=========  ==============  ==============  ==============  =====================

The estimate was short for three reasons. The two MAC lanes of a partition
take about 8,200 cells against the 5,000 estimated. The valid and updated
bits of the 256 tracks, with their 256-way read and write, take about 3,000
cells that the estimate did not count. Most enabled registers were built with
a multiplexer on each flop, because synthesis turned their constant branches
into synchronous resets and inferred only five clock gates a partition. The
clock-gated synthesis removes those multiplexers and takes 2,211 cells from
a partition and 4,445 from the top. The locked ceiling on ``cells`` is twice
the first estimate and is not a planned size.

Synthesis of the partition at other values of ``TRK_MULTS`` gave the counts
below (before clock gating). Values with the same issue interval
``ceil(14 / TRK_MULTS)`` build the same number of multipliers, so 6 builds 5.

==========  ===============  ===========  ==============  ====================
TRK_MULTS   Issue interval   Cells        Weight latency  1,024 snapshots
==========  ===============  ===========  ==============  ====================
3           5                33,875       21 cycles       1,278 cycles
4           4                35,852       19 cycles       1,024 cycles
5, 6        3                37,498       18 cycles       not measured
==========  ===============  ===========  ==============  ====================

``TRK_MULTS`` is set to 3, the smallest value that meets the 24-cycle weight
budget and the 2,000-cycle update target. The weight latencies in the table
come from the partition's unit simulations. At ``TRK_MULTS = 3`` the
measurement bench (``scripts/measure_latency.sh``) finds 21 cycles in the
burst case and 18 in the workload, from the handshake at the pins, and 1,294
cycles for the 256 updates of a partition's DMRS set.

10 Release
==========

Release 1.0 is the design at commit fa448e8, built from a clean checkout
with an empty build folder by one ``make signoff`` and one ``make handoff``
(release run 2, ``runs/closure_12.rst``). It predates the RTL of commit
8523efd, which sections 4.5 and 4.6 describe. Release run 6 (commit 9b10aa3,
``runs/closure_15.rst``) builds the present RTL but fails the four-state
runs, so no later release is declared. Release 1.0 consists of:

- the RTL of both levels, frozen at commit 154de91 with the style pass over
  ``rtl/part`` (a5294b1), and the bench, models and test cases;
- the flow in ``flow/`` that builds both levels to GDS, with its
  constraints of the modes func, trkoff and shift;
- the views of ``make handoff`` (ULC Integration Notes, section 2): GDS of
  the top with the partitions merged and of the partition, UPF, LEF and
  Liberty of both levels, netlists, SPEF, stand-alone SDC of every mode, pin
  order and bump map, each named with its commit and run;
- the sign-off records of both levels in ``runs/``.

Neither level is signed off in release 1.0. The partition is OPEN with only
its mutants check on the pending list. The top fails hold by 2.2 ps, the
clock-pin slew limit by 2.0 ps on one leaf and the port-buffer rule on the 16
partition scan outputs, and its levels check is open while the partition is
OPEN. The README lists each open item with its figure.
