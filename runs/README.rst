==========================================================
ULC Implementation Runs
==========================================================

1 Runs
======

The partition ``ulc_part`` is built by ``make part-place`` with the flow in
``flow/``, at 1.25 ns, corners SS (setup) and FF (hold), 5% derates and 25/8 ps
of uncertainty. Timing at placement uses ideal clocks. The runs are listed
below in order. Slacks are in ps, utilization counts cells, taps and macros
over the core, and overflow is the share of global-routing tiles that the
placer's congestion estimate marks as overflowed. No run has been routed yet,
so there is no DRC count.

=========  ===============  ================  ======  =====  ======  =========  =====  ================
Run        Netlist          Stage reached     WNS     TNS    Hold    Overflow   Util.  Core (um)
=========  ===============  ================  ======  =====  ======  =========  =====  ================
standin    stand-in, 19.4k  placement         +6.4    0      -12.1   0.38%      54%    82.0 x 104.0
part-1     RTL, 36.8k       placement         +74.2   0      -0.4    n/a        53.5%  120.6 x 104.0
part-2     RTL, 37.1k       placement         +89.0   0      -0.3    n/a        53%    120.6 x 104.0
part-3     RTL, 37.1k       placement         +76.9   0      -0.3    0.22%      53.4%  101.4 x 123.9
part-4     RTL, 35.3k       placement (CI)    +87.0   0      -0.2    0.22%      53.4%  98.3 x 123.9
=========  ===============  ================  ======  =====  ======  =========  =====  ================

The stand-in netlist had the partition's ports and its three SRAMs and was
used only to build the floorplan, grid and checks. It is not kept. The RTL
changed between the runs part-1 to part-4, so their netlists differ. Run
part-4 is the first clean run of ``.ci/run``, which took 559 s, and its
placement kept 21.9% of the cells in SLVT.

2 Records
=========

The runs that decided something have a record of their own.

===================================  ================================================
Record                               Subject
===================================  ================================================
``part_first_synthesis.rst``         first synthesis of the RTL, cell count
``part_floorplan_height.rst``        core height from the block's aspect
``part_flow_checks.rst``             stage checks and check_floorplan seen to fail
``part_early.rst``                   early sign-off of the partition and the top
===================================  ================================================

``part_synth_cells.txt`` holds the synthesis cell counts and
``part_place.png`` the placed partition of run part-4 (state SRAM in the west,
weight banks in the north-east, tracker flops blue, extrapolator green, lane 0
orange, lane 1 magenta, gates olive).
