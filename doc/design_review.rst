==========================================================
ULC Uplink Doppler-Tracking Combiner: Design Review
==========================================================

1 Findings
==========

The architecture of the ULC, a top level (``ulc_top``) with four hardened
partitions (``ulc_part``) on the switched rail VDD_TRK, was reviewed twice
before design work by reviewers who had only the requirements and the plan,
and every finding was raised with a case that fails. The first review gave
DR-1 to DR-10, and the review of the revised plan gave R2-1 to R2-6.

Section numbers refer to the specification (ULC Specification) unless another
document is named. Bench runs are those of the top-level testbench (ULC
Verification: Top-Level Testbench, section 2) and are run by ``make test``.
Four-state runs are the gate-level checks (ULC Gate-Level Checks: Power
Cycling, Reset and BIST). They pass on the final netlists of release run 2
(runs part-11 and top-14, commit fa448e8), whose results are recorded in
``runs/closure_12.rst``. On those of release run 6 (runs part-15 and top-18,
commit 9b10aa3) they failed on an unknown value of the crossbar's settled beam
table (``runs/closure_15.rst``). With the mends of commit d0d7d74 they pass
on the final netlists of release run 8 (runs part-17 and top-21), recorded in
``runs/closure_17.rst``, and on those of release run 9 (runs part-17 and
top-23), recorded in ``runs/closure_18.rst``.

