==========================================================
ULC Implementation Runs
==========================================================

1 Runs
======

The partition ``ulc_part`` is built by ``make part-place`` with the flow in
``flow/``, at 1.25 ns, corners SS (setup) and FF (hold), 5% derates and 25/8 ps
of uncertainty. The top ``ulc_top`` is built by ``make top-place`` on the
partition's abstract and timing views, with the same corners and margins.
Timing at placement uses ideal clocks. From run part-6 on, ``make part-gds``
and ``make top-final`` continue through the clock tree, routing, the ECO and
fill, and from run top-22 on the top's ECO is followed by its hold rounds. The runs are listed below in order. Slacks are in ps, utilization
counts cells, taps and macros over the core, and overflow is the share of
global-routing tiles that the placer's congestion estimate marks as
overflowed (for runs that reached global routing, the router's overflow
count). DRC is the detailed router's violation count.

=========  ===============  ================  ======  ======  ======  =========  =====  =====  ================
Run        Netlist          Stage reached     WNS     TNS     Hold    Overflow   DRC    Util.  Core (um)
=========  ===============  ================  ======  ======  ======  =========  =====  =====  ================
standin    stand-in, 19.4k  placement         +6.4    0       -12.1   0.38%      n/a    54%    82.0 x 104.0
part-1     RTL, 36.8k       placement         +74.2   0       -0.4    n/a        n/a    53.5%  120.6 x 104.0
part-2     RTL, 37.1k       placement         +89.0   0       -0.3    n/a        n/a    53%    120.6 x 104.0
part-3     RTL, 37.1k       placement         +76.9   0       -0.3    0.22%      n/a    53.4%  101.4 x 123.9
part-4     RTL, 35.3k       placement (CI)    +87.0   0       -0.2    0.22%      n/a    53.4%  98.3 x 123.9
part-5     RTL, 33.9k       placement (CI)    +94.9   0       -0.3    0.10%      n/a    54%    95.5 x 123.9
top-1      RTL, 22.7k       placement         +236.5  0       -0.3    0.51%      n/a    76%    420.6 x 174.7
top-2      RTL, 22.7k       placement         +185.0  0       -0.3    n/a        n/a    76%    n/a
top-3      RTL, 22.7k       placement         +197.4  0       -0.3    0.58%      n/a    76%    405.6 x 174.7
part-6     RTL, 33.9k       GDS, sign-off     +40.7   0       +5.1    0          0      56.0%  95.5 x 123.9
top-4      RTL, 22.6k       global route      -187.4  n/a     -12.2   1,973      n/a    n/a    405.6 x 174.7
top-5      RTL, 22.6k       global route      -156.1  n/a     -98.0   4,546      n/a    n/a    405.6 x 174.7
top-6      RTL, 22.6k       global route      -143.7  n/a     -3.5    0          n/a    n/a    405.6 x 174.7
part-7     RTL, 34.5k       GDS, sign-off     +44.0   0       +2.0    0          0      53.4%  101.2 x 123.9
top-7      RTL, 22.7k       GDS, sign-off     +18.8   0       -29.6   0          0      77%    428.5 x 174.7
part-8     RTL, 32.3k       GDS, sign-off     +41.0   0       +6.1    0          0      54%    97.8 x 123.9
top-8      RTL, 18.2k       global route      -210.0  n/a     +10.0   0          n/a    76%    414.9 x 174.7
top-9      RTL, 18.2k       GDS, sign-off     +107.0  0       +0.1    0          0      73.8%  414.9 x 180.1
top-10     RTL, 18.2k       ECO, stopped      -30.8   n/a     -8.7    0          0      n/a    414.9 x 180.1
top-11     RTL, 18.2k       ECO, stopped      +108.9  n/a     -15.0   0          0      n/a    414.9 x 180.1
part-9     RTL, 32.3k       GDS, sign-off     +32.2   0       +10.4   0          0      53.9%  98.4 x 123.9
top-12     RTL, 18.2k       GDS, sign-off     -227.1  -991.5  -8.6    0          0      73.9%  417.3 x 180.1
part-10    RTL, 32.3k       GDS, --only       +53.4   0       +8.9    0          0      54.0%  98.4 x 123.9
top-13     RTL, 18.2k       detailed route    n/a     n/a     n/a     0          n/a    n/a    417.3 x 180.1
part-11    RTL, 32.3k       GDS, sign-off     +45.9   0       +8.9    0          0      54.0%  98.4 x 123.9
top-14     RTL, 18.2k       GDS, sign-off     +80.0   0       -2.2    0          0      73.8%  417.3 x 180.1
part-12    RTL, 32.3k       GDS, sign-off     +45.9   0       +8.9    0          0      54.0%  98.4 x 123.9
top-15     RTL, 18.2k       ECO, stopped      +80.5   n/a     -31.8   0          0      n/a    417.3 x 180.1
part-13    RTL, 32.3k       GDS, sign-off     +45.9   0       +8.9    0          0      54.0%  98.4 x 123.9
top-16     RTL, 18.2k       GDS, sign-off     +79.2   0       +6.9    0          0      73.9%  417.3 x 180.1
part-14    RTL, 32.7k       GDS, sign-off     +42.5   0       +11.4   0          0      53.9%  99.0 x 123.9
top-17     RTL, 21.4k       detailed route    +32.9   n/a     -96.8   0          n/a    n/a    419.9 x 180.1
part-15    RTL, 32.7k       GDS, sign-off     +27.1   0       +6.0    0          0      54.4%  98.4 x 123.9
top-18     RTL, 21.4k       GDS, sign-off     +90.2   0       +5.6    0          0      74.5%  417.3 x 180.1
part-16    RTL, 32.8k       GDS, sign-off     +28.7   0       +12.3   0          0      53.6%  99.7 x 123.9
top-19     RTL, 21.5k       ECO, stopped      +106.8  n/a     -10.9   GRT-0116   0      n/a    417.3 x 180.1
top-20     RTL, 21.5k       ECO, stopped      +106.8  n/a     -11.0   GRT-0116   0      n/a    417.3 x 180.1
part-17    RTL, 32.9k       GDS, sign-off     +27.1   0       +11.6   0          0      53.9%  99.7 x 123.9
top-21     RTL, 21.4k       GDS, sign-off     +86.8   0       -4.4    0          0      75.4%  417.3 x 180.1
top-22     RTL, 21.4k       GDS, hold rounds  +86.7   0       +5.7    0          0      n/a    417.3 x 180.1
top-23     RTL, 21.4k       GDS, sign-off     +86.5   0       +5.7    0          0      75.4%  417.3 x 180.1
=========  ===============  ================  ======  ======  ======  =========  =====  =====  ================

