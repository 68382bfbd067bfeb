==========================================================
ULC Uplink Doppler-Tracking Combiner: Integration Notes
==========================================================

1 Block
=======

The ULC combines the beam-domain uplink of one 100 MHz NR carrier for 16
users. It takes 32 beam samples per subcarrier from the beamformer, takes
channel snapshots from the estimator and drives the combined users to the
demapper. The chip holds two ULC blocks.

The block is delivered as one hard macro ``ulc_top``. It contains the top level
on the always-on rail VDD and four placed copies of the tracker partition
``ulc_part`` (``u_part0`` to ``u_part3``) on the switched rail VDD_TRK. These
notes give what the chip must provide and respect. Port and register
behaviour is defined in the interface specification (ULC Interface
Specification).

2 Views and Hand-Off
====================

The views are written by ``make handoff`` from the final databases of both
levels into one folder (``build/handoff``), which is handed to the chip team
whole. The run that writes them is named by ``HANDOFF_RUN``.

2.1 Views
---------

The views and their sources are listed below. Each file carries the name of
its level (``ulc_top.lef``, ``ulc_part_ss.lib``), and each SDC also its mode
(``ulc_top.trkoff.sdc``).

==========  ============  =====================================================
View        Folder        Made from
==========  ============  =====================================================
GDS         ``gds``       final DEF of each level, streamed by KLayout with the
                          cell layouts, the partition's GDS merged into the
                          top's
LEF         ``lef``       ``write_abstract_lef`` on the final database of each
                          level
Liberty     ``lib``       ``write_timing_model`` on the final database and its
                          SPEF at SS, TT and FF, with the level's functional
                          SDC
Netlist     ``netlist``   ``write_verilog`` on the final database, without
                          taps, fill and decaps, with the scan chains stitched
SPEF        ``spef``      OpenRCX extraction of the final database
SDC         ``sdc``       each mode's SDC read on the final database and its
                          SPEF at SS, then written out by ``write_sdc``
UPF         ``power``     ``flow/ulc.upf`` as it stands
Pin order   ``pins``      pin shapes of the final ``ulc_top`` database
Bump map    ``bumps``     bump rows of ``flow/ulc_top/bumps.tcl`` placed on the
                          final die of ``ulc_top``
Checks      ``checks``    one report for each check of section 2.5
==========  ============  =====================================================

Every text view begins with one comment line that gives the commit, the run
and the files that it was made from. A commit with uncommitted changes to
tracked files is marked ``-dirty``. ``MANIFEST.csv`` lists every file with its
kind, source, commit, run and SHA-256, and it is the only record of commit and
run for the GDS files.

2.2 Constraints
---------------

The modes of the SDC are func (trackers on), trkoff (VDD_TRK off and the
partitions isolated) and shift (scan shift). ``ulc_part`` has func and shift.

The flow's SDC computes the port delays from the mean clock arrival at the
registers with procedures of the sign-off tool. The handed-off SDC holds the
result instead. Each port delay is given against the register nearest that
mean (``-reference_pin``), chosen at SS on the final parasitics, so the file
sources no other file. The clocks are propagated, and the file must be read
with the SPEF of the same run.

A fresh session that reads the written SDC on the hand-off netlist must find
the worst slacks of the original SDC to within 0.001 ps. The slacks of the
hand-off made from the final databases of release run 9 (runs part-17 and
top-23, ``runs/closure_18.rst``), named with commit 1382a4d, are listed
below, in ps at SS. Hold at FF is signed off as well (top +6.0 ps).

===============  =======  =========  ==========  =========  ==========
Level            Mode     Setup      Setup       Hold       Hold
                          original   written     original   written
===============  =======  =========  ==========  =========  ==========
``ulc_part``     func     27.12      27.12       27.43      27.43
``ulc_part``     shift    3,635.38   3,635.38    27.43      27.43
``ulc_top``      func     86.53      86.53       5.70       5.70
``ulc_top``      trkoff   86.53      86.53       5.70       5.70
``ulc_top``      shift    753.39     753.39      5.70       5.70
===============  =======  =========  ==========  =========  ==========

2.3 Pin Order and Bump Map
--------------------------

The pin order lists every signal pin of ``ulc_top`` with its edge, index, pin
name, x, y and layer. The south edge is indexed from west to east and the west
edge from south to north. The coordinates are the centre of the pin shape in
um from the lower-left corner of the die.

