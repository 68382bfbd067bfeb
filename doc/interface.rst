==========================================================
ULC Interface Specification
==========================================================

1 Ports
=======

The ports of ``ulc_top`` are listed below. All ports but the resets,
``pwr_good`` and the scan ports are synchronous to ``clk``, and the ``s_axi_``
ports and ``pwr_req`` are also synchronous to ``clk_ctrl``.

==================  ===  =====  ====================================================
Port                Dir  Width  Description
==================  ===  =====  ====================================================
clk                 in   1      core clock, 800 MHz
rst_n               in   1      core reset, asynchronous, active low
ctrl_rst_n          in   1      control reset, asynchronous, active low
smp_valid           in   1      sample beat valid
smp_sos             in   1      first beat of the first subcarrier of a symbol
smp_dmrs            in   1      the symbol is a DMRS symbol, valid with smp_sos
smp_data            in   96     four beams of {I[11:0], Q[11:0]}
snp_valid           in   1      snapshot valid
snp_ready           out  1      snapshot ready
snp_data            in   42     {track[9:0], I[15:0], Q[15:0]}
cmb_valid           out  1      combined beat valid
cmb_sos             out  1      first beat of the first subcarrier of a symbol
cmb_data            out  64     two users of {I[15:0], Q[15:0]}
s_axi_awaddr        in   13     write address
s_axi_awvalid       in   1
s_axi_awready       out  1
s_axi_wdata         in   32
s_axi_wstrb         in   4
s_axi_wvalid        in   1
s_axi_wready        out  1
s_axi_bresp         out  2      OKAY (0) or SLVERR (2)
s_axi_bvalid        out  1
s_axi_bready        in   1
s_axi_araddr        in   13     read address
s_axi_arvalid       in   1
s_axi_arready       out  1
s_axi_rdata         out  32
s_axi_rresp         out  2      OKAY (0) or SLVERR (2)
s_axi_rvalid        out  1
s_axi_rready        in   1
ctrl_phase          out  1      high in the core cycle that ends on a clk_ctrl edge
pwr_req             out  1      request for VDD_TRK, on clk_ctrl
pwr_good            in   1      VDD_TRK in range, asynchronous
scan_en             in   1      scan shift enable
test_mode           in   1      scan test mode
scan_in             in   20     chain inputs, 4p to 4p+3 for partition p, 16 to 19 top
scan_out            out  20     chain outputs
==================  ===  =====  ====================================================

In functional operation ``test_mode`` and ``scan_en`` are low.

The external delays are 500 ps on the ``smp_`` inputs and 625 ps on the
``snp_`` inputs, and 560 ps on ``snp_ready``, the ``cmb_`` outputs and
``ctrl_phase``, all against ``clk``. The ``s_axi_`` inputs and outputs and
``pwr_req`` have 1,250 ps against ``clk_ctrl``. A BUFx2_ASAP7_75t_R drives
every input and every output carries 4 fF.

2 Sample Port
=============

A beat is transferred in every cycle with ``smp_valid`` high. There is no
back-pressure. A subcarrier is eight beats. Beat ``b`` carries beams 4b to
4b+3, with beam ``4b + k`` in bits ``24k+23:24k`` as ``{I, Q}``. Beats of one
subcarrier may have gaps between them.

``smp_sos`` is high with the first beat of the first subcarrier of a symbol,
and ``smp_dmrs`` with it marks a DMRS symbol. Beats that arrive after reset
before the first ``smp_sos`` beat are discarded. A ``smp_sos`` beat restarts the
beat count, and a subcarrier left incomplete by it is discarded. Subcarrier
``k`` of a symbol belongs to subband ``min(k / 205, 15)``. A symbol normally
has 3,276 subcarriers. A shorter symbol is allowed if it has at least 160
subcarriers, so that the weights of the next symbol are complete. A
``smp_sos`` beat that arrives 4 or more ``clk`` cycles after ``rst_n`` rises
is accepted, and one within 2 cycles is discarded.

3 Snapshot Port
===============

A snapshot is transferred in a cycle with ``snp_valid`` and ``snp_ready``
high. ``snp_data[41:32]`` is the track ``{user[3:0], slot[1:0], subband[3:0]}``
and ``snp_data[31:0]`` the measurement ``{I[15:0], Q[15:0]}`` at a scale of
2^-15. ``snp_valid`` may not depend on ``snp_ready``, and it may fall without
a transfer. The estimator rotates the partition ``user[3:2]`` from one snapshot
to the next to reach the full rate.

``snp_ready`` is a register output. It is low while the core domain is in
reset, while the trackers are not in power state ON, and while some partition
has no credit (section 4.8 of the specification). A snapshot of DMRS symbol
``D`` must be sent from 32 cycles after the first beat of symbol ``D`` until 32
cycles before the first beat of the next DMRS symbol, one per track. A snapshot
of a (user, slot) whose beam changes must not be sent from 32 cycles before to
32 cycles after the first beat of the symbol that takes the change. Both
windows count from the ``smp_sos`` beat, whatever gaps the first subcarrier
has. The rule for which symbol first uses the new weight is in section 4.5 of
the specification.

