==========================================================
ULC Uplink Doppler-Tracking Combiner: Design Review
==========================================================

1 Review
========

The ULC is built as an always-on top level (``ulc_top``) and four hardened
tracker partitions (``ulc_part``) on the switched rail VDD_TRK. Its plan was
reviewed twice before design work, by reviewers who had no part in the plan and
read only the requirements and the plan itself. The first review raised ten
findings (DR-1 to DR-10), and the second review of the revised plan raised six
cases (R2-1 to R2-6).

Every finding is kept below with the case that fails, its severity, the fix
and the test or check that covers it. Section numbers refer to the
specification (ULC Specification) and the interface specification (ULC
Interface Specification) as they now stand. A covering test that does not
exist yet is marked as planned.

2 First Review
==============

2.1 DR-1 Unwritten Memories Read After Power-Up
-----------------------------------------------

The first finding concerns memories that are read before they are written.

============  ================================================================
Case          The partition reset clears the valid bits but not the SRAMs.
              Once isolation opens, the lanes read a weight bank that was
              never written, and X reaches ``cmb_data``. The sweep of the next
              symbol extrapolates from state words that were never written.
Severity      High
Fix           A track whose valid bit is clear gets a zero weight (sections
              4.2 and 4.4 of the specification). After every partition reset
              the extrapolator writes zero into both weight banks before it
              raises ``part_ready``, and the top releases isolation only after
              ``part_ready`` (section 4.5, state CLEAR in section 6.2). BIST
              ends with a partition reset (section 7.2). The SRAM simulation
              models read X from every word that was never written, so a read
              before a write is seen in simulation.
Covered by    The four-state power-cycle simulation of the netlist, which is
              an exit criterion of the design (planned), and testbench run
              power.
============  ================================================================

2.2 DR-2 Snapshot Flow Control
------------------------------

The second finding concerns the flow control of the snapshot port.

============  ================================================================
Case          With a registered ``snp_ready`` and a queue of one entry per
              partition, four snapshots to one partition back to back either
              lose a snapshot or miss the 24-cycle weight latency. If ready
              falls whenever one queue is full, snapshots sent in track order
              serialize the partitions, and the 1,024 snapshots of a DMRS
              symbol take about 4,100 cycles against the 2,000-cycle target.
Severity      High
Fix           Each partition has two credits in the top. A credit is taken at
              the handshake and returned when the update issues, and
              ``snp_ready`` is registered from the credits left after the
              current cycle (section 4.8 of the specification). The estimator
              rotates the partitions from one snapshot to the next (section 3
              of the interface specification). A power-down lowers
              ``snp_ready`` and waits in state DRAIN until every credit has
              returned (section 6.2).
Covered by    Testbench run burst (no snapshot lost, 1,024 rotated snapshots
              accepted within 2,000 cycles) and the weight-latency
              measurement (planned).
============  ================================================================

2.3 DR-3 Control Domain Missing Its Reset
-----------------------------------------

The third finding concerns the reset of the control domain.

============  ================================================================
Case          ``rst_n`` stops ``clk_ctrl``, so the control domain can miss its
              reset. If ``rst_n`` and ``ctrl_rst_n`` are released in the same
              cycle, the control synchronizer sees its first clock edges after
              the reset has gone, and ``pwr_req`` and the ``s_axi_`` outputs
              stay unknown.
Severity      High
Fix           ``rst_n`` also resets the control domain. The control-domain
              reset is generated in the core domain and held until
              ``clk_ctrl`` has made eight rising edges after the core reset
              ends, and the control port accepts nothing until then.
              ``ctrl_rst_n`` alone resets only the control domain (section
              2.2 of the specification).
Covered by    Testbench runs reset_core, reset_ctrl and reset_min, and the
              four-state reset check that no control output is unknown after
              reset (planned).
============  ================================================================

2.4 DR-4 Static IR Drop of the Switched Rail
--------------------------------------------

The fourth finding concerns the static IR drop of VDD_TRK. Its severity was
estimated before any placement existed.

============  ================================================================
Case          With one row of eight VDD_TRK bumps feeding all four
              partitions, the static drop in the top may exceed its share of
              1.9%.
