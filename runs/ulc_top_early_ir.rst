==========================================================
ulc_top: Early Static IR Estimate
==========================================================

1 Grid and Bump Map
===================

The top's grid is built by ``flow/ulc_top/pdn.tcl`` and its bump map by
``flow/ulc_top/bumps.tcl``. The layers are listed below. Widths and pitches
are in um, and the pitch is that of one net.

=====  ===================  =====  =====  ===================================
Layer  Nets                 Width  Pitch  Where
=====  ===================  =====  =====  ===================================
M1-M2  VDD, VSS             0.018  0.54   rails, as in the kit's grid
M5     VDD, VSS             0.12   5.4    core, as in the kit's grid
M5     VDD, VSS             0.12   1.08   over each snapshot buffer
M6     VDD, VSS             0.288  5.4    core, as in the kit's grid
M7     VDD, VSS             0.544  10.8   band
M7     VDD_TRK, VSS         0.544  5.4    over the partitions' M6 pins
M8     VDD, VSS             2.0    6.0    band, eight pairs
M8     VDD_TRK, VSS         2.0    6.0    over the partitions
M9     VDD, VSS, VDD_TRK    2.0    9.0    full height, block pins
=====  ===================  =====  =====  ===================================

Straps of 2 um on M8 and M9 are spaced 1 um apart, as the technology LEF's
spacing table requires above 1 um of width and 1.8 um of parallel run. The
previous M9 straps (1.6 um at 0.8 um) broke that rule. M8 is at its maximum
width of 2 um.

The bumps stand on a 50 um grid centred on the die. With 16 um pads the die
of 407.8 x 176.9 um takes eight columns and four rows (y = 13.4, 63.4, 113.4
and 163.4 um). The south row lies over the band and alternates VDD and VSS.
The three rows over the partitions alternate VDD_TRK and VSS, shifted by one
column from row to row, so each partition has three bumps of each net.
``check_bumps`` stops the run if a pad leaves the die, a VDD pad is not over
the band or a VDD_TRK pad is not over a partition.

2 Estimate
==========

The drop is estimated by ``flow/ulc_top/ir.tcl`` (``make top-early-ir``) with
OpenROAD's ``analyze_power_grid`` on the placed top, one run for each net,
fed at four points on every M9 strap of the net under each pad. The run stops
if any net exceeds the top's share of 1.9% in
``signoff/ulc_top.limits.toml``. The supply is 0.70 V, so the limit is 13.3
mV. Power is taken at TT, the corner at which sign-off judges the drop. M8
and M9 are given sign-off's 0.4 ohm a square.

Every figure here comes from the placed database of run top-3 and the
partition's placed database and views then in ``build/ulc_part``
(TRK_MULTS = 3), copied to ``build/ir/``. For the new grid the
grid of that database was removed and rebuilt with the new ``pdn.tcl``, and
the cells were not placed again. Each partition is loaded with one of the
three figures below, all at TT.

=====================  ========  =============================================
Partition load         Power     Basis
=====================  ========  =============================================
Per-cell estimate      36.4 mW   three SRAMs (9 mW) and 33,875 cells at the
                                 top's power per cell (the default)
Own, capped            38.9 mW   its placed database, every driver pin held to
                                 one transition a cycle, and its SRAMs
Own, propagated        111.4 mW  its placed database as propagated, and its
                                 SRAMs
=====================  ========  =============================================

The partition's own figures come from its placed database with the
``feed_`` and ``snp_`` inputs at half a transition a cycle. OpenSTA adds the
densities of all inputs of a gate, so its multipliers reached a mean of 3.4
transitions a cycle on the driver pins, and about 44% of them exceeded one.
A cycle-based workload gives at most one, and sign-off counts no glitches,
so the capped figure is taken as the realistic one and the propagated one as
a bound. The partition's own figure is given to the estimate as
``PART_POWER_MW``.

3 Cause
=======

The first estimate on run top-3 read::

    Top cells 22331, 37.60 mW at SS; each partition 48.57 mW; each snapshot buffer 2.00 mW.
    VDD            4      32     223.28    31.90
    VSS           12     120     152.71    21.82

The worst nodes were port buffers in the bottom row under the ``snp_`` pins
(``input210`` at 238.4, 1.35 um) and the ``s_axi_`` buffers on the west edge.
The 224 port buffers drew 17.2 mW of the 37.6 mW, about 77 uW each for a
load of 2 to 4 fF. ``set_power_activity -activity`` divides by the smallest
clock period, and before timing is updated that of the generated
``clk_ctrl`` reads zero, so every port density was infinite. The current of
the clustered buffers then crossed up to 5 um of the 18 nm M1 and M2 rails
to the last via stack before a buffer's halo, which gave the 223 mV. The same
artefact inflated the per-cell estimate of the partitions to 48.6 mW. With
the densities given per ps the top's cells draw 15.3 mW at SS and 18.1 mW at
TT, and the old grid reads 2.0% on VDD, 2.8% on VDD_TRK and 3.1% on VSS.

