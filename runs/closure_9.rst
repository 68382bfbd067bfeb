==========================================================
Run top-9: Band Height and Register Trees in Step
==========================================================

Run top-9 builds the top from the clock-gated netlist of run top-8 on the
views of run part-8, with the flow of commit 47acbfd at 10 threads. It was
built twice, the second time with part-8 from an empty build folder at commit
610f6a8 (``make part-gds part-views top-synth``, then ``make top-gds
top-views``). Both builds gave the same figures at every stage and the same
routed picture. Three changes to the top's flow came with it.

1 Global Route
==============

The global route of run top-8 ended without overflow, but only after 55
extra iterations and 35 minutes, and setup on its estimates fell from
+32.3 ps (placement estimate of the same database) to -386.7 ps. The worst
path passed a NAND2x2 whose 4-pin net spans 49 um but carried 81 fF, and its
route guides ran a staircase of M2 and M3 over nine times that extent. A
route of the repaired database with no extra iterations showed the cause::

    M2    641519   148710   23.18%   10 / 1 / 3074
    M4    616618   168628   27.35%   21 / 1 / 29056
    M6    408072   111526   27.33%    8 / 0 / 1103
    Total                             41 / 8 / 35011

Of the 11,273 overflowed gcells, 9,496 lie in the first 10 um inside the
partitions' south edge, where the partitions leave no horizontal track, 735
in the band's top 10 um and 455 beside the second snapshot buffer
(x = 100 to 150 um, y under 40 um). The partitions block M1 to M6, so every
horizontal top wire runs in the band, and the nets to the partitions' south
pins (the broadcast settings among them, 5 pins over 316 um) all want the
rows under those pins. The earlier record (``closure_8.rst`` section 3.3) put the setup loss
down to the hold passes. That was wrong: the same database had +32 ps on
placement estimates.

The band now has 200 rows in place of 180 (54.0 um), and the die is
417.096 x 182.250 um (76,016 um2, goal 76,500). The global route of run
top-9 took 21 s with 3 extra iterations and no overflow, and the repair
session found no setup miss.

2 Register Trees in Step
========================

With inferred clock gates the tree builder makes two trees from the root
net, one for the gates (root ``clkbuf_0_clk``) and one for the ungated
registers (``clkbuf_regs_0_clk`` behind a delay buffer of its own), and
balances them against each other. The buffers that bring the top's registers
in step with the partitions' went ahead of ``clkbuf_0_clk`` only, so in run
top-8 they delayed the gated registers alone. ``flow/ulc_top/clock.tcl`` now
puts them ahead of both roots. Mean clock arrivals at FF (placement
estimates after the tree and its hold passes) were as follows.

=========================  ==========  ===========  ===========
Registers                  Count       top-8 (ps)   top-9 (ps)
=========================  ==========  ===========  ===========
core, ungated              1,043       225.4        270.0
core, gated                2,344       264.4        251.5
control, ungated           426         252.9        255.2
control, gated             122         241.2        243.2
=========================  ==========  ===========  ===========

Three root buffers now meet the partitions' mean at FF (-0.9 ps). The func
hold pass at the tree took 3,312 buffers against 3,796. Most of them
(1,224 directly, more through inverters) still sit between one scan flop's
QN and the next one's SI, because the chains are stitched by location before
the tree exists and the registers' arrivals spread over 60 ps at FF.

3 Partition Outputs
===================

The 296 partition output nets are marked do-not-touch at placement, so no
repair puts a buffer on VDD between a partition output and its clamp (93 such
buffers in run top-7).

4 Stages
========

The stages gave the figures below, in ps, from the flow's own reports.

==============  =======  ======  ===================================================
Stage           Setup    Hold    Notes
==============  =======  ======  ===================================================
Placement       +55.2    -0.4    ideal clocks
Clock tree      +47.3    +9.2    3,312 func and 163 shift hold buffers (FF alone)
Global route    +73.3    +10.0   21 s, 3 extra iterations, 0 overflow, 42 hold
                                 buffers (FF alone)
