==========================================================
ulc_top: First Placement on the Partition Views
==========================================================

1 Run
=====

``make top-place`` synthesizes the top with the partitions as black boxes,
writes the partition's views from its placed database (``make part-views``),
and then builds the top's floorplan, grid and placement with the partitions
as macros. The views are the abstract ``build/ulc_part/ulc_part.lef`` and one
Liberty model for each of SS, TT and FF, each written by
``write_timing_model`` in a session with one corner loaded, from the
functional SDC without its port drivers and without its case analysis. Every
stage ran with 6 threads. The partition RTL changed twice during the work,
so the three runs below have different partitions.

Run top-3 (partition at TRK_MULTS = 3, placed at +94.9 ps) ended with::

    tns max 0.0
    wns max 0.0
    worst slack max 197.4
    worst slack min -0.3
    Design area 54003 um^2 76% utilization.
    [INFO FLW-0112] check_setup is clean.
    [INFO FLW-0135] Grids VDD VDD_TRK VSS reach every instance.

2 Clock-Tree Path of the Partition Model
========================================

In run top-1 the partition's outputs arrived before the clock edge. The path
from ``u_part0/res_data0[5]`` to the output collection read::

    0.0     0.0 ^ u_part0/clk (ulc_part)
    -243.6 -243.6 ^ u_part0/res_data0[5] (ulc_part)

The arc itself is 139.7 ps at the load found (``report_dcalc``), but
``write_timing_model`` gave the clock pin of the placed partition a
``max_clock_tree_path`` of 390 ps at SS (187 ps at FF), while it wrote the
arcs with ideal clocks. Under ideal clocks the top subtracts that path from
every clock-to-output arc (146.7 - 390.3 = -243.6 with the 5% derate). The
value is no latency of the partition: its unbuffered clock nets give several
ns when propagated. The views script now sets both clock-tree paths to zero
while the view comes from a database without a tree, and stops if it does not
find exactly two. With a routed partition the arcs include the tree and the
paths are kept.

The runs before and after the fix are compared below. The partition also
changed between them, so the difference is not the fix's alone.

==========================================  ==========  ==========
Figure                                      top-1       top-3
==========================================  ==========  ==========
worst slack from a partition output (ps)    854.5       399.5
worst slack, all paths (ps)                 +236.5      +197.4
==========================================  ==========  ==========

Run top-2, the first with the corrected views, gave +185.0 ps. The worst
path from a partition output in run top-3 runs from ``u_part3/part_ready``
to ``snp_ready``.

3 Control-Reset Flag
====================

The flag is the register ``control_rst_n$_SDFFE_PN0P_`` of the flat netlist,
which ``get_cells {control_rst_n*}`` in ``flow/ulc_top.ports.sdc`` finds. It
now loads only when the divider enable is high, that is on the ``clk`` edges
that are also ``clk_ctrl`` edges, which the assertion in ``ulc_clocking.v``
checks. A path from it to a control output therefore has a full ``clk_ctrl``
period. OpenSTA applies the multicycle as expected: the path is launched at
1,250 ps and captured at 3,750 ps, and hold is checked at the launching edge.
The six outputs of run top-3 are listed below. Without the multicycle the
capture edge is 1,250 ps earlier, so each slack would be 1,250 ps lower.

===============  ==================  ===================  ==========
Output           Setup slack (ps)    Without multicycle   Hold (ps)
===============  ==================  ===================  ==========
pwr_req          762.7               -487.3               97.9
s_axi_rvalid     778.2               -471.8               53.2
s_axi_awready    789.0               -461.0               52.3
s_axi_wready     794.1               -455.9               49.3
s_axi_arready    805.7               -444.3               48.2
s_axi_bvalid     805.9               -444.1               45.6
===============  ==================  ===================  ==========

4 Worst Paths
=============

No path fails setup. The ten worst setup endpoints of run top-3 are listed
below. The first is the snapshot port's ready loop with its 625 ps input
budget, and the next are the synchronized core reset's fan-out into the BIST
and sequencer registers.

======  ==============================  ====================================================
Slack   Start                           End
======  ==============================  ====================================================
197.4   snp_data[41]                    snp_ready
289.6   core_rst_n                      u_top_bist.gen_buffer[2].u_buffer_bist.check
313.0   core_rst_n                      u_top_bist.gen_buffer[2].u_buffer_bist.check_value
314.4   core_rst_n                      u_top_bist.gen_buffer[2].u_buffer_bist.element[0]
315.6   core_rst_n                      u_top_bist.gen_buffer[3].u_buffer_bist.second_op
318.7   core_rst_n                      u_top_bist.gen_buffer[2].u_buffer_bist.second_op
322.3   core_rst_n                      u_sequencer.fill_offset[3]
324.9   core_rst_n                      buffer_bist_addr[22]
325.8   u_sample_in.port_valid          read_bank[713]
325.9   u_sample_in.port_valid          read_bank[235]
======  ==============================  ====================================================

Hold at FF misses by at most 0.3 ps, on the input port registers of the
``smp_`` and ``s_axi_`` ports under ideal clocks, as in the partition. It is
left to the clock-tree stage.

5 Early Sign-off
================

``signoff run signoff/ulc_top.toml --early build/ulc_top/3_place.odb`` passed
every check that an early run holds, with the partition's Liberty read::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
          note: not proved here ... the multicycle paths ... flow/ulc_top.ports.sdc:51, :52
    PASS  constrained  26 of 26 items passed
    PASS  sdc          32 of 32 items passed
    SIGNOFF PARTIAL ulc_top (not signed off): 5 passed

The multicycle rests on the assertion in ``ulc_clocking.v``. ``make
early-top`` now uses the placed database when its stamp matches the current
netlist and views, and the netlist otherwise.

6 Not Checked
=============

* The partition views come from placement, with ideal clocks. The clock pin
  of the model carries the whole unbuffered clock load (1,267 fF at SS), which
  the top's tree must not be built against.
* The shift and trkoff modes were not timed by the flow, only by the early
  run's constraint checks.
* The drop run on run top-3 gave 31.9% on VDD and 21.8% on VSS, against
  10.9% and 12.9% on the stand-in (``ulc_top_early_ir.rst``). The cause was
  not looked into. The bump sources in ``flow/ulc_top/bumps.toml`` were
  written by that run for the 407.8 um die, with the bumps now centred on
  the die.
* The scan chains are still not stitched, and the partition's scan outputs
  are tied low.
