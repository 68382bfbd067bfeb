==========================================================
ulc_top: Early Static IR Estimate
==========================================================

1 Run
=====

The static drop of the top was estimated on the first placed floorplan with
OpenROAD's ``analyze_power_grid``, one run for each of VDD, VDD_TRK and VSS.
The run is ``make top-early-ir``
(``flow/ulc_top/ir.tcl``). The partitions were a stand-in abstract of 94.18 x
106.11 um with the pin order and M6 supply straps of the partition floorplan,
because the partition's own abstract did not exist yet. The figures are an
estimate. They carry no parasitics of a routed grid and no measured activity.

The die is 393.98 x 156.87 um. The grid is described in
``flow/ulc_top/pdn.tcl``: M1 and M2 rails, M5 and M6 straps at 5.4 um over
the band, M7 straps of 0.544 um every 21.6 um over the band and every 5.4 um
over the partitions, and M8 and M9 meshes of 1.6 um straps carrying all three
nets (M8 every 10.8 um, M9 every 7.2 um). M8 and M9 were given 8.4e-3 and
8.9e-3 ohm/um by ``set_layer_rc``, since the platform leaves them without
resistance.

2 Bump Map
==========

The bumps stand on a 50 um grid, eight columns from x = 22 um. The rows are
listed below.

======  ==================================  ===========
Row y   Nets, west to east                  Over
======  ==================================  ===========
25 um   VDD, VSS alternating                south band
75 um   VDD_TRK, VSS alternating            partitions
125 um  VSS, VDD_TRK alternating            partitions
======  ==================================  ===========

Each bump is modelled as its 16 um pad. Every M9 strap of the bump's net under
the pad gets four feed points 4 um apart, which gives 32 points for VDD, 88
for VDD_TRK and 120 for VSS. The same points are written as a ``[power]``
fragment for the sign-off configuration (``flow/ulc_top/bumps.toml``).

3 Power
=======

Power was taken at SS from OpenSTA with half of the sample, snapshot and
control input bits toggling every cycle. The macros count as the
specification states.

=========================  ========  ====================================
Load                       Power     Basis
=========================  ========  ====================================
Top cells (26,610)         44.3 mW   OpenSTA, SS, placement parasitics
Snapshot buffer, each      2.0 mW    specification
Partition, each            48.1 mW   three SRAMs (9 mW) and 23,500 cells
                                     at the top's power per cell
=========================  ========  ====================================

4 Result
========

The drops found are listed below, against the top's share of 1.9%.

========  =====  ======  =========  ======
Net       Bumps  Points  Drop (mV)  Drop
========  =====  ======  =========  ======
VDD       4      32      76.3       10.9%
VDD_TRK   8      88      30.9       4.4%
VSS       12     120     90.2       12.9%
========  =====  ======  =========  ======

The mean drop on VDD is 10.7 mV (1.5%). The worst VDD and VSS nodes lie in the
bottom rows of the band at x = 144 to 150 um, where the sample port's input
buffers and port registers sit under the ``smp_`` pins, between the first and
second snapshot buffers. The drop there comes from the M1 and M2 rails and the
sparse M7, not from the bumps. The VDD_TRK drop sits at the partitions' M6
pins under the centre of each partition.

5 Bump Map Decision
===================

The 50 um pitch stays, with one row of VDD and VSS over the band and two rows
of VDD_TRK and VSS over the partitions. The drop is local to the grid below
M8, so more bumps would not cure it. The next grid will place M7 over the band
every 10.8 um, widen the band's M5 and M6 straps, and be judged again with the
partition's own power figure, which is expected to be below the per-cell
estimate used here.

6 Not Checked
=============

* The partition's own power and its internal drop (0.5% share).
* The drop on a routed grid and with signoff's resistance for M9 (0.4 ohm a
  square), which can differ from ``set_layer_rc``.
* Activity from the workload bench. The input activity of 0.5 is a guess.
* One M5 strap at x = 330.8 um lands on the edge of the fourth snapshot buffer
  and gets no via to its M4 bars (PDN-0110, 55 places). The buffer is fed by
  the neighbouring straps.
