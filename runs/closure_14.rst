==========================================================
Release Run 4: the ECO's Detailed Route
==========================================================

Run top-15 stopped in its first ECO pass with DRT-1231 (``closure_13.rst``
section 5). This record gives what was found on top-15's routed database,
the change to ``flow/common/eco_repair.tcl`` at commit c8aec60, and release
run 4, built from a clean clone of that commit.

1 What Stops the ECO's Route
============================

The ECO pass of top-15 (func at SS) was run again in development sessions
from top-15's routed database and parasitics, with the database saved just
before the detailed route, so that each trial of the route started from the
same state. Each figure below names its session.

Which nets the ECO removes
--------------------------

The pass resizes 41 cells and inserts 42 buffers (14 for slew, 28 for
hold). Its rip-up takes every net of those 83 cells and of every cell
within 2 um of them: 4,076 nets. A comparison of the nets with wires before
and after it showed 154 of the level's 417 clock nets among them, the root
``clknet_0_clk``, ``clk_regs`` and trunk nets with their non-default rule
among those. None of the 83 cells is on a clock net. The clock nets were
removed only because a register or clock buffer stood beside a new cell,
and rerouting them lays much of the tree's wiring again and moves its
latencies after the repair has been judged. The rip-up now keeps the clock
nets of the cells beside a change (a new or resized cell still loses all
of its nets). With that, the same pass removed 3,903 nets and no clock net.

Where the router stops
----------------------

The pin that the router names, ``u_sample_in.fill_bank[60]`` SE, is on
``scan_enable_0_150_net``, which the ECO kept in both forms of the rip-up:
its wires were the same before and after. No cell within 3 um of the flop
changed. The flop is an SDFHx1 whose SE pin has an M2 shape across the cell
as well as its M1 shapes, and the routed net reached the pin by two V2 vias
onto that M2 shape, at x = 206.505 and 207.477 um, not at the pin's
preferred access point on M1. In the router's first iteration the tiles
before this one held 2,603 violations (2,701 with the clock nets removed as
well), and the router stopped on that pin at 40% of the iteration. So the
router, fixing violations in the tile, took up a net that it had not been
given and then found no access point of the pin to join it again. Pin
access itself reported every pin with an access point (``#stdCellPinNoAp =
0``), and after a ``pin_access`` call every pin on a signal net had a
preferred access point, on the routed database and on the ECO's. Why the tile's violations
arise, 4 to 19 um from the nearest change, was not found.

================================================  ==============  ======================
Trial on the saved database                       Route time      Result
================================================  ==============  ======================
ECO rip-up as in top-15 (4,076 nets)              385 s           DRT-1231, fill_bank[60] SE
clock nets of neighbours kept (3,903 nets)        358 s           DRT-1231, fill_bank[60] SE
every wire removed (18,602 nets), guides kept     2,183 s         0 violations
================================================  ==============  ======================

The first two trials ran on 8 threads and the third on 6, beside other
sessions. The full route from the guides ended with 324,878 um of wire and
278,983 vias, against 325,318 um and 280,042 vias for top-15's own detailed
route. Release run 3 had already shown that removing the wires around the
named pin, three times over, only moved the error to other flop pins of the
same band (``closure_13.rst`` section 5).

The change
----------

On DRT-1231 the ECO now removes the wires of every net that is not special
and routes the level again from the global route's guides, once. A route
that ends with violations stops the stage (FLW-0155). This costs a full
detailed route (about 35 minutes at the top) in each pass that meets the
error, and it lays the clock nets again in such a pass. The passes that
follow read new parasitics and repair again; the last pass has none after
it but the final stage's timing.

The first form of this change (commit c8aec60) ran the second route in the
session that had met the error. On top-15 (dev ECO, first pass) it met
DRT-1231 on the same pin, removed the wires of 18,775 nets, and routed for
38 minutes, but every one of its 64 iterations reported the same 2,603
violations, the count at which the failed call had stopped, and the stage
stopped with FLW-0155. The same route in a new session on the same state
had ended at 0 (table above), so the router keeps state from a failed call.
The 3,552 violations of top-15's fourth route call in release run 3, which
did not fall after its first iterations, came from calls in one session in
the same way, as far as can be told from its log. Since commit 2fac0eb,
``eco.tcl`` writes the database and starts ``flow/common/eco_route.tcl`` in
a new session to route it.

2 Dev ECO on top-15
===================

