==========================================================
Release Run 3: Clock Leaves, ECO Hold Margin, Port Buffers
==========================================================

Release run 3 builds both levels from a clean checkout of commit eb55f04
with an empty build folder and judges them with one ``make signoff``. Its
partition run is part-12 and its top run top-15. The partition's inputs
differ from part-11 only in scripts that leave it unchanged, and every
stage of part-12 gave the same slacks as part-11. The top carries three
fixes for the misses of run top-14 (``closure_12.rst`` section 3), each
found on top-14's final database before the run.

1 Clock-Pin Slew at TT
======================

Run top-14 read 62.0 ps at TT on 5 registers of one leaf, against 60 ps.
The leaf is ``clknet_3_4_0__15847_``, a BUFx12f behind a clock gate of
``u_sample_in`` that drives 15 bank registers. Its total load is only
17 fF, so the driver is not the cause. The leaf buffer stood 12.8 um from
the centre of its registers, and the routed net ran from it north, then
west along M2, south on M3 and east again along the die's bottom edge, a
chain of about 50 um on M2 and M3. The router lays leaf nets on the signal
layers. The slews of that leaf, at TT on top-14's own parasitics, were:

=====================  ===================  ==================
Register               Before the ECO       Final
=====================  ===================  ==================
``fill_bank[468]``     54.7 ps              62.0 ps
``fill_bank[444]``     54.6 ps              62.0 ps
``fill_bank[466]``     21.2 ps              21.0 ps
=====================  ===================  ==================

Every leaf of top-14 was then measured for the distance from its buffer to
the centre of its registers. The leaves of the register tree stood within
1 um. Of the 79 clock nets whose driver stood more than 4 um off, nearly all
were leaves of the trees behind the clock gates, up to 28 um off, at the
branch points where the tree builder left them. The top's
tree stage now moves a buffer that drives registers, and no clock gate or
block, to the centre of its sinks when it stands more than 4 um from it,
before the tree is repaired and balanced (``centre_leaf_buffers`` in
``flow/ulc_top/clock.tcl``). On top-14's placement it moved 73 buffers.

The far-register split also gave one buffer to two clock gates 122 um
apart (``clkbuf_leaf_1_clk_far``), which read 54.5 ps at TT. Far sinks now
go in groups of 20 um, each with a buffer of its own (``split_far`` in
``flow/common/cts.tcl``). The partition's one split is unchanged by this.

Estimated at placement on top-14's database, the worst register clock-pin
slew at TT fell from 88.0 ps to 36.7 ps. In run top-15 the routed database
read 39.1 ps at TT before the ECO, on the flow's extraction.

2 Hold After the ECO
====================

In run top-14 each ECO pass repaired hold to 5 ps, and the flow's final
timing then read -2.2 ps at FF on ``u_crossbar.settle_count[3]`` SI, the
endpoint that the last pass had repaired to +5.1 ps. The repair is judged on
the parasitics of the routing before it, and the routing that follows it
moves the paths beside the new cells by up to 7 ps. Flat timing also read
hold inside the top a few ps worse than the top alone (-3.1 ps on
``smp_data[77]`` to ``u_sample_in.port_data[77]``). The ECO's hold target
is now ``ECO_HOLD_MARGIN``, 10 ps at the top and 5 ps in the partition as
before.

3 Port Buffers of scan_out
==========================

The fix of ``closure_12.rst`` section 3 (commit b448705) ran for the first
time. The placement stage of run top-15 inserted 124 output buffers,
against 108 in top-14, so every top output now has one.

4 DRT-1231 in the ECO
=====================