Severity      High (estimate)
Fix           The bump map and the strap widths are set from an early static
              IR run on the first placed floorplan, in which each bump is
              modelled as its pad. Wide M8 and M9 straps run under every bump,
              M7 is dense over the partitions, and the VDD straps of the south
              band are not thinned. The split between the two levels may be
              revised, but never so that the sum exceeds 2.4%. The budget and
              the bump rows are given in section 6.4 of the specification and
              the power layers in section 8.
Covered by    The early static IR runs recorded in the run records (estimates,
              still far over the budget), and signoff check ir at both levels
              (planned).
============  ================================================================

2.5 DR-5 Isolation Delay After a Supply Failure
-----------------------------------------------

The fifth finding concerns the time from a fall of ``pwr_good`` to isolation.

============  ================================================================
Case          Isolation after a fall of ``pwr_good`` is not immediate. Two
              synchronizer stages and a register take 4 to 10 core cycles,
              during which a partition that loses its supply can drive unknown
              values into the top.
Severity      Medium
Fix           The partitions are isolated within 10 core cycles (12.5 ns) of
              the pin, and the board must drop ``pwr_good`` at least 50 ns
              before VDD_TRK leaves its range (section 6.2 of the
              specification). The rule is repeated in the integration notes.
Covered by    A four-state run in which ``pwr_good`` falls while the trackers
              are ON and the partition outputs go unknown 50 ns later
              (planned), and testbench run power.
============  ================================================================

2.6 DR-6 Extrapolation of Tracks Not Yet Updated
------------------------------------------------

The sixth finding concerns the extrapolation distance of a track whose update
for the current DMRS symbol has not arrived.

============  ================================================================
Case          A track not yet updated after a DMRS symbol is extrapolated with
              the ``m`` of the new DMRS symbol. With a pilot spacing of 4 and
              DMRS symbols 2 and 6, symbol 7 gets ``conj(h + dh)`` instead of
              ``conj(h + 5 dh)``.
Severity      Medium
Fix           Each track has an updated bit, which is cleared at the start of
              every DMRS symbol and set by the track's update (section 4.2 of
              the specification). A track whose bit is clear is extrapolated
              with ``m`` plus the pilot spacing (section 4.4). An update fixes
              its bank and ``m`` when it issues (section 4.5). The snapshots
              of a DMRS symbol are sent from 32 cycles after its first beat
              until 32 cycles before the next DMRS symbol, so that no update
              meets the clear of the updated bits (section 4.3, and section 3
              of the interface specification).
Covered by    Testbench run straddle, checked against the reference model.
============  ================================================================

2.7 DR-7 Sweep Between Weight Write and State Write-Back
--------------------------------------------------------

The seventh finding concerns a sweep that reads a track while its update is
incomplete.

============  ================================================================
Case          A sweep that reads a track between an update's weight write and
              its state write-back writes a weight from the old state over the
              new one. This hits about one track per partition per DMRS
              symbol.
Severity      Medium
Fix           A track is in flight from its state read until its state
              write-back, and the sweep does not read it in that time (section
              4.5 of the specification, where the sweep now waits for the
              write-back, see R2-2). A second snapshot of a track in flight
              waits at the issue stage for the same write-back (section
              4.3).
Covered by    Testbench runs straddle and tracker (case ``inflight``, in
              which the sweep meets an update in flight) and an RTL assertion
              in the extrapolator that no sweep read hits a track in flight.
              The tracker run catches mutant 28 (a stuck in-flight match of
              one context).
============  ================================================================

2.8 DR-8 Power of the IR Workload
---------------------------------

The eighth finding concerns the power at which the static IR drop is checked.

============  ================================================================
Case          The workload used for the IR check may draw far less than full
              load, because the updates of one DMRS symbol take about 1,050 of
              the 28,571 cycles of a symbol.
Severity      Medium
Fix           The power window covers DMRS updates back to back, overlapping
              combining, with every user active (section 6.4 of the
              specification).
Covered by    The full-load window of testbench run workload, which the
              ``[power]`` window of both sign-off configurations takes.
============  ================================================================

