===========================================================
Release Run 7: Four-State Mends, Partition Width, Port Hold
===========================================================

Release run 6 (``closure_15.rst``) left three own checks failing: the
four-state runs, partition utilization and flat shift hold. This record gives
the cause of each, the mends of commits d0d7d74 (RTL) and 76cb525 (flow), and
release run 7, built from a clean clone of commit 76cb525.

1 Four-State Runs
=================

Each failure was followed in the netlist with a probe module compiled beside
the gate-level bench, which printed the named registers' outputs at every
falling edge. The probe is not part of the tree.

1.1 Write Slots
---------------

The crossbar's write slots sampled ``table_write``, a ``clk_ctrl`` register,
one cycle after the core reset, while that register still held its value of
before ``rst_n``. A capture then took an unknown entry into the settled
table::

    unknown again: u_crossbar.beam_settled[0]$_SDFFCE_PP0P_
    GATE FAIL reset_x: a register of the top went unknown (cycle 52, 65.000 ns)

With the capture masked by ``control_rst_n``, a synthesized top netlist with
the partition netlist of run part-15 stopped in power_cycle::

    unknown again: u_crossbar.gen_slot[0].age[4]$_SDFFCE_PP0P_
    GATE FAIL power_cycle: a register of the top went unknown (cycle 106, 132.500 ns)

The first write of the test is captured at cycle 97. The probe showed bit 3
of the slot's age still unknown after the capture, while bits 0 to 2 and 4
were cleared, and the increment carried it into bit 4 at cycle 106. Synthesis
had merged the capture into the count's reset. Bit 3's next state is
``NOR(OA211(..., !age[3]), OA21(..., age[3]))``, which is 0 in two-state logic
for either value of ``age[3]`` during a capture, but unknown in four-state
logic while ``age[3]`` is. The slot's registers had no reset, because a free
slot ignores them. They are now reset with the core reset.

1.2 MAC Accumulators
--------------------

With both mends, reset_x stopped on the result capture of partition 1::

    unknown again: u_collect.capture[100]$_DFF_P_
    GATE FAIL reset_x: a register of the top went unknown (cycle 308, 385.000 ns)

``capture[100]`` takes bit 4 of ``res_data0`` of ``u_part1``, which the
probe showed unknown in bits 4 to 15 from before the result clamps opened at
cycle 307, with the lane's weight held at zero during the bank clear. In lane
0 only bit 23 of ``acc_imag`` was unknown, in every cycle from the power-up
on: the gates that select between the accumulator and the rounding constant
at a subcarrier's first beat keep the old bit in four-state logic. The other
partitions' lanes, with the same netlist and other sample values, left it.
The netlists of release run 4 (commit d9fd8ed), whose lane RTL is the same,
passed, so this depends on the mapping of each synthesis. The accumulators
are the lane's only registers that feed back on themselves, and the partition
reset now clears them (``ulc_mac_lane.v``).

1.3 Results before the Release Run
----------------------------------

On synthesized netlists of commit d0d7d74 for both levels, power_cycle,
reset_x and bist pass (4,684, 6,325 and 3,259 cycles). On the synthesized top
netlist with the final partition netlist of run part-16, reset_x and
power_cycle pass as well. The top and partition benches pass unchanged. The
top's mutant draw on d0d7d74 has one new survivor, mutant 7, the
accumulator reset removed (``doc/verification.rst`` section 6); the
partition's draw is unchanged at 25 of 30.

2 Partition Width
=================

Held at 98.388 um, the partition of run part-15 ended at 54.40% against its
54% target: its cells grew from 4,166 um2 at the floorplan to about
4,506 um2, 8.2% against the 8% counted. The core now counts 9% and may be up
to 99.684 um wide. The top's channels between partitions shrink from 4.32 um
to 2.592 um, which keeps the top's die at 419.472 x 182.250 um. No top wire
uses the channels, since every partition pin is on the south edge, and they
hold no rows either way. Run part-16 sized its core at that width::

    [INFO FLW-0140] Cells 4175 um2, macros 2127 um2, core 99.684 x 123.930 um.
    [INFO FLW-0201] Partition 101.844 x 126.090 um, band 54.00 um, die 419.472 x 182.250 um.