The first attempt of the release run, at eb55f04, stopped in the top's
first ECO pass::

    [INFO FLW-0152] 83 cells changed, 4076 nets are routed again.
    [ERROR DRT-1231] Pin u_sample_in.fill_bank\[60\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 81 DRT-1231

The register was neither moved nor resized. Its ``scan_en`` net was routed
again, since ``repair_design`` had resized the inverters of the ``scan_en``
tree. The retry of ``flow/common/eco_repair.tcl``, written after run
part-7, never ran. It read the failing pins from the session's log file,
which is not yet flushed when the error arrives, so it found no pin and
stopped. It also took the backslashes out of the names, which the database
keeps, so a pin that it had found would not have been found in the block.

The retry now captures the router's messages while it runs
(``utl::teeStringBegin``), keeps the names as printed, and removes the wires
of every net on the pin's cell and on the cells within 2 um of it, since
those wires stay in place while the router looks for access to the pin. A
stub router that fails once with this message, run on top-15's routed
database, showed the retry ripping 180 nets and calling the router again.

5 Release Run
=============

The release run cloned commit eb55f04 into an empty folder and ran
``make -k -j4 signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. The partition
(part-12) was built and judged, and the top (top-15) stopped in its first
ECO pass after 5,478 s, with DRT-1231 as in section 4. With the retry fixed
at fb4aa8a, ``make signoff`` was started again in the same build folder.
Since the partition's stamps take in the ECO scripts, the partition's ECO,
final stage and views were redone, and sign-off judged it again. Its views
came out byte for byte equal to those of part-11, so the top's detailed
route of the first attempt was kept for its ECO, whose scripts had changed.
The top's placement and tree were redone in the meantime and agreed with
the first attempt in every line of their logs but one (8,011 against 8,013
cells mirrored), so their databases were not used further.

Part-12 gave the figures of part-11 exactly:

=======================  ==================================
Figure                   ulc_part (part-12)
=======================  ==================================
Verdict                  OPEN, 28 passed: mutants open
Setup (SS)               +45.9 ps
Hold                     +8.9 ps (FF)
Clock-pin slew (TT)      32.8 ps
Port skew                11.5 ps (FF)
Drop                     0.466%
Die, utilization         12,678 um2, 53.97%
Power                    27.14 mW
Mutants                  25 of 30, 19 of 20
=======================  ==================================

The top's first ECO pass (func at SS) resized 41 cells and inserted 14
buffers for slew and 28 hold buffers, and the retry of section 4 then ran.
The router stopped with DRT-1231 three more times, each time on other pins:

==========  ==========================================  ====================  ==============
Route call  Pin without access                          Nets ripped after it  Nearest change
==========  ==========================================  ====================  ==============
1           ``u_sample_in.fill_bank[60]`` SE            180                   11.1 um
2           ``read_bank[509]`` D, ``read_bank[628]`` D  252                   4.4, 18.6 um
3           ``u_crossbar.beam_active[296]`` SI          134                   9.8 um
4           none                                        n/a                   n/a
==========  ==========================================  ====================  ==============

Each call took 12 to 15 minutes. The fourth call ran 64 iterations and
ended with 3,552 violations (1,495 shorts, 1,122 end-of-line keep-outs,
615 spacing), which did not fall after the first iterations. The stage then
went on to its next pass, since it only reported the count. The run was
stopped there, at 19:29 UTC, and the top was not judged.

Every named pin lies in the dense band of sample registers along the south
edge, 4 to 19 um from the nearest cell that the ECO changed, on a net that
the ECO did not rip. As a control, one net (the ``scan_en`` net of
``fill_bank[60]``) was ripped on the clean routed database of top-15 with no
cell changed, and the router passed its first iteration without DRT-1231
(177 violations at 80% of it); that session was stopped in its second
iteration. A second control ran the same ECO pass with an explicit
``pin_access`` ahead of the route, and the router stopped with DRT-1231 on
``fill_bank[60]`` SE again, so stale access points in the database are not
the cause. The retry of section 4 clears the pin that the router names,
but the wider rip-up that it takes leaves a route that does not converge,
so it does not make the ECO a stage that finishes. The ECO now stops when
its route ends with violations (FLW-0155, seen to stop a stub session whose
report held one violation), instead of passing the database on.

6 Open
======

- The top was not judged in this run. The three fixes of sections 1 to 3
  are in place, and their effect is known only from flow measurements:
  124 buffered outputs at placement and 39.1 ps of clock-pin slew at TT on
  the routed database.
- The ECO's detailed route with DRT-1231 is not solved. Release run 2 met
  no DRT-1231 with the same scripts apart from the hold margin, the leaf
  buffers and the port buffers, so the cause lies in the router's pin
  access in an incremental route over the south band, not yet found.
- The partition's mutants stay at 25 of 30 (``doc/verification.rst``
  section 6).