2.9 DR-9 Waveform of the Control Clock
--------------------------------------

The ninth finding concerns the constraint of the control clock.

============  ================================================================
Case          ``clk_ctrl`` is made by a clock gate, so its high phase is one
              core half-period and its duty cycle is 25%, not the 50% that
              ``-divide_by 2`` describes.
Severity      Low
Fix           The SDC creates ``clk_ctrl`` with ``-edges {1 2 5}`` (section
              2.1 of the specification).
Covered by    The pulse-width check of signoff in modes func and trkoff.
============  ================================================================

2.10 DR-10 Snapshot Buffer on the Weight Path
---------------------------------------------

The tenth finding concerns the place of the snapshot buffer in the snapshot
path.

============  ================================================================
Case          Forwarding a snapshot through the single port of the snapshot
              buffer adds a cycle to the weight path, and a run of snapshot
              writes holds back the reads that forward them.
Severity      Medium
Fix           The snapshot is forwarded from the port register and written
              into the buffer in parallel. The buffer port serves only those
              writes and read-back (section 5 of the specification).
Covered by    The weight-latency measurement (planned), and testbench run
              burst with read-back during a burst.
============  ================================================================

3 Second Review
===============

The second review read the revised plan and found six cases in which a reset,
a power event, a beam change or BIST left the trackers in a wrong state. All
six are fixed in the specification. Each case is one row of the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 34 40 18

   * - Case
     - Failure
     - Outcome
     - Covered by
   * - R2-1
     - A partition reset outside the normal sequence (a fall of
       ``pwr_good``, or ``ctrl_rst_n`` alone) loses the partition's
       snapshot credits, and ``snp_ready`` can stay low for good.
     - Fixed in sections 4.8 and 6.3 of the specification. Snapshots for a
       partition in reset are discarded in the top's pipeline and its
       credits are reloaded to two. ``snp_ready`` stays low until every
       partition is ON again.
     - Testbench runs reset_ctrl and power
   * - R2-2
     - A track in flight across the bank swap is skipped by the sweep that
       should write its next weight, so the next symbol uses a stale weight.
     - Fixed in section 4.5 of the specification. The sweep waits for the
       write-back of a track in flight instead of skipping it, and an update
       whose weight write would come after the swap drops that write.
     - Testbench run straddle
   * - R2-3
     - The control registers have no clock while ``rst_n`` is low, so
       isolation and the AXI ready outputs keep their old values. A cold
       start can come up with isolation open, and a warm reset with
       ``s_axi_awready`` high.
     - Fixed in section 2.2 of the specification and section 5.1 of the
       interface specification. A core-domain flag, set from the
       synchronized ``rst_n`` until the control-domain reset ends, forces
       isolation on, ``pwr_req`` low and every ``s_axi_`` ready and valid
       output low.
     - Testbench runs reset_core and reset_min, and the four-state reset
       check (planned)
   * - R2-4
     - A quick off-on request takes the old ``pwr_good`` as the answer and
       can connect a partition that was never reset.
     - Fixed in section 6.2 of the specification and section 5.2 of the
       interface specification. OFF is left only after ``pwr_good`` has
       been seen low, and a fall of ``pwr_good`` in any state from REQ on is
       a power failure.
     - Testbench run power
   * - R2-5
     - A change of a user's beam leaves the channel state of the old beam
       valid, and the tracker goes on from it for the new beam.
     - Fixed in section 4.6 of the specification. The pending beam table is
       taken at a symbol start, and the valid bits of the 16 tracks of each
       changed slot are cleared then. Updates of those tracks in flight are
       cancelled, and the lanes use a zero weight for the changed slots in
       the symbol that takes the change. No snapshot of a changed slot may
       be sent within 32 cycles of that symbol's first beat (section 3 of
       the interface specification).
     - Testbench run beam
   * - R2-6
     - Memory BIST overwrites the track state but leaves the valid bits
       set, so the trackers go on from test patterns.
     - Fixed in sections 7.2 and 6.2 of the specification. BIST drains,
       isolates the partitions, runs, and then resets them (state RESET)
       and waits for ``part_ready``.
     - Testbench run bist
