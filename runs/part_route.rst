==========================================================
ulc_part: First Routed Partition (run part-6)
==========================================================

1 Run
=====

Run part-6 takes the partition at ``TRK_MULTS = 3`` from synthesis to GDS
with ``make part-gds part-views NUM_CORES=8``. It is the first run with scan
chains stitched by location, clock trees, routing, the ECO stage and fill.
The timing figures in the flow's own reports are OpenSTA's on OpenRCX
parasitics of the routed database, at SS for setup and FF for hold. They rest
on the SRAMs' typical-only views and are estimates until the sign-off run
confirms them.

2 Results
=========

The stages gave the figures below. Slacks are in ps.

==============  =======  ======  ===================================================
Stage           Setup    Hold    Notes
==============  =======  ======  ===================================================
Placement       +62.8    -0.3    4 chains of 721, 720, 720 and 720 flops
Clock tree      +26.7    +12.9   2,554 hold buffers, 56% utilization
Global route    +2.7     +13.0   no overflow, M2 34% and M3 41% used
Detailed route  n/a      n/a     7,852 violations after the first pass, 0 after
                                 the seventh
Extracted       +29.0    -7.4    hold misses at the weight bank inputs
ECO             +40.7    +2.0    4 hold buffers, 48 nets routed again, 0 violations
==============  =======  ======  ===================================================

The worst setup path at global route started at the ``scan_en`` port, which
the flow times without case analysis. The worst functional path ran from the
spacing register into the tracker's prediction (+8.3 ps). After extraction
the setup slack rose by about 26 ps, as expected for ASAP7.

3 Causes and Fixes
==================

The first routing attempt stopped in its first pass with DRT-0255 on four
pins of the weight banks. The SRAM pins are 24 nm squares on a 48 nm pitch,
and the banks' origins lay 18 nm off the M4 track grid, so no track passed
through the pins. The floorplan now sets every SRAM origin on the 48 nm grid
(the mirrored state SRAM 8 nm above it), and the router found access to every
pin.

The first clock-tree run left the ``scan_en`` net unbuffered (41 ns slew at
the SE pins), because the flow read the SDC with ``scan_en`` held at 0 and
the resizer skips constant nets. The flow now reads the SDC with the test
ports free, which also gives the shift paths their hold repair. That repair
accounts for most of the 2,554 hold buffers, since the chains link
neighbouring flops.

Fill stopped twice: once for want of fill cells in the RVT flavour (DPL-0050)
and once on a 3-site gap next to a tap that no decap could fill (DPL-0002).
Decap and fill of all three flavours are now placed in one pass.

4 Not Checked
=============

* The flow's timing is not the sign-off timing. The sign-off run of the
  partition is recorded in ``runs/README.rst``.
* The chains were traced by ``flow/common/scan_stitch.tcl`` at the final
  stage. The shift simulation on the final netlist is run by
  ``make scan-shift``.

5 Run part-7
============

Run part-7 rebuilds the partition from the RTL of commit 154de91, which gives
the lanes a zero weight during the bank clear, with ``make part-gds
part-views NUM_CORES=8``. Four flow changes came with it. Each SRAM clock
pin now gets a ``BUFx12f`` of its own beside it, fed from the net above the
nearest register's leaf, because joined to that leaf the SRAM pin overloaded
it (75.7 ps of clock-pin slew at TT in run part-6). The core is sized for 54%
with 7% growth of the cell area still to come, since the cell area grew 5.4%
from the floorplan to the final database of run part-6. Repair at global
route is followed by a global route from the start in a session of its own,
and the layout stages repair the SRAM inputs against 10 ps more hold
uncertainty (``flow/ulc_part/flow.sdc``).

The stages gave the figures below. Slacks are in ps, from the flow's reports
at SS and FF.

==============  =======  ======  ===================================================
Stage           Setup    Hold    Notes
==============  =======  ======  ===================================================
Placement       +25.5    -9.8    core 101.196 x 123.930 um, 51% utilization
Clock tree      +30.8    +12.4   2,446 hold buffers, 3 SRAM clock buffers
Global route    +12.8    +12.5   69 hold buffers, no overflow, 19.4% used
Detailed route  n/a      n/a     8,394 violations after the first pass, 0 after
                                 the seventh
Extracted       +12.4    +2.7    no repair (setup and hold met)
Final           +44.0    +2.7    53.42% utilization, 35,999 cells
==============  =======  ======  ===================================================

The extracted setup figure includes the ``scan_en`` paths, which the flow
times without case analysis. The final report reads the functional SDC.

The ECO stage first repaired the 2.7 ps hold slack against its 5 ps margin
with one hold buffer on the scan input of ``u_tracker.innov_a[23]``, and its
detailed route stopped twice with DRT-1231 (no access point on that pin),
also with the nets of every neighbouring cell rerouted and with a free site
on each side of the new buffer. The ECO now runs only when the extracted
timing misses setup or hold, and a hold slack of +2.7 ps stands.
OpenROAD goes on reading a stage script from the file while it runs it, so a
script must not be rewritten under a running stage. A trial ECO of the top
that was under way when ``eco.tcl`` was rewritten stopped after its routing
with "Ambiguous command name l", and a four-line test script rewritten
during a pause failed the same way.

The whole sign-off run of part-7 (``signoff run signoff/ulc_part.toml -j 3
--record``) ends OPEN with 25 checks passed and two open. The figures below
compare it with the run of part-6.

===========================  ===========  ===========  ====================
Figure                       part-6       part-7       Limit
===========================  ===========  ===========  ====================
Setup slack, SS              +40.7 ps     +44.0 ps     0
Hold slack, FF               +5.1 ps      +2.0 ps      0
Clock-pin slew, TT           75.7 ps      22.8 ps      60 ps
Clock skew                   27.5 ps      36.6 ps      n/a
Clock latency, SS            217 ps       222 ps       n/a
Static IR drop               0.39%        0.42%        0.5%
Power                        27.9 mW      28.3 mW      n/a
Utilization                  55.95%       53.42%       54%
Mutants caught               25 of 30     25 of 30     26 of 30
===========================  ===========  ===========  ====================

The clock-pin slew is met with the SRAM clock buffers. The check
``electrical``, which part-6 passed, is open in this run. The slew at the SE pins of the
``u_tracker.gen_mult[1].u_mult.a_reg`` flops reaches 0.3402 ns at FF on 26
pins and 0.3225 ns at TT on 7, against 0.32 ns. The ``scan_en`` net runs
across the wider core, and the flow repairs slew with no margin. A fix needs
a slew margin in the flow and another partition run, which this pass did not
have time for. Both open items are in ``signoff/pending``.
