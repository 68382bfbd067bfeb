==========================================================
Release Run 6: Beam-Table Takes and Symbol Starts
==========================================================

Two faults at the control and snapshot ports gave wrong combined data for
legal inputs. Their mend changes the RTL of both levels (commit 8523efd), so
both levels were laid out again from their netlists. This record gives the
faults, the mend, the new bench cases, the outline that the larger partition
asked for, and release run 6, built from a clean clone of commit 9b10aa3.

1 Faults and Mend
=================

A beam-table write restarted one settle count shared by all entries, and a
symbol took the whole pending table only with that count full. A write that
landed within 16 cycles before a symbol's ``smp_sos`` beat, or between that
beat and the symbol's first lane beat, therefore held back every earlier
write, for as many symbols as such writes kept coming. The crossbar now keeps
a settled table. Each write waits in a slot of its own (three slots, since
writes are at least eight cycles apart) and enters the settled table 24
cycles after its response, and a symbol takes the settled table 7 cycles
after its sos beat at the sample port register. The control reset's reload
of the pending table settles the same way.

The partitions learnt of a new symbol only at the bank swap, the first lane
beat, which gaps in the first subcarrier can put any number of cycles after
the sos beat. The tracker cleared the updated bits, invalidated changed
slots and dropped late weight writes at the swap, while every rule at the
pins counts from the sos beat. ``feed_sos`` now marks the symbol start, 8
cycles after the sos beat at the sample port register (the first lane beat
when the first subcarrier has no gaps), and the swap waits for the first lane
beat after it. The tracker classes updates and beam changes by the start. An
update that issues between start and swap takes the bank that turns idle at
the swap and the coming symbol's ``k``, and an update whose weight write
comes after a start drops that write.

For a stream whose first subcarriers have no gaps the block behaves as
before: the twelve bench runs of d9fd8ed pass unchanged on 8523efd, with
1,278 cycles for the rotated set of 1,024 snapshots and 22 cycles of combine
latency, and ``scripts/measure_latency.sh`` gives 21 and 18 cycles of weight
latency (burst, workload) and 1,294 and 1,446 cycles for the DMRS update.

2 Bench
=======

Two new cases run inside the bench's existing twelve runs
(``tests/cases/README.rst``, ``doc/verification.rst`` section 2). ``takes``
(SPACING 15, streamed by *beam*) holds the two control cases, a snapshot 33
cycles after the first beat of a spread take symbol, and second snapshots
from the cycle after the first beat of a spread symbol. ``spread`` (SPACING
4, streamed by *gaps*) sends the snapshots of two spread DMRS symbols from 32
cycles after their first beats. Both are fully checked, and on the RTL of
d9fd8ed the runs fail as listed below (``+mismatches=100000``).

=========  ===================  ============================================
Case       Symbols failing      Lines failing at d9fd8ed
=========  ===================  ============================================
takes      2, 5, 6, 8           160, 300, 2,020 and 205
spread     0, 4, 5, 6           820, 820, 1,640 and 1,640
=========  ===================  ============================================

*reset_core* now also checks that the first symbol after ``rst_n`` takes the
reset beam table. The mutant draws of the sign-off command on the new RTL
left three survivors in the new logic at first. Each got a test: the second
snapshots of ``takes`` catch ``update_drop`` stuck at 0 and a start lost from
the first in-flight context, and the table check of *reset_core* catches the
core reset of the settled table removed. The top's draw is then caught 29 of
30 and 18 of 20, and the partition's 25 of 30 and 19 of 20, with the same
five counting survivors as before.

3 Outline
=========

The partition's netlist grew by 466 cells. Run part-14 (commit 8523efd)
sized its core at 99.036 um for 54% utilization with 8% growth, which made
the partition 101.196 x 126.090 um and the top 422.064 x 182.250 um::

    [INFO FLW-0140] Cells 4166 um2, macros 2127 um2, core 99.036 x 123.930 um.
    [INFO FLW-0201] Partition 101.196 x 126.090 um, band 54.00 um, die 422.064 x 182.250 um.

That is 76,921 um2, over the top's die goal of 76,500 um2. Run part-14 went
on to sign-off (OPEN on mutants, setup +42.5 ps, hold +11.4 ps), and the top
(run top-17) was stopped in its detailed route. The partition's core is now
at most 98.388 um wide, the width of release runs 2 to 4 (commit 9b10aa3),
and the partition's cells and macros fill 54.3% of it at the floorplan's
estimate of the final cell area.

4 Release Run 6
===============