4 Combined Output Port
======================

For each subcarrier the block drives eight beats with ``cmb_valid`` high, on
consecutive cycles. Beat ``i`` carries the user pair of row ``i`` below, with
the first user in ``cmb_data[63:32]`` and the second in ``cmb_data[31:0]``,
each as ``{I[15:0], Q[15:0]}``.

=====  ==========  =====  ==========
Beat   Users       Beat   Users
=====  ==========  =====  ==========
0      0, 1        4      2, 3
1      4, 5        5      6, 7
2      8, 9        6      10, 11
3      12, 13      7      14, 15
=====  ==========  =====  ==========

``cmb_sos`` is high with beat 0 of the first subcarrier of a symbol. Users of a
partition that is not ON or DRAIN read as zero. A result in the lanes while
``TRK_CFG.SHIFT`` changes may take its rounding and its shift from either
value. The latency from the last beat of a subcarrier at ``smp_data`` to its
beat 7 at ``cmb_data`` is fixed, and at most 30 cycles.

5 Control Port
==============

5.1 Protocol
------------

The control port is an AXI4-Lite slave on ``clk_ctrl``. It handles one
transaction at a time. A write is accepted when both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, and ``s_axi_awready`` and ``s_axi_wready`` rise
together for one cycle. A read is accepted with ``s_axi_arready``. If a write
and a read can both be accepted in the same cycle, the write is taken first.
Bytes whose ``s_axi_wstrb`` bit is low are left unchanged. A write to an
address that holds no writable register has no effect and returns SLVERR. A read
of an address that holds no register returns zero and SLVERR. A read of
``BIST_CTRL`` returns zero and OKAY. Address bits 1:0 are ignored.
``s_axi_awready`` and ``s_axi_wready`` are high only while both valids are
high, and no read is accepted between a write's address handshake and its
response, nor a write during a read.

No ready or valid output of the port is high while the control domain is in
reset, or from the assertion of ``rst_n`` until the control-domain reset ends.

5.2 Registers
-------------

The registers are listed below. Addresses are byte addresses. Fields not
listed read as zero and ignore writes.

=========  ===========  ====  ==========  ==========================================
Address    Name         Type  Reset       Fields
=========  ===========  ====  ==========  ==========================================
0x000      ID           RO    0x554C4301  block identifier
0x004      PWR_CTRL     RW    0           [0] ON, request the trackers on
0x008      PWR_STATUS   RO/   0           [3:0] STATE, [8] FAIL (write 1 to clear),
                        W1C               [9] GOOD, ``pwr_good`` as synchronized
0x00C      TRK_CFG      RW    0x204       [3:0] SPACING (0 is taken as 1),
                                          [9:8] SHIFT
0x010      NOISE        RW    0x0100      [15:0] R, scale 2^-16
0x014      PROC_NOISE   RW    0x00100010  [15:0] Q_H, scale 2^-16,
                                          [31:16] Q_DH, scale 2^-24
0x018      INIT_COV     RW    0x1000      [15:0] P_DH, scale 2^-24
0x020      BIST_CTRL    WO    0           [0] START, write 1 to start
0x024      BIST_STATUS  RO    0           [0] BUSY, [1] DONE, [2] REFUSED,
                                          [31:16] FAIL, one bit per macro
0x028      SYMBOLS      RO    0           ``smp_sos`` beats accepted, wraps
0x100      BEAM_TABLE   RW    see text    64 entries, [4:0] beam
to 0x1FC
0x1000     SNAPSHOT     RO    undefined   1,024 entries, the last measurement of
to 0x1FFC                                 each track
=========  ===========  ====  ==========  ==========================================

``PWR_STATUS.STATE`` encodes the power states as OFF 0, REQ 1, RESET 2,
CLEAR 3, ON 4, DRAIN 5, DOWN 6, BIST 7 and FAIL 8.

The power controller reads ``PWR_CTRL.ON`` only in states OFF and ON, so a
write during a transition takes effect when the transition ends. From OFF it
starts only when ``PWR_STATUS.FAIL`` is clear and ``pwr_good`` has been seen
low.

``BEAM_TABLE`` entry ``4u + s`` (address ``0x100 + 16u + 4s``) holds the beam of
user ``u``, slot ``s``. Its reset value is ``(2u + s) mod 32``. A write changes
the pending table, which a read returns. Each write takes effect at the first
symbol whose ``smp_sos`` beat arrives at least 16 core cycles after its own
response, whatever writes follow it. The tracks of every entry whose beam
differs from the one in use are invalidated then, and a write of the beam in
use changes nothing (section 4.6 of the specification). ``ctrl_rst_n`` returns
the pending table to its reset values, and the crossbar takes it as a write
answered at the end of the control reset.