3 Port Hold Margin
==================

In release run 6, flat timing read -0.3 ps of hold in shift at FF from
``snp_valid`` to ``u_snapshot_path.port_valid``, where the top's sign-off read
+5.7 ps. Flat timing counts port delays from a register near the mean clock
arrival of all registers, partitions' included, which lies later than the
top's own: 242.4 ps there against 230.7 ps in sign-off, while the path's
capture register is clocked at 284.8 ps. The top's layout stages now lower the
minimum input delay of ``smp_*``, ``snp_valid`` and ``snp_data*`` by 8 ps
(``INPUT_HOLD_MARGIN`` in ``flow/ulc_top/config.mk``, applied by
``read_flow_sdc``), so that hold repair leaves those paths 8 ps more. On the
database of top-18 in shift at FF, the path read +5.7 ps without it and
-2.3 ps with it. The wrapper stops when a pattern matches no port and when a
port of the set gets no ``-min`` delay; both were seen to fail once on such
inputs::

    [ERROR FLW-0114] INPUT_HOLD_PORTS: nosuch* matches no port.
    INPUT_HOLD_MARGIN lowered the minimum input delay of 99 of the 100 ports of INPUT_HOLD_PORTS.

4 Release Run 7
===============

Release run 7 is a clean clone of commit 76cb525, started at 16:13 from an
empty build folder by ``make -k -j4 signoff NUM_CORES=8 SIGNOFF_ARGS=--record``.
The partition is run part-16 and the top run top-19.

4.1 Partition
-------------

Run part-16 reached its GDS at 16:52, 39 minutes after the start, with 0
router violations, and its sign-off is OPEN on mutants alone::

    SIGNOFF OPEN ulc_part (not signed off): 28 passed; open: mutants

Its figures against run part-15 (release run 6) are listed below. Timing
rests on the SRAMs' typical-only views, so every slack and the drop are
estimates.

=====================================  ====================  ====================
Figure                                 part-15               part-16
=====================================  ====================  ====================
cells at synthesis                     32,713                32,817
setup, hold (worst of all corners)     +27.1 ps, +6.0 ps     +28.7 ps, +12.3 ps
clock-pin slew at TT                   49.6 ps               31.4 ps
port skew (FF)                         16.4 ps               11.0 ps
drop (VDD_TRK), power                  0.466%, 27.14 mW      0.466%, 27.17 mW
die                                    12,678 um2            12,842 um2
utilization (sign-off, measure)        54.40%                53.64%
mutants                                25/30, 19/20          25/30, 19/20
=====================================  ====================  ====================

4.2 Top
-------

Run top-19 reached its detailed route at 17:33 with 0 violations, through a
global route without overflow whose setup at SS (-8.9 ps) was that of top-18
(-9.6 ps). The ECO's functional pass at SS read +106.8 ps of setup and
repaired 21 slew and capacitance misses (66 cells, 2,258 nets routed again).
Its functional pass at FF found 667 endpoints under the 10 ps hold margin and
stopped in its incremental global route::

    [INFO RSZ-0032] Inserted 588 hold buffers.
    [INFO FLW-0152] 664 cells changed, 14165 nets are routed again.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The endpoints under 10 ps on the database of that pass, read at FF in a
separate session, were mostly staging paths with 5 to 10 ps. The 8 ps of
port margin (section 3) accounts for 36 of them.

===================================  =============  ================
Endpoints                            under 10 ps    without the port
                                                    margin
===================================  =============  ================
``read_bank`` (from ``fill_bank``)   367            367
crossbar lanes, settled and active   119            119
tables
feed registers and ``inv_mask``      58             58
from ports                           41             5
snapshot path                        29             29
others                               53             53
total                                667            631
===================================  =============  ================

