==========================================================
Release Run: Utilization, Port Skew and Slew by ECO
==========================================================

The release run builds both levels from a clean checkout with an empty
build folder and judges them with one ``make signoff``, at commit 52a2cb1.
Its partition run is part-9 and its top run top-12. Four changes to the
flow came with it, each aimed at a miss of run top-9's sign-off or of the
partition's utilization (``closure_9.rst`` section 5 and ``closure_10.rst``).
The changes to the ECO were tried first on copies of run top-11's routed
database, which had been stopped before its ECO passes at FF.

1 Partition Utilization
=======================

The partition's core is sized at the floorplan for 54% utilization with an
allowance for the cells that scan, the tree and repair add. With 7% allowed,
the cells of run part-8 grew from 4,127 um2 to 4,447 um2 (7.75%), and the
routed partition stood at 54.25% (``scripts/measure_layout.tcl``). The
allowance is now 8% (``flow/ulc_part/floorplan.tcl``)::

    [INFO FLW-0140] Cells 4127 um2, macros 2127 um2, core 98.388 x 123.930 um.

The core is 0.594 um wider, and the top, whose width follows the four
partitions, 2.376 um wider, which keeps it under its 76,500 um2 outline.

2 Port Skew
===========

Sign-off holds the registers on the ports of ``clk`` within 62.5 ps (5% of
the period) of the mean clock arrival of all registers, at every corner. In
run top-9 the register of ``ctrl_phase`` was clocked 63.6 ps (FF) after the
mean. Its clock path shows the cause::

    19   78.3   20.1   18.9  212.3 ^ clkbuf_2_1__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
                183.5  55.2  267.5 ^ clkbuf_leaf_5_clk_regs/A (BUFx12f_ASAP7_75t_L)
    17   25.4   21.2   22.8  290.3 ^ clkbuf_leaf_5_clk_regs/Y (BUFx12f_ASAP7_75t_L)

The tree builder gives the top's 48 register leaves four branch buffers
across the die, and the leaf of ``ctrl_phase`` stands 84 um from its
branch buffer, behind 55 ps of wire at FF. On run top-11's routed database
the same register stood at +63.5 ps.

Two settings of the tree builder were tried on run top-11's placement,
``-sink_clustering_levels 2`` and ``-distance_between_buffers 40``. Neither
changed the register tree (48 leaves behind the same four branch buffers),
and the port registers still reached +56 ps at FF on placement estimates.
A repeater ahead of the leaves beyond 60 um of their branch buffer moved the
worst port register from the ``cmb_data`` leaf to another (+60.3 ps). None
was kept.

The ECO now moves such a register instead (``flow/common/port_skew.tcl``).
In its functional pass at FF, with the extracted parasitics read, every
port register of ``clk`` that lies more than 45 ps from the mean is joined
to the leaf whose registers are clocked nearest the mean, among the leaves
whose buffer stands within 30 um of it and that hang behind the same clock
gate or port. Both clock nets are routed again. On run top-11's routed
database::

    [INFO FLW-0174] u_sample_in.port_data[29]$_DFF_P_: +49.7 ps from the mean arrival, joined to clknet_leaf_43_clk_regs (+0.2 ps).
    [INFO FLW-0174] ctrl_phase$_DFF_P_: +63.5 ps from the mean arrival, joined to clkbuf_leaf_0_clk_regs_far_net (+29.2 ps).
    [INFO FLW-0175] Port registers of clk: 210, mean arrival 253.3 ps, farthest +63.5 ps, 2 to move.
    [INFO FLW-0151] The ECO routing ends with 0 violations.

After the ECO, measured on freshly extracted parasitics in the same way,
the farthest port register stood at +34.0 ps (FF) and +27.7 ps (SS), and
the highest clock-pin slew was 43.6 ps (FF) and 49.2 ps (SS).

3 Slew at the Clamp Outputs
===========================

Since run top-10 each partition output's clamp stands under its partition
pin, so the long wire runs from the clamp's output, on VDD, to its loads,
and placement buffers it. On run top-11's routed database 16 pins missed
the 0.32 ns limit at SS, up to 0.436 ns at ``output345/A``; the worst nets
are about 210 um long and driven by a BUFx2::

    output345/A     net5267   fanout 1  hpwl 254.7 um  driver wire5269/Y BUFx16f_ASAP7_75t_SL
    place3766/Y     net3764   fanout 2  hpwl 206.6 um  driver place3766/Y BUFx2_ASAP7_75t_L

Nothing after global routing repaired slew. The ECO's functional pass at
SS now runs ``repair_design`` with the level's margin (20%) when it finds a
slew or capacitance miss. Its first trial stopped in legalization, since
the 44 cells that it resized kept the lock that every cell gets before
repair and grew over their neighbours::

    [INFO FLW-0176] 16 slew and capacitance misses.
    [INFO RSZ-0039] Resized 44 instances.
    [INFO RSZ-0038] Inserted 11 buffers in 60 nets.
    [ERROR DPL-0033] detailed placement checks failed.

New and resized cells are now unlocked before legalization.

New and resized cells are now unlocked before legalization. The second
trial, on the same database at SS, repaired every miss and routed its
changes without a violation::

    [INFO FLW-0176] 16 slew and capacitance misses.
    [INFO RSZ-0034] Found 93 slew violations.
    [INFO RSZ-0039] Resized 44 instances.
    [INFO RSZ-0038] Inserted 11 buffers in 60 nets.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    [INFO FLW-0152] 81 cells changed, 3957 nets are routed again.
    [INFO FLW-0151] The ECO routing ends with 0 violations.