Run part-6 is the first routed partition, with scan chains, clock trees,
the ECO stage and fill (``part_route.rst``). Its slacks are those of its
sign-off run, every mode at SS, TT and FF on freshly extracted parasitics.
Runs top-4 to top-6 are recorded in ``top_route.rst``. Their setup figures
are those of the test ports, which the flow times without case analysis.
Run top-6 routed globally without overflow but stopped in the incremental
route after its repair (GRT-0229).

Runs part-8 and top-8 are the first on the clock-gated netlist
(``closure_8.rst``). Run part-8's figures are those of its whole sign-off
run. Run top-8 was stopped in detailed routing. Its setup figure is that of
the global-route repair session at SS, and its hold figure that of the hold
passes with FF alone.

Run top-9 has a band of 200 rows and the delay buffers ahead of both
register trees (``closure_9.rst``). Runs part-8 and top-9 were built a second
time from an empty build folder and gave the same figures at every stage. The
figures of both rows are those of the whole ``make signoff`` run at commit
3fba6d8 on that second build, which took 1,928 s with the layout stages up to
date (partition 42 minutes and top 92 minutes to GDS and views before it).

Run top-10 moved each partition output's clamp under its pin and split the
far registers of gated clock leaves (``closure_10.rst``). Its ECO stopped
in the first pass with ODB-0373, on a setup repair of a path to
``scan_out[14]`` that no sign-off mode times. Its figures are those of the
stopped ECO session at SS.
Run top-11 adds a false path to ``scan_out`` in the flow's SDC and was
stopped in the first ECO pass, before its fast-corner passes and sign-off.
Its figures are those of that pass before repair, at SS.

Runs part-9 and top-12 are the release run (``closure_11.rst``), built
from an empty build folder at commit 52a2cb1; their figures are those of
the sign-off of both levels. Run top-12's setup figure is the func output
setup to ``scan_out`` and its hold figure the shift mode's at FF. Run
part-10 is the partition alone with the weight banks under whole strap
pairs, judged by sign-off checks run with ``--only``.

Run top-13 was the top on run part-10, stopped in detailed routing to land
the release records; it gave no figure. Runs part-11 and top-14 are
release run 2 (``closure_12.rst``), built from an empty build folder at
commit fa448e8; their figures are those of the sign-off of both levels, and
run top-14's hold figure is the worst at FF of every mode.

