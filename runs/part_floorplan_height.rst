==========================================================
ulc_part: Core Height
==========================================================

1 Cause
=======

Run part-2 kept the planned core height of 104 um (385 rows) and sized the
width for 54% utilization of the synthesized scan netlist (4,655 um2 of cells
and 2,127 um2 of SRAMs). The core came out 120.6 um wide, so four partitions
10 um apart span 521 um, and with the 50 um band the die is about 521 x 160 um
(3.3:1), against about 2.5:1 in the specification.

2 Fix
=====

The height was derived from the aspect instead. With a core area A per
partition, four partitions 10 um apart and a 50 um band::

    (4 A / h + 30) / (h + 50) = 2.5    gives    h = 124 um for A = 12,540 um2

The core is now 459 rows (123.93 um) high and 101.36 um wide, and the die
about 435 x 176 um. The state SRAM (84 um) leaves about 38 um of rows under
it, which the MAC lanes use.

3 Result
========

The two runs are compared below. The RTL also changed between them, so the
slack difference is not the height's alone.

=================  ==============  ==============
Figure             part-2          part-3
=================  ==============  ==============
core (um)          120.6 x 104.0   101.4 x 123.9
partition die      122.8 x 106.1   103.5 x 126.1
utilization        53%             53.4%
WNS (ps)           +89.0           +76.9
worst path         u_extrap        cfg_spacing_reg to
                   update_valid    u_tracker.h_pred
                   to weight_q
hold (ps)          -0.3            -0.3
=================  ==============  ==============

Both runs meet the placement target of -62 ps with margin, and the picture
(``part_place.png``) shows the intended order: state SRAM in the west, the
tracker between the SRAMs, the extrapolator by the weight banks and the lanes
in the south-east over their pins.