The findings are listed below with the fix and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 28 32

   * - Item
     - Failing case
     - Severity
     - Fix
     - Coverage and result
   * - DR-1
     - The partition reset clears the valid bits but not the SRAMs. Once
       isolation opens, the lanes read weights that were never written and X
       reaches ``cmb_data``.
     - High
     - A track whose valid bit is clear gets a zero weight. Both weight banks
       are cleared before ``part_ready`` rises, the lanes use a zero weight
       during the clear, and isolation opens only after ``part_ready``
       (sections 4.2, 4.4, 4.5 and 6.2).
     - Bench runs power, reset_min, bist and the case runs pass. Four-state
       power_cycle passes on the final netlists of release run 2 (4,684
       cycles) and fails with a result clamp removed.
   * - DR-2
     - With a registered ``snp_ready`` and one queue entry per partition,
       back-to-back snapshots to one partition lose a snapshot or miss the
       24-cycle weight latency. A ready that falls on any full queue needs
       about 4,100 cycles for the 1,024 snapshots of a DMRS symbol (target
       2,000).
     - High
     - Two credits per partition in the top, with ``snp_ready`` registered
       from the credits left after the current cycle (section 4.8). The
       estimator rotates the partitions (ULC Interface Specification, section
       3), and state DRAIN waits for every credit (section 6.2).
     - Bench run burst accepts the 1,024 rotated snapshots in 1,278 cycles
       and reads all 1,024 entries back exactly, pass. The weight latency
       measured at the pins is 21 cycles in the burst case and 18 in the
       workload against 24, pass.
   * - DR-3
     - ``rst_n`` stops ``clk_ctrl``. If ``rst_n`` and ``ctrl_rst_n`` are
       released in the same cycle, the control synchronizer misses the reset,
       and ``pwr_req`` and the ``s_axi_`` outputs stay unknown.
     - High
     - ``rst_n`` also resets the control domain. That reset is generated in
       the core domain, with both reset synchronizers on ``clk``, and is held
       until ``clk_ctrl`` has made eight rising edges after the core reset
       (section 2.2).
     - Bench runs reset_core, reset_ctrl and reset_min (240 resets) pass.
       Four-state reset_x passes on the final netlists of release run 2
       (6,325 cycles).
   * - DR-4
     - With one row of eight VDD_TRK bumps feeding all four partitions, the
       static drop in the top may exceed its 1.9% share.
     - High (estimate)
     - The bump map and straps were set from early static IR runs on the
       placed top. Four bump rows on a 50 um pitch give each partition three
       VDD_TRK and three VSS bumps, and the M8 and M9 straps are 2 um wide
       (sections 6.4 and 8).
     - Sign-off check ir passes at both levels in release run 2, 0.466% in
       run part-11 (share 0.5%) and 1.67% in run top-14 (share 1.9%).
   * - DR-5
     - Two synchronizer stages and a register take 4 to 10 core cycles after
       a fall of ``pwr_good``, while a partition that loses its supply can
       drive unknown values into the top.
     - Medium
     - Isolation within 10 core cycles (12.5 ns) of the pin (section 6.2).
       The board must drop ``pwr_good`` at least 50 ns before VDD_TRK leaves
       its range (ULC Integration Notes, section 5.2).
     - Bench runs power (``pwr_req`` low and users zero within 10 cycles of
       a collapse), axi and bist pass. Four-state power_cycle, with
       VDD_TRK lost 50 ns after the fall, passes on the final netlists of
       release run 2 (4,684 cycles).
   * - DR-6
     - A track not yet updated after a DMRS symbol is extrapolated with the
       ``m`` of the new DMRS symbol. With a pilot spacing of 4 and DMRS
       symbols 2 and 6, symbol 7 gets ``conj(h + dh)`` instead of
       ``conj(h + 5 dh)``.
     - Medium
     - Each track has an updated bit, cleared at the start of every DMRS
       symbol. A track whose bit is clear is extrapolated with ``m`` plus the
       pilot spacing (sections 4.2 to 4.5). Snapshots are sent only from 32
       cycles after a DMRS symbol's first beat until 32 cycles before the
       next (ULC Interface Specification, section 3).
     - Bench runs straddle and gaps, and case inflight of run tracker, pass
       against the reference model.
   * - DR-7
     - A sweep that reads a track between an update's weight write and its
       state write-back writes a weight from the old state over the new one,
       about one track per partition per DMRS symbol.
     - Medium
     - A track is in flight from its state read until its state write-back.
       The sweep waits at a track in flight, and a second snapshot of it waits
       at the issue stage (sections 4.3 and 4.5).
     - In DMRS symbols 7 and 8 of case inflight, run tracker counts the
       collision in 4 partitions (``sweep_collisions``, which fails the run
       at 0) and passes. Mutant 28, a stuck in-flight match, fails three
       symbols of inflight.
   * - DR-8
     - The IR workload may draw far less than full load, because the updates
       of a DMRS symbol take about 1,050 of the 28,571 cycles of a symbol.
     - Medium
     - The power window covers DMRS updates back to back, overlapping
       combining, with every user active (section 6.4).
     - Bench run workload gives the full-load window (5,178 to 6,805 ns),
       which both sign-off configurations take. Sign-off checks power and ir
       pass in release run 2 (runs part-11 and top-14).
   * - DR-9
     - ``clk_ctrl`` is made by a clock gate, so its high phase is one core
       half-period and its duty cycle 25%, not the 50% that ``-divide_by 2``
       describes.
     - Low
     - The SDC creates ``clk_ctrl`` on the gate output with
       ``-edges {1 2 5}`` (section 2.1).
     - Pulse-width check of sign-off passes in every mode and corner of
       release run 2 (run top-14): worst 0.544 ns at SS in func and trkoff.
   * - DR-10
     - Forwarding a snapshot through the single port of the snapshot buffer
       adds a cycle to the weight path, and a run of snapshot writes holds
       back the reads that forward them.
     - Medium
     - The snapshot is forwarded from the port register and written into the
       buffer in parallel. The buffer port serves only those writes and
       read-back (section 5).
     - Weight latency of 21 cycles against 24, pass. Bench run burst, with 90
       read-backs during the burst and all entries exact, pass.
   * - R2-1
     - A partition reset outside the normal sequence (a fall of
       ``pwr_good``, or ``ctrl_rst_n`` alone) loses the partition's credits,
       and ``snp_ready`` can stay low for good.
     - Not rated
     - Snapshots for a partition in reset are discarded in the top and its
       credits are reloaded to two. ``snp_ready`` stays low until every
       partition is ON (sections 4.8 and 6.3).
     - Bench runs reset_ctrl (``snp_ready`` back within 64 cycles of ON),
       reset_min and power pass.
   * - R2-2
     - A track in flight across the bank swap is skipped by the sweep that
       should write its next weight, so the next symbol uses a stale weight.
     - Not rated
     - The sweep waits for the write-back of a track in flight, and an update
       whose weight write would come after a symbol start drops that write
       (section 4.5).
     - Run tracker passes with the collision of DR-7 in 4 partitions. Bench
       runs straddle and gaps pass.
   * - R2-3
     - The control registers have no clock while ``rst_n`` is low. A cold
       start can come up with isolation open, and a warm reset with
       ``s_axi_awready`` high.
     - Not rated
     - A core-domain flag, set from the synchronized ``rst_n`` until the
       control-domain reset ends, forces isolation on, ``pwr_req`` low and
       every ``s_axi_`` ready and valid output low (section 2.2).
     - Bench runs reset_core and reset_min pass. Four-state reset_x passes on
       the final netlists of release run 2 (6,325 cycles).
   * - R2-4
     - A quick off-on request takes the old ``pwr_good`` as the answer and
       can connect a partition that was never reset.
     - Not rated
     - OFF is left only after ``pwr_good`` has been seen low. A fall of
       ``pwr_good`` in RESET, CLEAR, ON, DRAIN or BIST is a power failure
       (section 6.2).
     - Bench run power (quick off-on with a 3 us fall delay) and runs
       reset_core and reset_ctrl (power-up while the old supply is up) pass.
   * - R2-5
     - A change of a user's beam leaves the channel state of the old beam
       valid, and the tracker goes on from it.
     - Not rated
     - At the symbol that takes the change, the valid bits of the changed
       slots' tracks are cleared, their updates in flight are cancelled and
       the lanes use zero weights for those slots (section 4.6).
     - Bench run beam and case cancel of run tracker (all six in-flight
       contexts) pass.
   * - R2-6
     - Memory BIST overwrites the track state but leaves the valid bits set,
       so the trackers go on from test patterns.
     - Not rated
     - BIST isolates the partitions, runs, resets them (state RESET) and
       waits for ``part_ready`` (sections 6.2 and 7.2).
     - Bench run bist passes, with zero outputs for two symbols after the
       test.
