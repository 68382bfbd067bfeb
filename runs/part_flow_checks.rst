==========================================================
ulc_part: Flow Checks Seen to Fail
==========================================================

1 Stage Checks
==============

The floorplan and placement stages stop on an SDC name that matches nothing,
on an unclean ``check_setup`` (unconstrained endpoints among others), on an
illegal macro and on an unconnected supply. Two of them failed while the flow
was built on the stand-in netlist.

The macro check failed first, because ``place_macro`` snaps a macro unless it
is given ``-exact``::

    [WARNING FLW-0121] u_bank0 lies outside the core.
    [WARNING FLW-0121] u_state lies outside the core.
    [ERROR FLW-0124] 2 macro faults.

The supply check failed next, because the tie cells that ``repair_tie_fanout``
adds were created after ``global_connect``::

    [WARNING FLW-0130] u_state_55/VSS is not on a GROUND net.
    [ERROR FLW-0132] 110 supply faults.

Both were fixed in the flow (``-exact``, tie cells before the grid), and the
checks pass since. The grid check (``check_power_grid``) runs at placement
only, because it counts unplaced cells as unconnected.

2 check_floorplan
=================

``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds the placed
partition and the flow's settings to the floorplan and scan targets. On run
part-3 it gives 23 passed, 0 failed. Its first run on part-1 failed one item,
a fault of the check itself: the lower weight bank stands under the upper one,
not at the core's edge, and the check now accepts a macro stacked within 4 um
under one that is at the edge::

    FAIL  macro north u_weight_bank1.u_mem top edge at 82.350 um, core top 105.030 um

It was then run on a wrong input: the placed database with the state SRAM
turned to R0 (pins on the core's edge) and a copy of the flow settings with a
utilization of 0.60 and signal layers up to M7. Four items failed::

    FAIL  utilization setting        floorplan target 0.60, plan 0.54
    FAIL  macro pins u_state_sram.u_mem R0, pins on the west edge
    FAIL  macro halos                5834 rows or cells inside the 2 um halos
    FAIL  routing layers setting     signal M2-M7, clock M4-M6
    check_floorplan: 19 passed, 4 failed

The scan chains are not stitched yet. The check confirms that every flop is an
SDFH with SE on ``scan_en``, that every clock gate's SE is on ``scan_en`` and
that the eight chain ports exist, and reports that each SI still takes its own
flop's QN. Chain order, length and balance are not checked.
