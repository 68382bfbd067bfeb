==========================================================
Release Run 2: Flow Timing as Sign-Off Reads It
==========================================================

The second release run builds both levels from a clean checkout with an
empty build folder and judges them with one ``make signoff``, at commit
fa448e8. Its partition run is part-11 and its top run top-14. It carries
the weight-bank placement of run part-10 (``closure_11.rst`` section 4) and
three changes aimed at the two slack misses of run top-12, the top of the
first release run (``closure_11.rst`` section 5). Both causes were found on
run top-12's final database and sign-off parasitics before the run.

1 Shift Hold at the Control Inputs
==================================

Sign-off read -8.6 ps of hold at FF in shift on 55 endpoints of the control
port (``s_axi_awaddr[4]`` to ``u_axi_regs.awaddr_q[4]``), where the flow's
own shift pass on the same database read +0.6 ps and repaired nothing. The
shift SDC gives the tester's port delays against the register nearest the
mean clock arrival (``at_mean_arrival``), chosen while the SDC is read.
Sign-off's path starts at that register::

    0.2383 ^ read_bank[446]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0000    0.2383 v input external delay
    ...
   -0.0086   slack (VIOLATED)

The same path, timed in a flow session on the same database with sign-off's
FF parasitics, gave these reference registers and slacks:

=============================================  ==============================  ==========
Session                                        Reference register              Slack
=============================================  ==============================  ==========
Flow as before: SDC, then parasitics           ``u_crossbar.settle_count[0]``  +15.3 ps
Parasitics, then SDC                           ``u_sample_in.port_data[48]``   +0.8 ps
Parasitics, then SDC, sign-off's Liberty copy  ``read_bank[446]``              -8.6 ps
=============================================  ==============================  ==========

Two differences hide the miss. First, the flow read the parasitics after the
SDC, so the reference was chosen on arrivals without wires. Second, the
platform's Liberty gives the clock gate's falling arc from CLK to GCLK the
condition ``(ENA) + (!ENA * SE)``, which disables its default arc: with
``scan_en`` held at 1 while the SDC is read, OpenSTA gives the registers
behind a gate no clock arrival, and the mean is taken over the ungated
registers only. Sign-off times from copies without that condition.

The flow now reads parasitics ahead of the SDC in the ECO and in each
mode's hold pass (``flow/common/eco.tcl``, ``flow/common/mode_hold.tcl``),
and its run-time Liberty copies drop the condition as sign-off's do
(``flow/common/kit.mk``). The ECO's shift pass then sees the miss and
repairs it.

2 Setup to scan_out in Func
===========================

Sign-off read -227.1 ps of setup at SS in func from the clamp enable
``control_rst_n`` through the status clamps of ``u_part3`` to
``scan_out[12:15]``. Each chain leaves its partition through an AND with
``scan_en`` (``flow/common/scan_stitch.tcl``), so in func every partition
scan output is 0 and the path carries no change. The partition's timing
model has no function and cannot pass that constant on, so sign-off times
the path. The flow's SDC took it out of setup by a false path whose written
reason (that no sign-off mode times it) was wrong.

The top's functional SDC now holds the partitions' ``scan_out`` pins at 0 by
case analysis, with the reason beside it, and the flow's false path is gone.
The proof is twofold: the final stage's trace of every chain fails a netlist
whose chain end is not gated by ``scan_en``, and the gate-level bench now
fails any cycle in which ``scan_out`` is not 0 while ``scan_en`` is 0. On run
top-12's database with sign-off's SS parasitics, the functional setup then
read +88.5 ps (``u_part3/scan_in[2]``), with no negative slack.

3 Release Run
=============

The release run cloned commit fa448e8 into an empty folder and ran
``make -k -j4 signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: 10,390 s for the
layout of both levels, both sign-off runs and the own checks (make ended
with an error, since the top failed and flat timing failed). ``make handoff
HANDOFF_RUN=release`` then passed all 10 checks. Its first run (179 s)
stamped the views ``fa448e8-dirty``, since ``--record`` had written
``runs/signoff.csv`` in the clone; that file was restored and the hand-off
made again on the clean tree (194 s, section 4).