The ECO passes were run with the committed scripts on top-15's routed
database and parasitics, by a shell loop that repeats the recipe of
``make top-eco`` (6 threads for the pass's session, 10 for the route that
``eco.tcl`` starts, since that takes the level's ``NUM_CORES``), beside the
release run.

- func at SS: worst setup +80.5 ps and hold -31.8 ps before repair, 12
  slew and capacitance misses; 83 cells changed and 3,903 nets lost their
  wires, none of them a clock net. The route stopped with DRT-1231 on
  ``fill_bank[60]`` SE, the wires of all 18,775 routed nets were removed,
  and the route in its own session ended at 0 violations, 50 minutes after
  the pass began (the route's session ran beside the release run's top).
- func at FF: setup +299.1 ps and hold -33.8 ps before repair on the new
  extraction. The pass changed 551 cells and removed the wires of 13,366
  nets. Its route passed its first iteration without DRT-1231 (8,481
  violations) and was at 617 violations in its second when the machine ran
  out of memory: the kernel stopped this session (18 GB), beside the
  release run's ECO pass (13.9 GB, kept while its route ran) and that
  route's session (17.4 GB). The dev loop was not started again, so that
  the release run keeps the memory.

The hold of -33.8 ps at FF after the first pass compares with -2.0 ps in
release run 2 at the same point. Top-15's own global-route repair had left
FF hold at +7.9 ps, and its detailed route read -31.8 ps at SS, so the
miss arises between the global and the detailed route. Its paths were not
traced further in this run; the ECO's passes repair it.

3 Release Run 4
===============

How the run was made
--------------------

Commit c8aec60 was cloned into an empty folder with an empty build folder,
and ``make -k -j4 signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was started
at 20:52:51 UTC. While the partition was being built, the dev ECO of
section 1 showed that the route after DRT-1231 had to run in a session of
its own. Commit 2fac0eb, which changes only ``flow/common/eco.tcl``,
``flow/common/eco_repair.tcl``, the new ``flow/common/eco_route.tcl`` and
the ECO's stamp in the ``Makefile``, was pulled into the clone at 21:34,
while the running ``make`` went on. By then the partition's ECO had run
(without DRT-1231, so the change would have left it as it was), and the
top had not reached its ECO, so the top's ECO ran the scripts of 2fac0eb.
The running ``make`` kept the stamps it had computed at c8aec60, so the
hand-off was made from the build folder as it stood (``make handoff
HANDOFF_DEPS=``, which starts no stage), and the pictures by the commands
of ``make top-route-image part-route-image`` without their stage
prerequisites. The shell that had started ``make`` was stopped at 21:34, so
that its own ``make handoff`` would not start the stages again under the
new hashes; ``make`` itself ran on to its end.

Partition (part-13)
-------------------

The partition's figures equal those of part-12 and part-11 in every one of
the figures that sign-off printed: OPEN, 28 passed, mutants open (25 of 30).

Top (top-16)
------------

The top's placement, tree and detailed route gave the figures of top-15
(setup +80.5 ps, hold -31.8 ps at SS before the ECO; 12 slew and
capacitance misses). Its ECO passes:

==============  =====================  =============  ============  =============================
Pass            Before repair          Cells changed  Nets routed   Route
==============  =====================  =============  ============  =============================
func, SS        +80.5 / -31.8 ps       83             3,903         DRT-1231, full route, 0
func, FF        +299.1 / -33.8 ps      551            13,366        incremental, 0, 36 min
shift, FF       +952.0 / -16.2 ps      95             3,007         DRT-1231, full route, 0
trkoff, FF      -188.0 / +7.8 ps       0              0             none (no repair)
==============  =====================  =============  ============  =============================

The trkoff pass's setup figure is that of the ``scan_out`` paths, which the
flow times only because it leaves ``scan_en`` free; sign-off does not time
them. Each full route after DRT-1231 took 33 to 35 minutes on 10 threads,
and DRT-1231 named ``u_sample_in.fill_bank[60]`` SE in both passes that met
it, the second time after the full route of the first pass had laid that
net again. The ECO took about two hours of the run (22:38 to 00:42 UTC).

``make signoff`` ended after 15,316 s. Its figures, from sign-off's reports
of both levels:

=======================  ==================================  ==================================
Figure                   ulc_part (part-13)                  ulc_top (top-16)
=======================  ==================================  ==================================
Verdict                  OPEN, 28 passed: mutants open       FAIL, 26 passed: slack, clocks and
                                                             electrical failed on their pending
                                                             rows alone, levels open
Setup (SS)               +45.9 ps                            +79.2 ps (func), +112.8 ps
                                                             (trkoff), +773.0 ps (shift)
Hold                     +8.9 ps (FF)                        +6.9 ps (shift, FF), +7.8 ps (func
                                                             and trkoff, FF), +9.1 ps (SS)
Clock-pin slew (TT)      32.8 ps                             40.4 ps (``fill_bank[42]``)
Port skew                11.5 ps (FF)                        41.1 ps (FF, ``clk``), 12.2 ps
                                                             (``clk_ctrl``)
Slew                     0.317 ns (FF)                       0.311 ns (SS), every port buffered
Drop                     0.466% VDD_TRK, 0.466% VSS          1.669% VDD, 1.223% VSS,
                                                             1.115% VDD_TRK
Die, utilization         12,678 um2, 53.97%                  76,449 um2, 73.9%
Power                    27.14 mW                            133.7 mW
Mutants                  25 of 30, 19 of 20                  29 of 30, 14 of 20
=======================  ==================================  ==================================

The three checks of the top that failed did so with one item each: "nothing
fails under the pending row ulc_top:slack: remove the row", and the same
for clocks and electrical. Every other item under them passed. The three
rows were taken out of ``signoff/pending``, and ``signoff run
signoff/ulc_top.toml --only slack,clocks,electrical`` on the same build
folder, with its own output folder, then gave: PASS for slack (54 of 54 items), clocks (21 of 21) and electrical (19 of 19), verdict PARTIAL since the other checks were not run. With the
rows out, the top's verdict on this build is OPEN, with levels as its only
open item, since the partition is OPEN.

So the three top misses of release run 2 are closed at their causes:
clock-pin slew at TT fell from 62.0 ps to 40.4 ps with the leaf buffers
centred, hold went from -2.2 ps to +6.9 ps with the ECO's 10 ps margin,
and the 16 ``scan_out`` ports now have port buffers.

The own checks of the run on the final netlists:

======================  ==================================================
Check                   Result
======================  ==================================================
Flat timing             FAIL: setup +45.9 ps (SS); hold +4.7 ps (FF) in
                        func, +7.8 ps in trkoff, -2.5 ps in shift
                        (``s_axi_araddr[7]``)
Scan shift              PASS: partition 4 chains (2,050 bits), top 20
                        chains (14,457 bits)
Four-state simulations  PASS: power_cycle 4,684 cycles, reset_x 6,325,
                        netlist BIST 3,259; each faulty copy fails
Latencies               PASS: weight latency 16 to 21 cycles, DMRS update
                        1,294 (workload) and 1,446 (burst)
Layout measures         PASS: utilization 53.97%, SLVT 19.31% partition,
                        9.61% top, 17.94% block
======================  ==================================================

Flat timing's one miss is on a control-port input in shift at FF, where
sign-off reads +6.9 ps on the same path. The two differ in the reference of
the port's input delay: the shift SDC counts it from the mean clock
arrival at the registers (``at_mean_arrival``), which in the top alone is
237.2 ps and in the flat netlist, with the partitions' registers counted,
227.7 ps. The 9.5 ps moves the path from +6.9 to -2.5 ps. The ECO had
repaired it to 10 ps on the top's own timing before the shift pass's full
route moved it to +6.9 ps. Nothing was changed for it in this run.

4 Hand-Off
==========

``make handoff HANDOFF_DEPS= HANDOFF_RUN=release`` in the clone, on the
clean tree at 2fac0eb, first stopped because the top's LEF and Liberty are
not made by ``make signoff`` (``top-views`` is a prerequisite of the
hand-off only). They were written by the recipe's three view sessions
(``view_session`` of the ``Makefile``, 61 s), and the hand-off then passed
all 10 checks (187 s). Its stand-alone SDC of every mode gave the same
worst slacks as the original, in ps at SS:

===============  =======  ==========  =========
Level            Mode     Setup       Hold
===============  =======  ==========  =========
``ulc_part``     func     45.87       25.90
``ulc_part``     shift    3,633.99    25.90
``ulc_top``      func     79.21       9.12
``ulc_top``      shift    772.96      9.12
``ulc_top``      trkoff   112.78      9.12
===============  =======  ==========  =========

5 Open
======

- The partition's mutants stay at 25 of 30 against 26 (``doc/verification.rst``
  section 6), so the partition is OPEN and the top's levels check open.
- Flat timing misses hold by 2.5 ps in shift at FF (section 3).
- DRT-1231 is worked around, not understood: the router's first iteration
  meets thousands of violations 4 to 19 um from the nearest change, and
  each pass that meets the error costs a full detailed route.
- The run was not one clean checkout: the top's ECO ran scripts pulled in
  while the run went on (section 3).
