==========================================================
ulc_top: Clock Tree and Global Route (runs top-4 to top-6)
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

4 Not Checked
=============

* No top run has finished detailed routing, so the top has no GDS and no
  sign-off run.
* The flow still times the test ports in functional mode. Their budget
  should be set for the flow alone, so that repair does not chase paths
  that sign-off holds by case analysis.
