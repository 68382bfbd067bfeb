==========================================================
ulc_part: First Synthesis
==========================================================

1 Result
========

The first complete RTL of ``ulc_part`` was synthesized flat with Yosys
(``read_slang``), TRK_MULTS = 4, at the WC corner with LVT, RVT and SLVT
cells. Flops were mapped to DFFHQNx1 (LVT) and five clock gates ICGx1 were
inferred. The result is compared with the plan below.

==========================  ==========  ==========
Figure                      Plan        Synthesis
==========================  ==========  ==========
cells                       23,500      36,830
cell area (um2)             2,900       4,421
flops                       n/a         3,068
SLVT share                  at most 25% 20.1%
==========================  ==========  ==========

About 2,500 of the cells are buffers that ABC inserts and placement removes
again (2,832 were removed in run part-1), so the logic is about 34,300
cells. The locked limit allows 70,500. The tracker holds 1,986 of the 3,068
flops.

2 Consequences
==============

The partition core grows from the planned 92 x 104 um to 12,540 um2 at 54%
utilization, so the block's die outline in the specification must be derived
again (see ``part_floorplan_height.rst``).

Only five clock gates were inferred, because most registers have a
synchronous reset that takes priority over their enable, which Yosys's
``clockgate`` does not fold into the gate's enable.

3 Warnings
==========

Yosys reports conflicting drivers on the static variables of the tracker's
functions ``sat16``, ``op_stage`` and ``op_mult`` (132 bits), because each
function is called from several processes and is not declared ``automatic``.
The final ``check -assert`` is clean, so the conflicting copies were unused,
but the functions should be declared ``automatic``. The same warning appears
in the top for ``u_crossbar.part``.

4 Worst Paths at Placement
==========================

In run part-1 the ten worst setup paths all started at the input ``rst_n``,
which the RTL then used directly as the synchronous reset of the tracker's
valid and updated bits (about 600 flops). They met the 475 ps left inside the
partition, with 49.5 ps to spare::

    49.5  rst_n   u_tracker.track_updated[10]$_SDFFE_PP0P_/D
    50.3  rst_n   u_tracker.track_updated[19]$_SDFFE_PP0P_/D
    50.3  rst_n   u_tracker.track_updated[8]$_SDFFE_PP0P_/D

The reset is now registered at the partition edge (``reset_n``) like every
other input, and in run part-3 the worst paths are inside the tracker::

    76.9  cfg_spacing_reg[2]$_DFF_P_/QN   u_tracker.h_pred[18]$_SDFF_PN1_/D
    93.0  cfg_spacing_reg[2]$_DFF_P_/QN   u_tracker.h_pred[21]$_SDFF_PN1_/D
   103.4  cfg_spacing_reg[2]$_DFF_P_/QN   u_tracker.h_pred[22]$_SDFF_PN1_/D

The product of the pilot spacing and ``dh`` in the prediction ``hp = h + L dh``
is the longest path. No RTL change is needed for the placement target.
