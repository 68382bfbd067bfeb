==========================================================
Run top-10: Clamps Under Their Pins and Gated Leaves
==========================================================

Run top-10 rebuilds the top from placement on the views of run part-8, at
commit 4744f55 with 10 threads. Two changes to the top's flow came with it,
each aimed at a miss of run top-9's sign-off (``closure_9.rst`` section 5).

1 Clamps Under Their Pins
=========================

Run top-9 keeps the 296 partition output nets from repair, because a buffer
between a partition output and its clamp sits on VDD with a floating input
while VDD_TRK is off. The timing-driven placer, however, had pulled the
clamps towards their loads, so the clamps of ``u_part3`` lay from 73.7 to
328.6 um while the partition spans 315.0 to 414.9 um. Those long nets had no
buffer, and 72 clamp inputs saw up to 0.634 ns of slew at SS against 0.32.

After global placement each clamp is now moved under the partition pin that
drives it, just below the partition's halo, and legalized with the other
cells. The clamp's output is on VDD and can be buffered to its loads. On the
placed database the farthest clamp lies 3.4 um from its pin::

    [INFO FLW-0244] 296 clamps moved under their partition pins.

2 Gated Leaves
==============

The common tree stage gives the registers of a register-tree leaf that lie
more than 40 um from its buffer a second buffer. Leaves behind a clock gate
were left out, and in run top-9 one of them reached 68 um from its buffer
(``clkbuf_2_0_0__15839_``), whose last register saw 62.1 ps of clock-pin slew
at TT against 60. The top's tree step now splits gated leaves in the same
way::

    [INFO FLW-0169] 2 gated leaves split for registers more than 40 um from their buffer.

3 Stages and the ECO Stop
=========================

The stages gave the figures below, in ps, from the flow's own reports.
Setup counts the test ports, which the flow times in func without case
analysis.

==============  =======  ======  ===================================================
Stage           Setup    Hold    Notes
==============  =======  ======  ===================================================
Placement       +41.8    -0.4    ideal clocks, 296 clamps moved
Clock tree      +14.6    +9.2    3,311 func and 170 shift hold buffers (FF alone)
Global route    -76.2    +10.0   0 overflow, 43 hold buffers (FF alone)
Detailed route  n/a      n/a     0 violations, 29 minutes
ECO func SS     -30.8    -8.7    stopped with ODB-0373
==============  =======  ======  ===================================================

Every setup miss from the tree stage on ended at ``scan_out[12]`` to
``scan_out[15]``. The chains of ``u_part3`` leave it through status clamps
that now stand under ``u_part3`` at the east end, so the path from the clamp
enable to the scan ports on the west edge crosses the die. No sign-off mode
times it: func and trkoff hold ``scan_en`` at 0, which holds every
``scan_out`` at 0, and shift runs at 100 MHz. The ECO's setup repair at SS
took it up all the same, and its pin swap on the clamp of
``part_scan_out[14]`` stopped the stage::

    0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -30.804 |  -6706.8 |  -42.0 |  2 | scan_out[14]
    [WARNING RSZ-0075] makeBufferedNet failed for driver control_rst_n$_DFFE_PP_/QN
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net part_scan_out\[14\]

The flow's SDC of the top (``flow/ulc_top/flow.sdc``) already takes the
setup checks from ``scan_en`` and ``test_mode`` out. It now takes those to
``scan_out`` out too. Keeping the clamp cells from repair as well was tried
and stopped placement, because repair then could not buffer the 64 clamp
enables of a partition::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_result_clamp3.gen_bit\[0\].u_and/B' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net3925

Run top-11 carries the SDC change alone.

4 Run top-11
============

Run top-11 rebuilt the top from the floorplan with the false path to
``scan_out`` in the flow's SDC, on the same views, with the clamp moves and
the gated-leaf split of run top-10. It was stopped in its ECO stage, so it
has no sign-off result. Its stages gave the figures below, in ps, from the
flow's own reports.

==============  =======  ======  ===================================================
Stage           Setup    Hold    Notes
==============  =======  ======  ===================================================
Placement       +132.1   -0.4    ideal clocks, 296 clamps moved
Clock tree      +41.9    +10.0   1 gated leaf split, 3,055 func, 39 shift and 2 trkoff
                                 hold buffers (FF alone)
Global route    +22.0    +9.7    0 overflow, 55 func and 1 shift hold buffers
Detailed route  n/a      n/a     0 violations, 29 minutes
ECO func SS     +108.9   -15.0   no setup miss, 78 hold buffers, 3,580 nets routed
                                 again; stopped with the session
==============  =======  ======  ===================================================

The worst setup path after global routing runs from ``control_rst_n`` to
``part_clock_enable``, in the control logic, and no path to ``scan_out``
is timed any longer. The ECO's passes at FF, the final database, the
sign-off and the own checks were not run.

