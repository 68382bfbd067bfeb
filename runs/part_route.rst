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
