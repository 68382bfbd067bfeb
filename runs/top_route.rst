==========================================================
ulc_top: Clock Tree, Routing and Sign-off (runs top-4 to top-7)
==========================================================

1 Runs
======

Runs top-4 to top-6 take the top level from synthesis towards routing with
``make top-final`` on the routed views of run part-6. None of them has
reached detailed routing yet. Slacks are in ps, from the flow's own reports
at SS (setup) and FF (hold) on placement estimates.

=======  ============================================  =======  ======  ==============
Run      Change                                        Setup    Hold    Global route
=======  ============================================  =======  ======  ==============
top-4    clock gates fed ahead of the register tree    -187.4   -12.2   1,973 overflows
top-5    8 um keep-out west of every snapshot buffer   -156.1   -98.0   4,546 overflows
top-6    buffers 2 and 3 at their partitions' east     -152.9   -107.0  0 overflows,
         ends                                                           GRT-0229 after
                                                                        repair
=======  ============================================  =======  ======  ==============

The setup figures are those of the ``scan_en`` and ``test_mode`` ports,
which the flow times without case analysis and with the scan ports' 625 ps
budget. Their paths through the clamps to the outputs cannot meet 1.25 ns and
exist only in the flow's timing. The worst functional setup path at the clock
tree met timing in both runs.

2 Clock Tree
============

On the stock tree (trial on the placed partition views) the partitions'
clock pins arrived 200 to 640 ps after the top's registers. The tree builder
put the five clock gates on a macro tree with up to 15 delay buffers, and the
partition gates sat in the west beside ``u_clocking``, up to 300 um from
their partitions. ``flow/ulc_top/clock.tcl`` now holds the gates off the
tree, moves each partition gate under its partition's clock pin and joins the
partition gates to the input of the root buffer and the control gate to its
output. The partition registers, about 190 ps (SS) behind their clock pin,
then land near the top's registers, whose tree is about 350 ps deep.

Run top-4 needed 4,501 hold buffers at the tree, mostly on the shift paths
of the top's chains. In runs top-5 and top-6 hold repair at the tree stopped
after a few buffers and one resized cell with hold at -98 and -107 ps
(RSZ-0064), and the repair at global route of run top-6 started again from
-112 ps on 632 endpoints. The worst endpoints were scan inputs of control
registers (``beam_pending``) fed by a chain neighbour on ``clk``, and control
outputs captured by ``clk``. The cause was not found in this pass.

3 Global Route
==============

Run top-4 overflowed in one column only, x = 240 to 250 um and y = 0 to
50 um, over the third snapshot buffer. The buffers stand 42 um tall in the
48.6 um band and block M1 to M4, so east-west traffic crosses them on M6
alone or in the few rows above them. The congestion report gives a demand of
about eight nets a gcell against a capacity of six over the whole height of
that buffer, some 600 nets from the crossbar to the lanes of partitions 2
and 3 and to the collection unit in the east. The other buffers carry less
of that traffic and did not overflow.

Run top-5 kept cells 8 um away from each buffer's west face. The overflow
grew to 4,546 in the same column, which showed that the cause is the wall
and not the cells beside it. Run top-6 moves buffers 2 and 3 to the east
ends of their partitions, out of the crossbar's path to the collection unit.
Its global route ends with no overflow after 14 extra iterations, with 17.2%
of the resources used (M2 27%, M4 22%, M6 30%). The repair that follows
inserted 1,385 hold buffers and brought hold from -112 to -3.5 ps, and then
the incremental global route that closes the repair stopped with GRT-0229
(vertical edge usage 65,535 against 3,400 at gcell 113, 70, about x = 64 um
and y = 40 um, in the control region). The counter value points to an
overflow inside the incremental router rather than to real demand. The next
pass is to route the repaired netlist globally from scratch.

4 Run top-7
===========

Run top-7 builds the top from synthesis to GDS and views with ``make
top-gds top-views NUM_CORES=10`` on the views of run part-7, whose wider
partitions give a die of 430.704 x 176.850 um. Three changes came with it.
The layout stages read ``flow/ulc_top/flow.sdc``, which takes the setup
checks from ``scan_en`` and ``test_mode`` out, since no sign-off mode times
a path from them. The repair at global route is followed by a global route
from the start in a session of its own, in place of the incremental route
that stopped with GRT-0229. The ECO reroutes the nets of the cells beside
every changed cell. The floorplan also removes 79 taps that fell in the
keep-outs west of the snapshot buffers, where detailed placement counted them
out of row (DPL-0033).

The stages gave the figures below. Slacks are in ps, from the flow's reports
at SS and FF.

==============  =======  ======  ===================================================
Stage           Setup    Hold    Notes
==============  =======  ======  ===================================================
Placement       +100.0   -0.2    ideal clocks, 76% utilization with the partitions
Clock tree      +7.5     +4.8    4,525 hold buffers, from -141.8 ps
Global route    +16.3    -7.8    373 hold buffers before the route, no overflow,
                                 17.1% used
Detailed route  n/a      n/a     8,843 violations after the first pass, 0 after
                                 the seventh, 46 minutes
Extracted       +34.9    -0.6    26 hold misses
ECO             n/a      n/a     13 hold buffers, 1,745 nets routed again, 0
                                 violations, 28 minutes
Final           +21.0    -1.1    ``snp_data[41]`` to ``u_snapshot_path.port_data``
==============  =======  ======  ===================================================

Hold repair at the tree no longer stopped early. In runs top-5 and top-6 it
had stopped after a few buffers (RSZ-0064) with the test ports missing setup
by 150 ps, and with their setup checks taken out it ran to +10 ps on 1,379
endpoints. Most of these are shift paths between the ``clk`` and
``clk_ctrl`` registers, whose tree ends about 100 ps later. A trial of the
later stages on the views of run part-6 had shown the same ECO routing
cleanly in 37 minutes on 6 threads.

5 Sign-off of Run top-7
=======================

The whole run ``signoff run signoff/ulc_top.toml -j 8 --record`` ends FAIL
with 25 checks passed, among them drc, lvs, ir, power, gatesim, equiv, rtl
and mutants. The misses are listed below and in ``signoff/pending``.

===========  ============================================================
Check        Miss
===========  ============================================================
structure    ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` constant and
             ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` unread, with no
             ``[[allow]]`` entry
slack        hold in shift mode -29.6 ps at FF on 65 endpoints, from
             ``s_axi_awaddr[2]`` to ``u_axi_regs.awaddr_q[2]``
clocks       clock-pin slew 66.4 ps at TT on 2 of 3,935 registers
electrical   slew 0.4311 ns at SS on 83 pins (limit 0.32 ns)
levels       the partition's run is OPEN
===========  ============================================================

Setup met in every mode (+18.8 ps). The flow repairs hold in the functional
SDC only, so the shift mode's port paths were never repaired.

6 Not Checked
=============

* The four-state simulations on the final netlists stopped at their first
  check with ``scan_out[19:16]`` unknown. The cause was not found.
* Flat timing (``scripts/flat_sta.sh``) misses hold at FF by 15.2 ps in
  func and 30.8 ps in shift.