The bump map lists every bump with its net, the centre of its pad in um and
the layer M9, on which the pad lands on the supply straps. The pads are 16 um
square on a 50 um pitch. The bumps are not drawn in the GDS. Both files begin
with a comment line (``#``) that a CSV reader must skip.

2.4 Typical Views and Estimates
-------------------------------

The views and figures below rest on data that is typical only or estimated.

=========================  ===================================================
View or figure             Rests on
=========================  ===================================================
Liberty of both levels,    the SRAM Liberty (``fakeram``), which has one
every corner               typical view, read at SS, TT and FF with a cell
                           derate of 0.90 early and 1.10 late
Liberty of ``ulc_top``     the partition's own Liberty views
Slacks of section 2.2      the typical SRAM view at SS with the same derate
GDS                        the SRAM cells, which are empty because the kit has
                           no SRAM layout
Bump map                   the planned pad positions, which are checked
                           against the M9 straps but not drawn
Static drop (section 5.3)  5 mW for each ``fakeram_256x128`` and 2 mW for each
                           smaller macro
=========================  ===================================================

2.5 Checks
----------

``make handoff`` checks the views as listed below. A check that cannot run
stops it at once. A failed check ends it with an error after the folder and
its manifest are written. The results are those of the hand-off made from the
final databases of release run 9 (runs part-17 and top-23).

==========  ============================================  ====================
Check       Condition                                     release run 9
==========  ============================================  ====================
gds         every cell of the partition GDS is in the     pass
            top GDS with the same geometry, and the
            four copies stand where the top's DEF places
            them
views       LEF and Liberty of each level list the same   pass
            pins, and the top's LEF holds the pin order
pins        every signal pin is on the south or west      pass
            edge, and the south edge runs ``smp_``,
            ``snp_``, ``cmb_`` from west to east
sdc         no ``source`` line, the same worst slacks     pass in all five
            on read-back (section 2.2)                    modes
upf         the domains, rails, clamps and isolation      pass
            enables of the UPF are those of the top
            database, and every partition output drives
            its clamp alone
bumps       every pad is on the die over its load and     pass
            over an M9 strap of its net, and the feed
            points of ``flow/ulc_top/bumps.toml`` are
            those of the final straps
==========  ============================================  ====================

Every partition output drives its clamp alone, because the top's flow keeps
the 296 partition output nets from repair. The 256 result clamps and 40
status clamps stand on VDD with their enables active low. The feed points of
``flow/ulc_top/bumps.toml`` are those of the final straps (32 VDD, 96 VDD_TRK
and 128 VSS).

In the top GDS, the 197 cells that the top shares with the partition hold
each shape twice, once from each stream, with the same geometry.

3 Clocks
========

The clocks of the block are listed below. Only ``clk`` is an input. It enters
on the west edge.

=================  ==========  ================================================
Clock              Frequency   Source
=================  ==========  ================================================
``clk``            800 MHz     port ``clk``, core domain
``clk_ctrl``       400 MHz     clock gate on ``clk`` inside the block
``clk`` (shift)    100 MHz     port ``clk`` with ``test_mode`` and ``scan_en``
                               high
=================  ==========  ================================================

``clk_ctrl`` is made by a clock gate that is enabled every other core cycle.
Its high phase is one core half-period (625 ps) in every 2.5 ns, so it is
created on the gate output with ``-edges {1 2 5}`` of ``clk``. Every rising
edge of ``clk_ctrl`` coincides with a rising edge of ``clk``, and paths between
the two clocks are synchronous.

The control port (``s_axi_``) and ``pwr_req`` are synchronous to ``clk_ctrl``.
Logic outside the block that runs on ``clk`` finds the control edges from
``ctrl_phase``, which is high in the core cycle that ends with a rising edge of
``clk_ctrl``. That logic must launch the ``s_axi_`` inputs and capture the
``s_axi_`` outputs and ``pwr_req`` only at those edges.

4 Resets
========

The resets are asynchronous inputs, each synchronized by two flip-flops inside
the block. Their minimum lengths are listed below. ``clk`` must run while a
reset is asserted, because every flip-flop of the block has a synchronous
reset.

================  ==================  =========================================
Reset             Minimum length      Effect
================  ==================  =========================================
``rst_n``         8 ``clk`` cycles    resets the core and the control domain,
                                      powers the trackers down without a
                                      sequence
``ctrl_rst_n``    4 ``clk_ctrl``      resets the control domain, powers the
                  cycles              trackers down without a sequence
================  ==================  =========================================

``rst_n`` stops ``clk_ctrl``. The control-domain reset is therefore held until
``clk_ctrl`` has made eight rising edges after the core reset ends, and the
control port accepts no transfer before then. From the assertion of ``rst_n``
until that time, isolation is on, ``pwr_req`` is low and every ``s_axi_``
ready and valid output is low. ``snp_ready`` is low while the core domain is in
reset, and sample beats are discarded. The first subcarrier accepted after
``rst_n`` is the first one whose ``smp_sos`` beat arrives after the core reset
ends.

5 Power
=======

5.1 Supplies
------------

The rails of the block are listed below.

=============  ==================================  =============================
Rail           Supplies                            Switching
=============  ==================================  =============================
VDD            top level, isolation clamps         always on
VDD_TRK        the four partitions                 switched by the board
VSS            top level and partitions            shared
=============  ==================================  =============================

VDD and VDD_TRK have the same voltage, so there are no level shifters. The
partition outputs are isolated by clamp-to-zero cells in the always-on south
band. There is no retention. The trackers restart from
the first snapshot after every power-up, and their users read as zero at
``cmb_data`` while the trackers are not ON or DRAIN.

5.2 Power Handshake
-------------------

The board switches VDD_TRK on request of the block. Software starts a session
by setting ``PWR_CTRL.ON``. The block raises ``pwr_req``, and the board turns
VDD_TRK on and raises ``pwr_good`` once the rail is in range. The block then
resets the partitions, clears their weight banks, opens isolation and accepts
snapshots. When ``PWR_CTRL.ON`` is cleared, the block finishes the accepted
snapshots, isolates the partitions and lowers ``pwr_req``. The board then turns
VDD_TRK off and lowers ``pwr_good``.

The board must respect the following rules.

* ``pwr_good`` is high only while VDD_TRK is in range. It is asynchronous and
  is synchronized on ``clk_ctrl``.
* ``pwr_good`` must fall at least 50 ns before VDD_TRK leaves its range. The
  block isolates the partitions within 10 core cycles (12.5 ns) of the pin.
* ``pwr_good`` must go low between two sessions. The block leaves state OFF
  only after it has seen ``pwr_good`` low, so a new session always starts from
  a rail that has been off.
* A fall of ``pwr_good`` during a session is a power failure. The block
  isolates the partitions, lowers ``pwr_req`` and sets ``PWR_STATUS.FAIL``.
  Software must clear ``FAIL`` before the next session.

5.3 Bumps and Static IR Drop
----------------------------

Supply enters from bumps on a 50 um pitch. Rows of VDD_TRK and VSS bumps stand
over the partitions, and at least one row of VDD and VSS bumps stands over the
south band. M8 and M9 carry power from the bumps. The bump coordinates are
given in the bump map (section 2.3).

The static drop limit is 3% per rail at 1.25 times full-load power, which is
3% / 1.25 = 2.4% at the power of the workload. The workload's power window is
full load, with every user active and DMRS updates back to back overlapping
combining. The budget is split between the levels as listed below.

==============  =======  ====================================================
Level           Drop     Path
==============  =======  ====================================================
``ulc_top``     1.9%     from the bumps to the partition pins
``ulc_part``    0.5%     inside a partition
Total           2.4%     at the workload's power
==============  =======  ====================================================

The IR analysis counts 5 mW for each ``fakeram_256x128`` and 2 mW for each
smaller macro.

6 Floorplan and Pins
====================

The block is 419.472 x 182.250 um, a ratio of 2.30:1. The four partitions
stand in a row along the north edge, ``u_part0`` in the west, with 2.592 um
between them. The top level fills the 54.0 um band to the south.

The wide interfaces leave on the south edge in the order ``smp_``, ``snp_``,
``cmb_`` from west to east, so the beamformer, the estimator and the demapper
should be placed in that order south of the block. The clock, the resets, the
control port, the power handshake and the scan ports are on the west edge. The
top level routes up to M7.

7 Port Timing
=============

The external delays of the synchronous ports are listed below. Minimum delays
are zero. The rest of the period is left to the logic of the block, which is
750 ps behind the ``smp_`` inputs, 625 ps behind the ``snp_`` inputs, 690 ps
ahead of the core-clock outputs and 1,250 ps at the ``s_axi_`` ports and
``pwr_req``.

=================================  ============  ============  =============
Ports                              Clock         Input delay   Output delay
=================================  ============  ============  =============
``smp_`` inputs                    ``clk``       500 ps
``snp_valid``, ``snp_data``        ``clk``       625 ps
``snp_ready``                      ``clk``                     560 ps
``cmb_`` outputs                   ``clk``                     560 ps
``ctrl_phase``                     ``clk``                     560 ps
``s_axi_`` inputs and outputs      ``clk_ctrl``  1,250 ps      1,250 ps
``pwr_req``                        ``clk_ctrl``                1,250 ps
=================================  ============  ============  =============

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input and a load of
4 fF on every output. The clock uncertainty is 25 ps for setup and 8 ps for
hold. In shift mode the scan and data ports have an external delay of
2,500 ps against the 100 MHz clock. ``rst_n``, ``ctrl_rst_n`` and ``pwr_good``
are asynchronous, and the wire from each pin to its synchronizer is bounded
to one core cycle.

8 Interface Rules
=================

8.1 Sample and Combined Ports
-----------------------------

The sample port has no back-pressure. A subcarrier is eight beats, and a
symbol normally has 3,276 subcarriers. A symbol must have at least 160
subcarriers so that the weights of the next symbol are complete. The combined
port has no back-pressure either. It drives eight consecutive beats per
subcarrier at a fixed latency of at most 30 cycles, and the demapper must take
every beat.

8.2 Snapshot Port
-----------------

The estimator must respect the following rules.

* ``snp_valid`` does not depend on ``snp_ready``.
* The partition ``snp_data[41:40]`` (``user[3:2]``) changes from one snapshot
  to the next. In that order each partition receives a snapshot every fourth
  cycle, and the 1,024 snapshots of a DMRS symbol are accepted within 2,000
  cycles. In any other order they take up to four times as long. The measured
  figure is given with the testbench results.
* One snapshot per track is sent for each DMRS symbol ``D``, from 32 cycles
  after the first beat of ``D`` at ``smp_data`` until 32 cycles before the
  first beat of the next DMRS symbol.
* No snapshot of a (user, slot) whose beam changes is sent from 32 cycles
  before to 32 cycles after the first beat of the symbol that takes the
  change.

These windows count from the ``smp_sos`` beat, whatever gaps the first
subcarrier has. A snapshot accepted 32 or more cycles before the first beat of
symbol ``n + 1`` at ``smp_data`` is used in the weights of ``n + 1``, and one
accepted after that beat is not. ``snp_ready`` is low while the trackers are
not in power state ON, including during BIST.

8.3 Control Port
----------------

The control port is an AXI4-Lite slave on ``clk_ctrl`` that handles one
transaction at a time. A write to ``BEAM_TABLE`` takes effect at the first
symbol whose ``smp_sos`` beat arrives at least 16 core cycles after its own
response, whatever writes follow it. ``TRK_CFG``, ``NOISE``, ``PROC_NOISE`` and
``INIT_COV`` must be changed only while the trackers are off or between DMRS
update bursts.

9 Test
======

9.1 Scan
--------

The block has full scan with 20 chains, listed below. The chains are stitched
by location after placement.

=================  ======================  =======================
Chains             Inputs                  Outputs
=================  ======================  =======================
partition ``p``    ``scan_in[4p+3:4p]``    ``scan_out[4p+3:4p]``
top level          ``scan_in[19:16]``      ``scan_out[19:16]``
=================  ======================  =======================

``test_mode`` opens every clock gate and holds isolation off, so VDD_TRK must
be on during scan test. ``scan_en`` selects shift, which runs at 100 MHz on
``clk``. In functional operation ``test_mode`` and ``scan_en`` are low.

9.2 Memory BIST
---------------

Memory BIST covers all 16 macros and is run from the control port. Software
writes ``BIST_CTRL.START`` while the trackers are ON and polls
``BIST_STATUS``. The block drains the accepted snapshots, isolates the
partitions, tests every macro with March C-, then resets the partitions and
sets ``DONE`` once they are ON again. A start while the trackers are not ON
sets ``REFUSED``. A read of ``SNAPSHOT`` during the test returns zero and
SLVERR. The weights and the track state are lost, so the trackers restart from
the next snapshots.

The failing macros are reported in ``BIST_STATUS.FAIL`` as listed below.

===============  =========================================================
FAIL bit         Macro
===============  =========================================================
16 to 19         snapshot buffers of partitions 0 to 3
20 + 3p          state SRAM of partition ``p``
21 + 3p          weight bank 0 of partition ``p``
22 + 3p          weight bank 1 of partition ``p``
===============  =========================================================