Two causes remain in the grid itself. First, with every M9 strap fed every
5 um, the grid below M9 alone dropped 8.8 mV on VDD and 8.4 mV on VSS
(partitions at 28.0 mW), two thirds of the limit. The worst nodes were the
snapshot buffers. Each 8.36 um wide buffer had one core M5 strap of each net
across its 55 M4 bars, which carried the 2 mW to the M6 straps, and those
ran up to 12 um to the band's M7 straps every 21.6 um. Second, the M8 and M9
straps carried all three nets everywhere, so in the band a third of the M8
metal was VDD_TRK with no load below it, and each net had 15% of M8. Over
the partitions two rows of bumps fed about 210 mA of VDD_TRK from eight
bumps.
Note that the solver feeds a partition's current into the centre of each of
its M6 pin straps, so the partition's drop is read at its centre column.

4 Fix
=====

The following changes were made, each for the cause found above.

* ``ir.tcl`` gives the port densities per ps, takes power at TT with the
  partition's TT view, uses 0.4 ohm a square on M8 and M9, counts the
  partition's 33,875 cells at synthesis instead of the planned 23,500, and
  accepts the partition's own power.
* ``ir.tcl`` stops on a voltage line it cannot read, on an empty voltage
  file, on a missing power group or limit, and on a drop over the limit.
* The snapshot buffers get their own M5 straps every 1.08 um. With the new
  bumps and partitions at 28.0 mW, the buffer node on VSS fell from 10.1 to
  8.7 mV.
* The band's M7 straps are placed every 10.8 um. With every M9 strap fed
  and partitions at 28.0 mW, the new grid below M9 dropped 4.5 mV on VDD and
  3.8 mV on VSS, against 5.6 and 5.1 mV with M7 every 21.6 um.
* M8 pairs VDD with VSS over the band and VDD_TRK with VSS over the
  partitions, and M8 and M9 straps are 2 um wide.
* The bump map takes a fourth row, which the die height allows at 50 um, so
  each partition has three VDD_TRK and three VSS bumps instead of two.

5 Results
=========

The drops found are listed below in percent of 0.70 V, against the limit of
1.9%. The first row is the original estimate and the others are from the
corrected ``ir.tcl``.

========================  ===============  =====  =======  =====
Grid and bumps            Partition load   VDD    VDD_TRK  VSS
========================  ===============  =====  =======  =====
Old, three rows (top-3)   48.6 mW at SS    31.90  3.78     21.82
Old, three rows           per-cell         1.99   2.80     3.08
Old, three rows           own, capped      1.99   2.99     3.28
New, three rows           per-cell         1.11   1.81     1.92
New, three rows           own, capped      1.11   1.94     2.05
New, four rows            per-cell         1.25   1.52     1.65
New, four rows            own, capped      1.25   1.62     1.77
New, four rows            own, propagated  1.25   4.65     4.99
========================  ===============  =====  =======  =====

The final estimate with the partition's own capped figure reads::

    Top cells 22331, 18.05 mW at TT; each partition 38.90 mW (given); each snapshot buffer 2.00 mW.
    Net       Bumps  Points  Drop (mV)  Drop %   Limit  Worst node
    VDD           4      32       8.73    1.25    1.90  u_clocking.u_part_clock_gate1.u_icg (150.1, 46.2)
    VDD_TRK      12      96      11.36    1.62    1.90  u_part2 (254.9, 111.1)
    VSS          16     128      12.36    1.77    1.90  u_part3 (356.8, 110.7)

The fourth row costs VDD 0.14 points, because the band's row moves from
y = 25 to 13.4 um. The worst VDD nodes are at the band's north edge near
x = 150 um, 33 um from the row. ``flow/ulc_top/bumps.toml`` holds the feed
points of this map for sign-off. With the propagated partition power the
partitions' rails exceed the limit by up to 2.6 times, so the result rests on the
workload's activity.

6 Not Checked
=============

* Sign-off's own drop check, which needs the final database and the
  workload's activity.
* Placement and routing with the new grid. The band's M7 straps take about
  10% of M7 there, and the buffers' M5 straps about a fifth of M5 over the
  buffers.
* DRC of the new straps. Only their spacing against the LEF table was
  compared, by a script outside the repository.
* Clock-tree power, since both levels were timed with ideal clocks.
* The partition's internal drop (0.5% share).
* Current density, which the kit does not limit.
* ``pdngen`` leaves out the first VDD_TRK M8 strap at the partitions' south
  edge (y = 49.7 um). The cause was not found, and the net is connected
  without it.