=======================  ==================================  ==================================
Figure                   ulc_part (part-11)                  ulc_top (top-14)
=======================  ==================================  ==================================
Verdict                  OPEN, 28 passed: mutants open       FAIL, 26 passed: slack, clocks and
                                                             electrical failed, levels open
Setup (SS)               +45.9 ps                            +80.0 ps (func and trkoff),
                                                             +765.8 ps (shift)
Hold                     +8.9 ps (FF)                        -2.2 ps (FF), -1.7 ps (SS): one
                                                             scan-input endpoint each
Clock-pin slew (TT)      32.8 ps                             62.0 ps on 5 pins of one leaf
Port skew                11.5 ps (FF)                        32.9 ps (FF, ``clk``)
Slew                     0.317 ns (FF)                       0.304 ns (SS); 16 ``scan_out``
                                                             ports without a port buffer
Drop                     0.466% VDD_TRK, 0.466% VSS          1.67% VDD, 1.22% VSS,
                                                             1.11% VDD_TRK
Die, utilization         12,678 um2, 53.97%                  76,449 um2, 73.8%
Power                    27.14 mW                            133.5 mW
Mutants                  25 of 30, 19 of 20                  29 of 30, 14 of 20
=======================  ==================================  ==================================

Both misses of run top-12 are gone: func setup at SS went from -227.1 ps to
+80.0 ps, and the control-port hold in shift from -8.6 ps to a pass (the
ECO's shift pass found 32 endpoints and inserted 30 hold buffers). The
partition passes every check but mutants, which is on the pending list, so
it is OPEN.

The own checks of the run on the final netlists:

======================  ==================================================
Check                   Result
======================  ==================================================
Flat timing             FAIL: setup +45.9 ps (SS); hold -3.1 ps (FF) in
                        func, -2.2 ps in trkoff and shift
Scan shift              PASS: partition 4 chains (2,050 bits), top 20
                        chains (14,457 bits)
Four-state simulations  PASS: power_cycle 4,684 cycles, reset_x 6,325,
                        netlist BIST 3,259; each faulty copy fails
Latencies               PASS: weight latency 16 to 21 cycles, DMRS update
                        1,294 (workload) and 1,446 (burst)
Layout measures         PASS: utilization 53.97%, SLVT 19.31% partition,
                        9.85% top, 18.01% block
======================  ==================================================

The new top misses and their causes, as far as found:

- The 16 ``scan_out`` ports of the partitions' chains have no port buffer
  (``electrical``, ``port_buffers``). The functional SDC's new case analysis
  held their drivers constant in the flow too, and ``buffer_ports`` passes
  over an output with a constant driver: 108 output buffers were inserted,
  16 fewer than the 124 outputs. The flow now takes that case analysis off
  with that of ``scan_en`` (``read_flow_sdc`` in ``flow/common/checks.tcl``),
  and its own SDC takes the clamp-to-``scan_out`` paths out of setup with
  the reason corrected (``flow/ulc_top/flow.sdc``). Not run again.
- Hold misses by 1.7 ps at SS and 2.2 ps at FF, one scan-input endpoint
  each. The ECO repairs hold with 5 ps of margin at FF; its passes at FF
  came after the pass at SS and moved the SS path. Flat timing reads the
  same kind of miss (-3.1 ps at FF). Not fixed.
- Clock-pin slew at TT reads 62.0 ps on 5 registers of the leaf of
  ``u_sample_in.fill_bank[468]`` (41.6 ps in run top-12). Its cause at
  that leaf is not found; whether the changed Liberty copies changed the
  tree is not checked.

4 Hand-Off
==========

``make handoff HANDOFF_RUN=release`` on the clean clone passed all 10
checks. The stand-alone SDC of every mode gave the same worst slacks as the
original, in ps at SS:

===============  =======  ==========  =========
Level            Mode     Setup       Hold
===============  =======  ==========  =========
``ulc_part``     func     45.87       25.90
``ulc_part``     shift    3,633.99    25.90
``ulc_top``      func     79.96       -1.71
``ulc_top``      shift    765.80      -1.71
``ulc_top``      trkoff   79.96       -1.71
===============  =======  ==========  =========