Runs part-12 and top-15 are release run 3 (``closure_13.rst``), from a clean
clone of eb55f04, continued at fb4aa8a after the top's ECO stopped with
DRT-1231. Run part-12 gave the figures of part-11 exactly. Run top-15's
figures are those of the flow's extraction of its detailed route, before
the ECO, at SS (hold at SS, which the ECO's first pass repairs).

Runs part-13 and top-16 are release run 4 (``closure_14.rst``), from a clean
clone of c8aec60 whose ECO scripts were brought to 2fac0eb before the top
reached its ECO. Run part-13 gave the figures of part-12 exactly. Run
top-16's figures are those of its sign-off; its hold figure is the worst of
every mode and corner (shift at FF).

Runs part-14 and top-17 are the first on the RTL of commit 8523efd
(``closure_15.rst``). Run part-14's core came out 99.036 um wide, which made
the top's die 76,921 um2, over its goal, so run top-17 was stopped in its
detailed route. Its figures are those of its global route at SS. Runs
part-15 and top-18 are release run 6, built from a clean clone of commit
9b10aa3, with the partition's core held at 98.388 um. Their figures are
those of the sign-off of both levels, and run top-18's hold figure is the
worst of every mode and corner.

Runs part-16 and top-19 are release run 7 (``closure_16.rst``), from a clean
clone of commit 76cb525: the partition 1.296 um wider in channels of
2.592 um. Run part-16's figures are those of its sign-off. Run top-19
stopped in the functional ECO pass at FF, whose incremental global route
ended with congestion (GRT-0116); its figures are those of the ECO's reading
of the routed database (setup at SS, hold at FF before repair), and its DRC
figure is the detailed route's. Run top-20 is the ECO of the same routed
database at commit e678b8c, with a hold margin of 6 ps, which stopped in the
same place.

Runs part-17 and top-21 are release run 8 (``closure_17.rst``), from a clean
clone of commit ad0f732, with the banks swapped at the symbol start and the
ECO's incremental global route allowed congestion. The figures of both are
those of their sign-off. Run top-21's hold figure is the worst of every mode
and corner, one endpoint at FF that the ECO's hold repair left.

Runs top-22 and top-23 are release run 9 (``closure_18.rst``): the routed
database of run top-21 finished by the top's new hold rounds, at commits
61ad716 and 1382a4d, with the partition of run part-17. Run top-22's figures
are the flow's, the worst of the hold rounds' last round (setup at SS, hold
at SS and FF); its sign-off passed slack and was stopped, and flat timing
read -0.003 ps at a scan input.
Run top-23, whose hold rounds give the scan inputs 8 ps more, was signed off,
and its figures are those of its sign-off.

The stand-in netlist had the partition's ports and its three SRAMs and was
used only to build the floorplan, grid and checks. It is not kept. The RTL
changed between the runs part-1 to part-4, so their netlists differ. Run
part-4 is the first clean run of ``.ci/run``, which took 559 s, and its
placement kept 21.9% of the cells in SLVT. Run part-5 is the partition at
``TRK_MULTS = 3`` in the clean run of ``.ci/run`` on the committed tree, which
took 768 s with the mutants of the bench running beside the flow.

The top runs count the top's own cells, and their utilization counts the
partitions as macros. Run top-1 read partition views whose clock-to-output
arcs were 390 ps too short, so its slack is not valid (see
``top_first_place.rst``). Run top-2 had the corrected views, and run top-3
the partition at TRK_MULTS = 3, whose narrower abstract (97.6 um) gives a
die of 407.8 x 176.9 um. The overflow and core of run top-2 were not kept.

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
``ulc_top_early_ir.rst``             early static drop of the top, bump map
``top_first_place.rst``              first placement of the top on the partition views
``part_route.rst``                   first routed partition, its clock tree, ECO and fill
``top_route.rst``                    top clock gates and the global-route overflow
``closure_8.rst``                    clock gating, scan output gates, hold by mode and corner
``closure_9.rst``                    band height, register trees in step, sign-off of top-9
``closure_10.rst``                   clamps under their pins, gated leaves, the ECO stop
``closure_11.rst``                   release run, port skew and slew by ECO, strap pairs
``closure_12.rst``                   release run 2, flow timing as sign-off reads it
``closure_13.rst``                   release run 3, centred clock leaves, ECO margin and retry
``closure_14.rst``                   release run 4, the ECO route after DRT-1231, top misses closed
``closure_15.rst``                   beam-table takes and symbol starts, release run 6
``closure_16.rst``                   four-state mends, partition width, port hold, release run 7
``closure_17.rst``                   sweep at the symbol start, ECO congestion, release run 8
``closure_18.rst``                   hold rounds after the top's ECO, release run 9
===================================  ================================================

``part_synth_cells.txt`` holds the synthesis cell counts and
``part_place.png`` the placed partition of run part-4 (state SRAM in the west,
weight banks in the north-east, tracker flops blue, extrapolator green, lane 0
orange, lane 1 magenta, gates olive). ``top_place.png`` is the placed top of
run top-3 (partitions and snapshot buffers grey, staging and crossbar blue,
snapshot path green, collection orange, control red, gates olive).
``part_route.png`` is the routed partition of run part-17 and
``top_route.png`` the routed top of run top-23 (release run 9), with
the signal wires coloured by layer (M2 blue, M3 green, M4 orange, M5 magenta, M6 cyan, M7 red).
