==========================================================
Run top-9: Band Height and Register Trees in Step
==========================================================

Run top-9 builds the top from the clock-gated netlist of run top-8 on the
views of run part-8, at commit 47acbfd, with ``make top-gds top-views
NUM_CORES=10``. Three changes to the top's flow came with it.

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
Detailed route  n/a      n/a     0 violations, 53 minutes
==============  =======  ======  ===================================================

The hold figure of the global-route report with both corners loaded,
-123.4 ps, is the control clock taking FF latency at SS (section 3.1 of
``closure_8.rst``). The same database with SS alone gives +1.9 ps and with
FF alone +10.0 ps.
