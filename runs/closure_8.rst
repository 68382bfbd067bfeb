==========================================================
Runs part-8 and top-8: Clock Gating and Closure Fixes
==========================================================

1 Clock Gating
==============

Synthesis had inferred five clock gates in the partition and none in the top,
because ``opt_dff`` folds the constant branch of an enabled register into a
synchronous reset and ``clockgate`` skips such flops and counts multi-bit
cells. The synthesis script now unmaps the synchronous resets, finds the
enables again and splits the flops into bits ahead of ``clockgate``, with a
threshold of eight flops (specification section 2.3). The figures before and
after are listed below. Before is run part-7 and the top's synthesis of run
top-7, after is run part-8 and the synthesis of run top-8. Power is the
full-load window of the workload at TT, from the partition's sign-off run.

===================  ===============  ===============  ===============  ===============
Figure               ulc_part before  ulc_part after   ulc_top before   ulc_top after
===================  ===============  ===============  ===============  ===============
Cells at synthesis   34,464           32,253           22,661           18,216
Clock gates          5                21               5 (placed)       38 (33 inferred)
Flops behind a gate  401              1,216            426              2,466 and 426
Full-load power      28.26 mW         27.16 mW         141 mW           not measured
===================  ===============  ===============  ===============  ===============

The partition's 512 valid and updated bits each have an enable of their own,
so about 540 enabled flops stay ungated. The gates met timing at placement
and after the tree in both levels, so no group was left ungated for timing.
The enable check at a gate's clock pin shows in the partition's tree report
as a setup skew of 163.5 ps between a register and the gate.

2 Partition
===========

Run part-8 went from the new netlist to GDS with the scan enable tree, the
20% slew margin, a shift hold pass after the tree and the ECO passes func and
shift. The ECO's func pass added 2 hold buffers (hold +0.5 ps against the
4 ps floor), routed them with 0 violations and did not meet DRT-1231, so the
retry that removes the named nets' wires was not exercised. Its first shift
pass stopped with a segmentation fault in ``repair_timing -setup``::

    [WARNING RSZ-0075] makeBufferedNet failed for driver scan_enable_2_0/Y
    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)

With ``scan_en`` free of case analysis, shift timed ``scan_en`` through the
new scan output gate to ``scan_out`` against both 6 ns port budgets
(-2,364 ps). The ECO now repairs setup in func only. The sign-off figures
before and after are listed below.

==========================  ======================  ======================
Figure                      part-7                  part-8
==========================  ======================  ======================
Setup, hold (func)          +44.0 ps, +2.0 ps       +41.0 ps, +6.1 ps
Worst slew                  0.3402 ns at SE pins    0.2407 ns (limit 0.32)
Clock-pin slew at TT        22.8 ps                 34.7 ps
Static drop VDD_TRK         0.42%                   0.476% (limit 0.5%)
Die                         13,032 um2              12,603 um2
Verdict                     OPEN, 25 passed         OPEN, 28 passed
==========================  ======================  ======================

The scan enable tree has 146 buffers in three levels over 2,907 sinks. The
drop rose with the smaller core and stays above the 0.45% aimed at. The
partition's four chains pass the scan shift simulation on the final netlist
(2,050 bits compared).

3 Top
=====

3.1 Hold by Corner
------------------

On the placed database of run top-7 the tree stage had inserted 4,525 hold
buffers. With both corners loaded, the control clock took the slow corner's
latency up to its clock gate at FF too, so every path into it showed a false
hold miss::

    both corners   u_clocking.u_ctrl_clock_gate.u_icg/GCLK  337.31   worst hold -26.99
    FF alone       u_clocking.u_ctrl_clock_gate.u_icg/GCLK  220.76   worst hold  +2.30

Hold is now repaired with FF alone in func, shift and trkoff. On the same
placement the func pass needed 1,833 buffers and the shift pass 205, which
also mends the shift miss at the AXI inputs (-26.4 to +10.0 ps).

3.2 Registers of Both Levels in Step
------------------------------------

Flat timing of runs part-7 and top-7 put the partitions' registers 52 ps (FF)
and 130 ps (SS) after the top's on average, so the mean clock arrival that
the port budgets count from differed between the levels. The partition gates
are now ICGx4 in SLVT and the register tree is delayed at its root until the
means meet at FF. In run top-8 four BUFx12f did that (27.1 to 2.1 ps at FF,
-4.9 to -52.1 ps at SS). The control registers then came 80 to 100 ps after
the core registers at FF, and the FF hold pass stopped at RSZ-0060 after
4,307 buffers. The control gate is now tried on each net of the root chain;
it was left on ``clknet_balance_0``, 4.7 ps apart, and the func pass closed
with 3,796 buffers (hold +7.2 ps) and the shift pass with 787 (+10.0 ps).

3.3 Setup after the Hold Passes
-------------------------------

Global routing of run top-8 ended without overflow, but its repair session
ended at -210.0 ps of setup at SS, and the routed estimate at -386.7 ps::

    buffer_bist_select$_DFF_P_/QN             114.3   543.9
    place5558/Y (BUFx3_ASAP7_75t_L)           108.7   652.6
    _22843_/Y (NAND2x2_ASAP7_75t_R)   81.3 fF 132.9   785.5
    _22888_/Y (NAND2x1_ASAP7_75t_R)          1146.0  1931.5
    u_snapshot_path.gen_part[0].u_snapshot_buffer.u_mem/wd_in[31]

The tree stage had ended at +12.9 ps before its hold passes. The passes with
FF alone cannot see setup at SS, and their 4,583 buffers left slews such as
the 337 ps above, which global-route repair did not recover. The run was
stopped in detailed routing. The hold passes need setup at SS in view, or a
setup and slew repair after them, before the next top run.

That diagnosis did not hold. The same database has +32.3 ps on placement
estimates, and the loss came from detours in the global route of a band
that was too low (``closure_9.rst`` section 1).

4 Not Checked
=============

Flat timing, the four-state simulations and the scan shift simulation of the
top were not run on run top-8, which has no final netlist. The four-state
simulations passed on copies of the final netlists of runs part-7 and top-7
with the scan output gates patched in.