On freshly extracted parasitics the worst slew at SS then had 29.3 ps of
slack against 0.32 ns.

4 Partition Drop After the Wider Core
=====================================

The wider core of section 1 moved the weight banks, which stand flush with
the core's east edge, 0.576 um east against the M5 straps, which keep their
pitch from the west edge. Each SRAM's M4 supply bars join the M5 straps that
cross it, and each bank was now crossed by three pairs of straps in place of
four (strap centres read from the final database)::

    run part-8 (core 97.794 um)   bank x 82.128 to 98.848   VDD_TRK at 82.572 ... 98.772: 4
    run part-9 (core 98.388 um)   bank x 82.704 to 99.424   VDD_TRK at 87.972 ... 98.772: 3

The release run's partition sign-off then read 0.506% of drop on VDD_TRK
at ``u_weight_bank0.u_mem`` against 0.5% (0.476% in run part-8), and
0.49986% on VSS. The banks now stand where four pairs cross them
(``flow/ulc_part/floorplan.tcl``), 0.572 um west of the core's east edge,
inside the SRAMs' halo, where no row is cut::

    [INFO FLW-0145] Weight banks at x = 82.176 um, 0.572 um west of the core's east edge.
    u_weight_bank0.u_mem  x 82.176-98.896  VDD_TRK M5 straps across: 4  82.572 87.972 93.372 98.772
    u_weight_bank0.u_mem  x 82.176-98.896  VSS M5 straps across: 4      82.38 87.78 93.18 98.58

Run part-10 builds the partition alone with this placement, at commit
b392ce3 with 8 threads, in a build folder whose synthesis was up to date.
Its sign-off checks ``ir``, ``grid``, ``macros``, ``placement``, ``drc``,
``slack``, ``electrical`` and ``clocks``, run with ``--only``, all passed:

=================  ===================  ===================
Figure             part-9 (release)     part-10
=================  ===================  ===================
Drop on VDD_TRK    0.506% (fail)        0.466%
Drop on VSS        0.49986%             0.466%
Setup (SS)         see section 5        +53.4 ps
Hold (FF)          see section 5        +8.9 ps
Utilization        53.93%               53.96%
SLVT share         19.30%               19.31%
=================  ===================  ===================

No top was built on run part-10 before the release was recorded.

5 Release Run
=============

The release run cloned commit 52a2cb1 into an empty folder and ran
``make -k -j4 signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` (9,240 s, layout
of both levels included). The partition's sign-off failed, so make did not
start the top's. Its hand-off check then found 4 VDD_TRK and 8 VSS bump
feed points off the wider die's straps, so ``flow/ulc_top/bumps.toml`` was
written again by ``make top-bumps`` (commit 53b5b67, read by no layout
stage). At 53b5b67, with every layout stage up to date, ``make handoff
HANDOFF_RUN=release`` passed all 10 checks (224 s) and ``signoff run
signoff/ulc_top.toml --record`` gave the top's verdict (1,444 s).

=======================  ==================================  ==================================
Figure                   ulc_part (part-9)                   ulc_top (top-12)
=======================  ==================================  ==================================
Verdict                  FAIL, 27 passed: ir failed,         FAIL, 28 passed: slack failed,
                         mutants open                        levels open
Setup, hold              +32.2 ps (SS), +10.4 ps (FF)        func -227.1 ps (SS) to scan_out,
                                                             +93.2 ps elsewhere; hold +0.6 ps
                                                             (FF) func, -8.6 ps (FF) shift
Clock-pin slew, skew     37.7 ps, port skew 12.6 ps          41.6 ps, port skew 35.6 ps (FF)
Slew                     0.239 ns                            0.305 ns (SS)
Drop                     0.506% VDD_TRK (fail)               1.67% VDD, 1.12% VDD_TRK
Die, utilization         12,678 um2, 53.93%                  76,449 um2, 73.9%
Power                    27.15 mW                            133.6 mW
Mutants                  25 of 30, 19 of 20                  29 of 30, 14 of 20
=======================  ==================================  ==================================

The own checks of the same run passed on the final netlists: flat timing
(setup +32.2 ps SS, hold +0.6 ps FF in func, trkoff and shift), scan shift
(4 and 20 chains, 2,050 and 14,457 bits), power_cycle (4,684 cycles),
reset_x (6,325), BIST (3,259), the faulty copies, the latencies (16 to 21
cycles, DMRS update 1,294 and 1,446) and the layout measures (partition
53.93%, SLVT 19.30% partition, 9.62% top, 17.95% block).

The clamp-output slew and the clock targets now pass at the top. The
top's setup miss runs from the clamp enable ``control_rst_n`` through the
status clamps of ``u_part3`` to ``scan_out[12:15]`` on the west edge. The
flow's SDC takes those paths out of setup (``flow/ulc_top/flow.sdc``), on
the reason that no sign-off mode times them; that reason is wrong, since
the partition's timing model does not carry ``scan_en`` at 0 to its
outputs, and sign-off times them in func. A trial on the release's ECO
database without that false path and with setup repair barred from pin
swaps stopped with ODB-0359 after RSZ-0075 on ``control_rst_n``; it is not
in the flow. The shift-mode hold miss at the control inputs (-8.6 ps,
55 endpoints) was read as +0.6 ps by the flow's own shift pass; its cause
is not found yet.