Commit e678b8c gives the top's ECO a hold margin of 6 ps in
``flow/ulc_top/eco.mk``, which only the ECO stage's hash counts. The same
clone was brought to that commit and ``make`` restarted at 18:39: the layout
up to the detailed route stood, since its inputs were unchanged, and the
partition's sign-off repeated part-16's figures. This is run top-20. Its
functional pass at SS inserted 3 hold buffers (64 cells, 2,005 nets), and its
pass at FF stopped in the same place at 19:10::

    [INFO RSZ-0046] Found 246 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 190 hold buffers.
    [INFO FLW-0152] 243 cells changed, 8808 nets are routed again.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

In top-18 the same pass routed 14,084 nets again without congestion. The
global route of top-19 had 2.4% fewer resources than top-18's (3,719,584
against 3,812,062), since the wider partitions cover more of the die, and
15.84% of them in use against 15.35%. The ECO's incremental route starts
from the detailed wires and is given no congestion allowance. Where its
congestion lies was not found: the report file that ``-congestion_report_file``
names was not written by the incremental route.

A trial outside the tree ran the pass at FF straight on top-19's routed
database, with a hold margin of 6 ps and ``-allow_congestion`` added to the
ECO's incremental global route. It placed 165 hold buffers (217 cells, 8,271
nets), and the route ended with a warning instead::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its detailed route fell from 9,499 violations to 782 in two iterations and
then stopped on a pin of a new write-slot register, whereupon the ECO removed
the wires of all 18,061 routed nets and routed them again from their guides
in a session of its own (the DRT-1231 path of ``closure_14.rst``), which
ended with 0 violations after 27 minutes::

    [WARNING FLW-0154] Detailed route stopped with DRT-1231 on u_crossbar.gen_slot\[0\].target\[2\]$_DFFE_PP_/D; the wires of all 18061 routed nets are removed and the level is routed again from its guides in a session of its own.
    [INFO FLW-0151] The ECO routing ends with 0 violations.

The trial skipped the pass at SS and was not timed or signed off.

5 Own Checks
============

With no final top, ``make signoff`` ran only the own checks that need no top
layout. The others were run by hand on what the run made, as listed below.
No check was run on a final top netlist or database.

- measure-latency: PASS in the run, 21 and 18 cycles of weight latency and
  1,446 and 1,294 cycles for the DMRS update.
- measure-layout of the partition: PASS by hand (``scripts/measure_layout.tcl``
  on part-16's final database), utilization 53.64% (limit 54.0%), SLVT
  18.75%, every SRAM channel within its limit.
- scan-shift of the partition: PASS by hand (``scripts/scan_shift.sh part``),
  4 chains, 2,048 bits.
- gate, reset_x and power_cycle: PASS by hand on the synthesized top netlist
  of d0d7d74 with part-16's final netlist, 6,325 and 4,684 cycles, with 102
  top registers never known in power_cycle as before.
- gate, bist: not run on that pair; PASS on synthesized netlists of both
  levels of d0d7d74 (section 1.3).
- Not run, for want of a final top: measure-layout of the top, scan-shift of
  the top, the gate runs on a final top netlist, gate-faults, flat-sta and the
  hand-off.

6 Open
======

- The top's ECO: its functional pass at FF stops in the incremental global
  route with GRT-0116 on top-19's routed database, at hold margins of 10 and
  6 ps (runs top-19 and top-20) and, in sessions outside the tree, at 3 and
  0 ps (108 and 50 cells changed, 5,937 and 3,663 nets). The pass at SS
  routed its 2,005 nets. With the congestion allowed in that route, a trial
  of the pass at FF routed to 0 violations (section 4.2). The ECO scripts
  are shared with the partition, so that change lays out both levels again.
- Every own check on the final top, and the top's sign-off.
- Partition mutants (25 of 30) and, with them, the top's levels check.