Detailed route  n/a      n/a     0 violations, 27 minutes
ECO func SS     +111.7   -9.2    33 hold buffers, 2,139 nets routed again, 0 violations
ECO func FF     n/a      -22.8   141 endpoints, 81 hold buffers, 5,952 nets routed
                                 again, 0 violations
ECO shift FF    n/a      -4.8    40 endpoints, 23 hold buffers, 2,480 nets routed
                                 again, 0 violations
ECO trkoff FF   n/a      +0.1    no repair
Final           +107.7   +0.1    hold passes func, shift and trkoff at FF, no repair;
                                 4 chains of 984, 984, 984 and 983 flops
==============  =======  ======  ===================================================

The detailed route took 53 minutes in the first build and 27 in the second,
on a faster machine. No ECO pass met DRT-1231.

The hold figure of the global-route report with both corners loaded,
-123.4 ps, is the control clock taking FF latency at SS (section 3.1 of
``closure_8.rst``). The same database with SS alone gives +1.9 ps and with
FF alone +10.0 ps.

5 Sign-off
==========

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on the second build at
commit 3fba6d8 and took 1,928 s with every layout stage up to date. The
partition ended OPEN with 28 checks passed (mutants open, 25 of 30). The top
ended FAIL with 26 checks passed::

    SIGNOFF FAIL ulc_top (not signed off): 26 passed; failed: slack;
      open: clocks, electrical, levels
    fail pending/*: nothing fails under the pending row ulc_top:slack: remove the row
    fail slew/func/SS: 72 pins over; worst u_result_clamp0.gen_bit[62].u_and/A 0.6338 ns (at most 0.32)
    fail slew/func/TT: 62.066 ps (at most 60), fwd_track[26]$_DFF_P_/CLK; 1 of 3935 pins over
    fail port_skew/func/FF/clk: 0.063618 ns (at most 0.0625), ctrl_phase$_DFF_P_/CLK at 0.3207, mean 0.2571

Slack passed in every mode and corner. The check failed only because the
pending list still held its row from run top-7. The top's figures are listed
below beside those of run top-7.

=========================  ==============  ==============
Figure                     top-7           top-9
=========================  ==============  ==============
Setup, SS                  +18.8 ps        +107.0 ps
Hold, FF                   -29.6 ps        +0.06 ps
Signal slew, SS            0.4311 ns       0.6338 ns
Clock-pin slew, TT         66.4 ps         62.1 ps
Static IR drop             1.89%           1.64%
Die                        76,170 um2      76,016 um2
Utilization                77%             73.8%
=========================  ==============  ==============

The slew misses all lie on partition outputs, which the flow now keeps from
repair, at clamps that the placer had put far from their pins (those of
``u_part3`` from 73.7 to 328.6 um while the partition spans 315.0 to
414.9 um). Run top-10 moves the clamps under their pins. The clock-pin slew
and the port skew are each one register (of 3,935 and of 212), and the leaf
that clocks ``ctrl_phase`` spans 57 um.

The project's own checks ran in the same ``make signoff``. Flat timing, the
scan shift through the partition's 4 chains and the top's 20, the three
four-state simulations and the faulty netlist copies passed, and the hand-off
built and passed its 10 checks (``upf`` included, with no buffer between a
partition output and its clamp). Only ``measure-layout`` failed: the
partition's routed utilization is 54.25% (6,574 of 12,120 um2) against 54%.
Its core was sized for 7% growth of the cell area from the floorplan, and the
cells and taps grew by about 8%. The recipe then stopped before it measured
the top, so the top's SLVT share was not measured in this run.

=====================  ==========================================  ========
Check                  Figure                                      Result
=====================  ==========================================  ========
Flat timing            setup +41.0 ps (SS), hold +0.1 ps (FF)      PASS
Scan shift             4 and 20 chains, 2,050 and 14,457 bits      PASS
power_cycle            4,684 cycles                                PASS
reset_x                6,325 cycles, 46 resets                     PASS
bist                   BIST_STATUS 0x00000002, 3,259 cycles        PASS
Faulty copies          each of the three fails                     PASS
Weight latency         21 cycles (burst), DMRS update 1,446        PASS
Partition utilization  54.25%                                      FAIL
Hand-off               10 checks                                   PASS
=====================  ==========================================  ========