``SNAPSHOT`` entry ``256p + t`` (address ``0x1000 + 1024p + 4t``) is the last
measurement accepted for track ``t`` of partition ``p`` as ``{I, Q}``. A read
waits for a cycle in which no snapshot is written into that buffer, and returns
the measurement of the last snapshot accepted before its address handshake, or
of a later one. An entry never written since the last ``rst_n`` or BIST is
undefined. A ``SNAPSHOT`` read while ``BIST_STATUS.BUSY`` is set returns zero
and SLVERR.

``BIST_STATUS.FAIL`` bit 16 + k is set when macro ``k`` fails. Macros 0 to 3 are
the snapshot buffers of partitions 0 to 3. Macros 4 + 3p, 5 + 3p and 6 + 3p are
the state SRAM and weight banks 0 and 1 of partition ``p``. A start while the
trackers are not ON sets REFUSED and does nothing else. A start clears DONE,
REFUSED and FAIL and sets BUSY. DONE is set when the partitions are ON again
after the test. A power failure during the test clears BUSY without setting
DONE, and FAIL is then undefined.

5.3 Requests That Meet
----------------------

The outcome where requests meet on one resource is given below.

==========================================  ==========================================
Case                                        Outcome
==========================================  ==========================================
Snapshot write and read-back of one buffer  The write goes first, the read waits
Sweep and update on one track               The sweep waits for the state write-back
Sweep and update on one weight word         One write at a time, update first
Update whose write comes after a start      Its weight write is dropped, the sweep
                                            of the new symbol writes the weight
BIST start while snapshots are in flight    DRAIN first, then BIST
Snapshot read-back during BIST              Zero and SLVERR
``PWR_CTRL`` write during a transition      Held until the state is OFF or ON
``pwr_good`` falls in RESET to BIST         Power failure, state FAIL
Beam-table writes close together            Each taken by its own response, tracks
                                            of a changed entry invalidated
Write and read accepted in one cycle        The write first
==========================================  ==========================================

6 Partition Ports
=================

The ports of ``ulc_part`` are listed below. They are all synchronous to the
partition clock, which is ``clk`` behind the partition's clock gate in the top.
Every input and output is registered at the partition edge.

==================  ===  =====  ====================================================
Port                Dir  Width  Description
==================  ===  =====  ====================================================
clk                 in   1      partition clock
rst_n               in   1      partition reset, synchronous, active low
feed_valid          in   1      lane beat valid
feed_sos            in   1      symbol start
feed_dmrs           in   1      the symbol is a DMRS symbol, valid with feed_sos
feed_beat           in   3      lane beat j
feed_subband        in   4      subband of the subcarrier
feed_sample0        in   24     lane 0 beam sample {I, Q}
feed_sample1        in   24     lane 1 beam sample {I, Q}
inv_mask            in   16     slots {user[1:0], slot[1:0]} to invalidate,
                                valid with feed_sos
snp_valid           in   1      snapshot valid
snp_track           in   8      {user[1:0], slot[1:0], subband[3:0]}
snp_meas            in   32     {I[15:0], Q[15:0]}
snp_issue           out  1      an update issued (credit return), one cycle
cfg_spacing         in   4      TRK_CFG.SPACING
cfg_shift           in   2      TRK_CFG.SHIFT
cfg_noise           in   16     NOISE.R
cfg_q_h             in   16     PROC_NOISE.Q_H
cfg_q_dh            in   16     PROC_NOISE.Q_DH
cfg_p_dh            in   16     INIT_COV.P_DH
res_data0           out  32     lane 0 result {I[15:0], Q[15:0]}
res_data1           out  32     lane 1 result
part_ready          out  1      both weight banks cleared after reset
bist_start          in   1      start memory BIST, one cycle
bist_done           out  1      BIST finished, held until reset
bist_fail           out  3      state SRAM, weight bank 0, weight bank 1
scan_en             in   1      scan shift enable
scan_in             in   4      chain inputs
scan_out            out  4      chain outputs
==================  ===  =====  ====================================================

The 8 beats of a subcarrier are presented on 8 consecutive cycles, beat 0 first.
``feed_sos`` marks the start of a symbol, 11 cycles after its ``smp_sos`` beat
at the pins, with ``feed_dmrs`` and ``inv_mask``. It comes with the symbol's
first lane beat when the first subcarrier has no gaps, and without a lane beat
otherwise. The partition swaps its weight banks, counts the symbol and starts
the sweep of the next symbol's weights at ``feed_sos``, and the lane beats of
the symbol before always come ahead of it.
The results of a user pair appear on ``res_data0`` and ``res_data1`` in exactly
one cycle, 6 cycles after the cycle in which the pair's last lane beat (3 or 7)
is on the ``feed_`` ports. At other times ``res_data0`` and ``res_data1`` are
undefined. The top takes them at the cycle that it knows from its own feed, so
a partition that is not ON or DRAIN reads as zero through its clamps.

The settings ``cfg_`` are changed only while the trackers are off or between
DMRS update bursts. An update in flight while a setting changes may use either
value in each step.