Release run 6 is a clean clone of commit 9b10aa3 built from an empty build
folder by ``make -k -j4 signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` (13,200 s
from 11:45 to 15:25) and one ``make handoff HANDOFF_RUN=release`` (233 s).
The partition is run part-15 and the top run top-18. The top's ECO ran four
passes without DRT-1231: func at SS (64 cells, 2,763 nets routed again), func
at FF (370 cells, 14,084 nets, 40 minutes of detailed route), shift at FF (36
cells, 2,070 nets) and trkoff at FF (no repair). Each route ended with 0
violations.

Both levels are OPEN with one item each. The partition fails only mutants
(25 of 30, pending), and the top only levels, which follows the partition::

    SIGNOFF OPEN ulc_part (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN ulc_top (not signed off): 29 passed; open: levels

The figures below are those of the sign-off runs and own checks, against
release run 4 (runs part-13 and top-16, RTL of d9fd8ed). Timing rests on the
SRAMs' typical-only views, so every slack and the drop are estimates.

=====================================  ====================  ====================
Figure                                 release run 4         release run 6
=====================================  ====================  ====================
partition cells at synthesis           32,250                32,713
partition setup, hold                  +45.9 ps, +8.9 ps     +27.1 ps, +6.0 ps
partition clock-pin slew at TT         32.8 ps               49.6 ps
partition drop, power                  0.466%, 27.14 mW      0.466%, 27.14 mW
top cells at synthesis                 18,208                21,384
top setup, hold                        +79.2 ps, +6.9 ps     +90.2 ps, +5.6 ps
top clock-pin slew at TT               40.4 ps               37.3 ps
top port skew (clk, FF)                41.1 ps               59.2 ps
top slew (SS)                          0.311 ns              0.311 ns
top drop (VDD), block power            1.669%, 133.7 mW      1.692%, 134.3 mW
top die                                76,449 um2            76,449 um2
mutants, top                           29/30, 14/20          29/30, 18/20
mutants, partition                     25/30, 19/20          25/30, 19/20
=====================================  ====================  ====================

The top's hold figure is the worst of every mode at FF
(``u_axi_regs.awaddr_q[5]`` to the scan input of the control reset
synchronizer), and its setup figure the func path from ``snp_data[40]`` to
``snp_ready``. The top's port skew on ``clk`` sits 3.3 ps under its limit of
62.5 ps, at ``control_rst_n``, which the ECO reported with no leaf nearer::

    [WARNING FLW-0173] ctrl_phase$_DFF_P_: +51.7 ps from the mean arrival and no leaf within 30 um is nearer.

5 Own Checks
============

The own checks ran in the same ``make signoff`` on the final netlists and
databases.

=====================  ====================================================
Check                  Result
=====================  ====================================================
measure-latency        PASS: 21 and 18 cycles, 1,446 and 1,294 cycles
measure-layout         FAIL: partition utilization 54.40% (limit 54.0%),
                       SLVT 17.17% partition, 10.68% top, 16.17% block
scan-shift             PASS: 4 chains (2,048 bits), 20 chains (15,953 bits)
gate (three runs)      FAIL: ``u_crossbar.beam_settled`` unknown again at
                       cycles 52 to 66 after the first reset
gate-faults            not judged: the healthy runs fail
flat-sta               FAIL: shift hold -0.3 ps at FF, ``snp_valid`` to
                       ``u_snapshot_path.port_valid``
handoff                PASS, 10 checks
=====================  ====================================================

The four-state runs show a fault of the new crossbar. ``table_write`` is a
control-domain register, which keeps its value of before ``rst_n`` (unknown
at power-up) until the first ``clk_ctrl`` edge after the core reset, while
the write slots leave their reset one cycle earlier. A capture then takes an
unknown or stale entry, which enters the settled table 23 cycles later::

    unknown again: u_crossbar.beam_settled[0]$_SDFFCE_PP0P_
    GATE FAIL reset_x: a register of the top went unknown (cycle 52, 65.000 ns)

The reload of the control reset overwrites it about 14 cycles later, so in
silicon only a symbol that starts within that window after ``rst_n`` takes a
stale entry, and the next symbol sees it as a beam change. Masking the
capture with ``control_rst_n`` removes that path. It was tried outside the
committed tree: the bench passed, and on a synthesized top netlist with the
partition's final netlist the four-state runs no longer showed the settled
table unknown, but power_cycle stopped on ``u_crossbar.gen_slot[0].age[4]``
unknown again at cycle 106 and reset_x on ``u_collect.capture`` at its start.
Whether that pairing of netlists is valid for the bench, and why the slot's
age goes unknown, was not found. The RTL is left as laid out, so the tree
stays that of release run 6.

The partition's utilization follows from holding its core at 98.388 um
(section 3). Its netlist needs 99.036 um at 54%, and four such partitions
exceed the top's die goal with the present channels of 4.32 um and margins
of 2.16 um. Meeting both needs a smaller partition or narrower channels.

Flat timing reads -0.3 ps of hold in shift at FF on ``snp_valid``, where the
top's sign-off reads no hold slack below +5.6 ps. As
in release run 4, flat timing counts the input delay from a register near
the mean clock arrival of all registers, partitions' included (here a
partition register, ``u_part0/u_lane0.sample_reg[23]``, 242.4 ps).

6 Open
======

- The four-state runs on the final netlists (section 5). The mend of the
  write capture is in the crossbar alone, so only the top is to be laid out
  again.
- Partition utilization against the top's die goal (section 5).
- Flat shift hold on ``snp_valid`` (-0.3 ps).
- Partition mutants (25 of 30) and, with them, the top's levels check.
