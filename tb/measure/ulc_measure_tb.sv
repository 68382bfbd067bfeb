// ============================================================================
// ulc_measure_tb.sv    Weight latency, update and sweep time in RTL
// ============================================================================
`timescale 1ns/1ps

module ulc_measure_tb;

    localparam integer MAX_ENTRIES = 8192;
    localparam integer MAX_SETS    = 16;
    localparam integer TRACKS      = 256;

    // The sign-off bench streams its case into dut and checks the pins. This
    // bench only watches, from inside the design.
    ulc_tb bench ();

    // ========================================================================
    // Probes
    // ========================================================================

    wire [3:0]  part_snp_valid;
    wire [7:0]  part_snp_track [0:3];
    wire [3:0]  update_valid;
    wire [7:0]  update_track [0:3];
    wire [3:0]  update_bank;
    wire [3:0]  update_taken;
    wire [3:0]  clearing;
    wire [1:0]  bank_write [0:3];
    wire [6:0]  bank0_addr [0:3];
    wire [6:0]  bank1_addr [0:3];
    wire [3:0]  part_reset_n;
    wire [3:0]  symbol_start;
    wire [3:0]  sweep_read;
    wire [7:0]  sweep_pointer [0:3];
    wire [3:0]  held_grant;
    wire [3:0]  held_drop;
    wire [7:0]  held_track [0:3];
    wire [3:0]  request_bank;
    wire [6:0]  request_word [0:3];

`define ULC_MEASURE_PROBE(p) \
    assign part_snp_valid[p] = bench.dut.u_part``p.snp_valid; \
    assign part_snp_track[p] = bench.dut.u_part``p.snp_track; \
    assign update_valid[p]   = bench.dut.u_part``p.update_valid; \
    assign update_track[p]   = bench.dut.u_part``p.update_track; \
    assign update_bank[p]    = bench.dut.u_part``p.update_bank; \
    assign update_taken[p]   = bench.dut.u_part``p.u_weight_writer.read_go; \
    assign clearing[p]       = bench.dut.u_part``p.clear_busy; \
    assign bank_write[p]     = {bench.dut.u_part``p.u_weight_bank1.u_mem.ce_in & bench.dut.u_part``p.u_weight_bank1.u_mem.we_in, \
                                bench.dut.u_part``p.u_weight_bank0.u_mem.ce_in & bench.dut.u_part``p.u_weight_bank0.u_mem.we_in}; \
    assign bank0_addr[p]     = bench.dut.u_part``p.u_weight_bank0.u_mem.addr_in; \
    assign bank1_addr[p]     = bench.dut.u_part``p.u_weight_bank1.u_mem.addr_in; \
    assign part_reset_n[p]   = bench.dut.u_part``p.reset_n; \
    assign symbol_start[p]   = bench.dut.u_part``p.start; \
    assign sweep_read[p]     = bench.dut.u_part``p.u_extrap.sweep_read; \
    assign sweep_pointer[p]  = bench.dut.u_part``p.u_extrap.sweep_pointer; \
    assign held_grant[p]     = bench.dut.u_part``p.u_extrap.held_grant; \
    assign held_drop[p]      = bench.dut.u_part``p.u_extrap.held_valid & bench.dut.u_part``p.u_extrap.held_stale; \
    assign held_track[p]     = bench.dut.u_part``p.u_extrap.held_track; \
    assign request_bank[p]   = bench.dut.u_part``p.request_bank; \
    assign request_word[p]   = bench.dut.u_part``p.request_word;

    `ULC_MEASURE_PROBE(0)
    `ULC_MEASURE_PROBE(1)
    `ULC_MEASURE_PROBE(2)
    `ULC_MEASURE_PROBE(3)

`undef ULC_MEASURE_PROBE

    // ========================================================================
    // Records
    // ========================================================================

    integer latency_limit;
    integer update_limit;
    integer sweep_limit;
    integer trk_mults;
    integer cycle;
    integer dmrs_count;
    integer errors;
    integer sweep_errors;
    string  first_error;

    // Snapshot k of partition p is the k-th at the port, at the partition
    // and in the update pipeline, because each stage keeps the order.
    integer entry_track      [0:3][0:MAX_ENTRIES-1];
    integer entry_set        [0:3][0:MAX_ENTRIES-1];
    integer entry_port_cycle [0:3][0:MAX_ENTRIES-1];
    integer entry_part_cycle [0:3][0:MAX_ENTRIES-1];
    integer port_count    [0:3];
    integer part_count    [0:3];
    integer update_count  [0:3];
    integer written_count [0:3];
    integer dropped_count [0:3];

    reg     pending       [0:3];
    integer pending_entry [0:3];
    reg     pending_bank  [0:3];
    reg [6:0] pending_word [0:3];

    integer   set_first_present [0:MAX_SETS-1];
    integer   set_snapshots     [0:MAX_SETS-1][0:3];
    integer   set_last_write    [0:MAX_SETS-1][0:3];
    reg [TRACKS-1:0] set_written [0:MAX_SETS-1][0:3];

    // A sweep is numbered by the start that began it. The sweep before the
    // current one is kept in a second slot, so that a sweep that runs past
    // the next start still gets its figure if it finishes.
    integer sweep_index    [0:3];
    integer read_sweep     [0:3];
    integer slot_sweep     [0:3][0:1];
    reg     slot_live      [0:3][0:1];
    integer slot_start     [0:3][0:1];
    integer slot_done      [0:3][0:1];
    reg [TRACKS-1:0] slot_tracks [0:3][0:1];
    reg     sweep_pending  [0:3];
    integer sweep_pending_sweep [0:3];
    reg     sweep_pending_bank  [0:3];
    reg [6:0] sweep_pending_word [0:3];
    reg [7:0] sweep_pending_track [0:3];
    integer sweeps_finished   [0:3];
    integer sweeps_unfinished [0:3];
    integer sweep_part_worst  [0:3];
    integer sweep_worst;
    integer sweep_worst_part;
    integer sweep_worst_index;
    integer sweep_worst_start;

    integer worst_part;
    integer worst_part_track;
    integer worst_part_set;
    integer worst_port;
    integer best_port;
    integer worst_port_track;

    task automatic error(input string what);
        if (errors == 0) first_error = what;
        errors = errors + 1;
        $display("measure: error at cycle %0d: %s", cycle, what);
    endtask

    task automatic sweep_error(input string what);
        sweep_errors = sweep_errors + 1;
        error(what);
    endtask

    initial begin
        if (!$value$plusargs("latency_limit=%d", latency_limit)) latency_limit = 24;
        if (!$value$plusargs("update_limit=%d", update_limit)) update_limit = 2000;
        if (!$value$plusargs("sweep_limit=%d", sweep_limit)) sweep_limit = 1280;
        if (!$value$plusargs("trk_mults=%d", trk_mults)) trk_mults = -1;
        cycle = 0;
        dmrs_count = 0;
        errors = 0;
        sweep_errors = 0;
        first_error = "";
        worst_part = -1;
        worst_part_track = -1;
        worst_part_set = -1;
        worst_port = -1;
        best_port = -1;
        worst_port_track = -1;
        sweep_worst = -1;
        sweep_worst_part = -1;
        sweep_worst_index = -1;
        sweep_worst_start = -1;
        for (int p = 0; p < 4; p++) begin
            sweep_index[p] = 0;
            read_sweep[p] = -1;
            sweep_pending[p] = 1'b0;
            sweeps_finished[p] = 0;
            sweeps_unfinished[p] = 0;
            sweep_part_worst[p] = -1;
            for (int s = 0; s < 2; s++) begin
                slot_sweep[p][s] = -1;
                slot_live[p][s] = 1'b0;
            end
        end
        for (int p = 0; p < 4; p++) begin
            port_count[p] = 0;
            part_count[p] = 0;
            update_count[p] = 0;
            written_count[p] = 0;
            dropped_count[p] = 0;
            pending[p] = 1'b0;
        end
        for (int s = 0; s < MAX_SETS; s++) begin
            set_first_present[s] = -1;
            for (int p = 0; p < 4; p++) begin
                set_snapshots[s][p] = 0;
                set_last_write[s][p] = -1;
                set_written[s][p] = '0;
            end
        end
    end

    // ========================================================================
    // Sampling
    // ========================================================================

    // Signals are read a quarter period before each rising edge, after the
    // sign-off bench has driven its inputs on the falling edge. Sample n is
    // what rising edge n captures, so a difference of samples is in cycles.
    initial begin
        forever begin
            @(negedge bench.clk);
            /* verilator lint_off ZERODLY */
            #(bench.period_ns / 4.0);
            /* verilator lint_on ZERODLY */
            cycle = cycle + 1;
            sample();
        end
    end

    task automatic record_write(input integer p, input integer k);
        integer part_latency;
        integer port_latency;
        integer set;
        part_latency = cycle - entry_part_cycle[p][k];
        port_latency = cycle - entry_port_cycle[p][k];
        written_count[p] = written_count[p] + 1;

        if (part_latency > worst_part) begin
            worst_part = part_latency;
            worst_part_track = 256 * p + entry_track[p][k];
            worst_part_set = entry_set[p][k];
        end
        if (port_latency > worst_port) begin
            worst_port = port_latency;
            worst_port_track = 256 * p + entry_track[p][k];
        end
        if (best_port < 0 || port_latency < best_port) best_port = port_latency;

        set = entry_set[p][k];
        if (set >= 0) begin
            set_last_write[set][p] = cycle;
            set_written[set][p][entry_track[p][k]] = 1'b1;
        end
    endtask

    // A track is done at its weight write, or when the sweep drops it as
    // stale, because the update that made it stale writes its weight.
    task automatic sweep_track_done(input integer p, input integer sweep, input integer track);
        integer s;
        integer cycles;
        if (sweep < 0) return;
        s = sweep % 2;
        if (!slot_live[p][s] || slot_sweep[p][s] != sweep) return;
        if (slot_tracks[p][s][track]) begin
            sweep_error($sformatf("partition %0d: sweep %0d visited track 0x%02x twice", p, sweep, track));
            return;
        end
        slot_tracks[p][s][track] = 1'b1;
        slot_done[p][s] = slot_done[p][s] + 1;
        if (slot_done[p][s] < TRACKS) return;

        slot_live[p][s] = 1'b0;
        cycles = cycle - slot_start[p][s];
        sweeps_finished[p] = sweeps_finished[p] + 1;
        if (cycles > sweep_part_worst[p]) sweep_part_worst[p] = cycles;
        if (cycles > sweep_worst) begin
            sweep_worst = cycles;
            sweep_worst_part = p;
            sweep_worst_index = sweep;
            sweep_worst_start = slot_start[p][s];
        end
        if (sweep != sweep_index[p])
            $display("measure: partition %0d: sweep %0d finished %0d cycles after its start, after the next start",
                p, sweep, cycles);
    endtask

    task automatic sweep_sample(input integer p);
        integer s;
        reg [6:0] address;

        // Partition reset
        if (!part_reset_n[p]) begin
            slot_live[p][0] = 1'b0;
            slot_live[p][1] = 1'b0;
            sweep_pending[p] = 1'b0;
            read_sweep[p] = -1;
            return;
        end

        // Weight write of the track granted one cycle earlier
        if (sweep_pending[p]) begin
            address = sweep_pending_bank[p] ? bank1_addr[p] : bank0_addr[p];
            if (bank_write[p][sweep_pending_bank[p]] && address == sweep_pending_word[p] && !clearing[p]) begin
                sweep_track_done(p, sweep_pending_sweep[p], sweep_pending_track[p]);
            end else begin
                sweep_error($sformatf("sweep weight write of track 0x%03x dropped", 256 * p + sweep_pending_track[p]));
            end
            sweep_pending[p] = 1'b0;
        end

        // Symbol start
        if (symbol_start[p]) begin
            s = sweep_index[p] % 2;
            if (slot_live[p][s]) begin
                sweeps_unfinished[p] = sweeps_unfinished[p] + 1;
                sweep_error($sformatf("partition %0d: sweep %0d unfinished at the next start, %0d of %0d tracks written",
                    p, sweep_index[p], slot_done[p][s], TRACKS));
            end
            sweep_index[p] = sweep_index[p] + 1;
            s = sweep_index[p] % 2;
            slot_sweep[p][s] = sweep_index[p];
            slot_live[p][s] = 1'b1;
            slot_start[p][s] = cycle;
            slot_done[p][s] = 0;
            slot_tracks[p][s] = '0;
        end

        // Held track granted or dropped as stale
        if (held_grant[p]) begin
            sweep_pending[p] = 1'b1;
            sweep_pending_sweep[p] = read_sweep[p];
            sweep_pending_bank[p] = request_bank[p];
            sweep_pending_word[p] = request_word[p];
            sweep_pending_track[p] = held_track[p];
        end else if (held_drop[p]) begin
            sweep_track_done(p, read_sweep[p], held_track[p]);
        end

        // State read of the sweep
        // Only one track is read or held at a time, and a sweep reads from
        // track 0 up, so a read of track 0 begins the sweep of the latest
        // start.
        if (sweep_read[p] && sweep_pointer[p] == 8'd0) read_sweep[p] = sweep_index[p];
    endtask

    task automatic sample();
        integer set;
        integer k;
        integer p;
        reg [6:0] address;

        // DMRS sets
        // A snapshot in the cycle of a DMRS start belongs to the new set.
        if (bench.smp_valid && bench.smp_sos && bench.smp_dmrs) dmrs_count = dmrs_count + 1;
        set = dmrs_count - 1;
        if (set >= MAX_SETS) begin
            error("more DMRS symbols than the bench records");
            set = -1;
        end

        for (p = 0; p < 4; p++) begin
            sweep_sample(p);

            // Weight write of the update requested one cycle earlier
            if (pending[p]) begin
                address = pending_bank[p] ? bank1_addr[p] : bank0_addr[p];
                if (bank_write[p][pending_bank[p]] && address == pending_word[p] && !clearing[p]) begin
                    record_write(p, pending_entry[p]);
                end else begin
                    dropped_count[p] = dropped_count[p] + 1;
                    error($sformatf("weight write of track 0x%03x dropped", 256 * p + entry_track[p][pending_entry[p]]));
                end
                pending[p] = 1'b0;
            end

            // Update weight request
            if (update_valid[p]) begin
                k = update_count[p];
                update_count[p] = k + 1;
                if (k >= part_count[p]) begin
                    error($sformatf("update of track 0x%03x without a snapshot", 256 * p + update_track[p]));
                end else if (update_track[p] != entry_track[p][k][7:0]) begin
                    error($sformatf("update of track 0x%03x where 0x%03x was due", 256 * p + update_track[p],
                        256 * p + entry_track[p][k]));
                end else if (update_taken[p]) begin
                    pending[p] = 1'b1;
                    pending_entry[p] = k;
                    pending_bank[p] = update_bank[p];
                    pending_word[p] = {update_track[p][3:0], update_track[p][7], update_track[p][5:4]};
                end else begin
                    dropped_count[p] = dropped_count[p] + 1;
                    error($sformatf("weight request of track 0x%03x refused", 256 * p + update_track[p]));
                end
            end

            // Partition port
            if (part_snp_valid[p]) begin
                k = part_count[p];
                part_count[p] = k + 1;
                if (k >= port_count[p]) begin
                    error($sformatf("partition %0d took a snapshot that the port never accepted", p));
                end else if (part_snp_track[p] != entry_track[p][k][7:0]) begin
                    error($sformatf("partition %0d took track 0x%02x where 0x%02x was due", p, part_snp_track[p],
                        entry_track[p][k]));
                end else begin
                    entry_part_cycle[p][k] = cycle;
                end
            end
        end

        // Snapshot port
        if (bench.snp_valid && bench.snp_ready) begin
            p = bench.snp_data[41:40];
            k = port_count[p];
            if (k >= MAX_ENTRIES) begin
                error("more snapshots than the bench records");
            end else begin
                port_count[p] = k + 1;
                entry_track[p][k] = bench.snp_data[39:32];
                entry_set[p][k] = set;
                entry_port_cycle[p][k] = cycle;
                if (set >= 0) set_snapshots[set][p] = set_snapshots[set][p] + 1;
            end
        end
        if (bench.snp_valid && set >= 0 && set_first_present[set] < 0) set_first_present[set] = cycle;
    endtask

    // ========================================================================
    // Figures
    // ========================================================================

    final begin
        integer snapshots;
        integer written;
        integer sets;
        integer update_worst;
        integer update_set;
        integer update_part;
        integer cycles;
        integer tracks;
        integer unfinished;
        integer built_mults [0:3];
        string  running;
        reg     sweep_passed;
        reg     passed;

        snapshots = 0;
        written = 0;
        for (int p = 0; p < 4; p++) begin
            snapshots = snapshots + port_count[p];
            written = written + written_count[p];
            if (part_count[p] != port_count[p] || update_count[p] != port_count[p] || pending[p])
                error($sformatf("partition %0d: %0d snapshots accepted, %0d taken, %0d updated at the end", p,
                    port_count[p], part_count[p], update_count[p]));
        end
        if (snapshots == 0) error("no snapshot was accepted");

        // DMRS update of each set and partition
        sets = 0;
        update_worst = -1;
        update_set = -1;
        update_part = -1;
        for (int s = 0; s < MAX_SETS; s++) begin
            if (set_first_present[s] < 0) continue;
            sets = sets + 1;
            for (int p = 0; p < 4; p++) begin
                tracks = $countones(set_written[s][p]);
                cycles = set_last_write[s][p] - set_first_present[s];
                $display("measure: set %0d partition %0d: %0d snapshots, %0d of %0d tracks written, %0d cycles", s, p,
                    set_snapshots[s][p], tracks, TRACKS, cycles);
                if (tracks != TRACKS) begin
                    error($sformatf("set %0d partition %0d: %0d of %0d tracks written", s, p, tracks, TRACKS));
                end else if (cycles > update_worst) begin
                    update_worst = cycles;
                    update_set = s;
                    update_part = p;
                end
            end
        end
        if (sets == 0) error("no DMRS set was seen");

        // Sweeps
        // The sweep of the last start may still run when the case ends. It
        // is left out, but every partition must have finished one sweep.
        for (int p = 0; p < 4; p++) begin
            running = slot_live[p][sweep_index[p] % 2] ? ", the last still running at the end" : "";
            $display("measure: partition %0d: %0d starts, %0d sweeps finished, worst %0d cycles, %0d unfinished at the next start%s",
                p, sweep_index[p], sweeps_finished[p], sweep_part_worst[p], sweeps_unfinished[p], running);
            if (sweeps_finished[p] == 0) sweep_error($sformatf("partition %0d finished no sweep", p));
        end
        unfinished = sweeps_unfinished[0] + sweeps_unfinished[1] + sweeps_unfinished[2] + sweeps_unfinished[3];

        // Parameter of the build
        built_mults[0] = bench.dut.u_part0.TRK_MULTS;
        built_mults[1] = bench.dut.u_part1.TRK_MULTS;
        built_mults[2] = bench.dut.u_part2.TRK_MULTS;
        built_mults[3] = bench.dut.u_part3.TRK_MULTS;
        for (int p = 0; p < 4; p++) begin
            if (trk_mults >= 0 && built_mults[p] != trk_mults)
                error($sformatf("partition %0d was built with TRK_MULTS %0d, not %0d", p, built_mults[p], trk_mults));
        end

        $display("measure: TRK_MULTS %0d, %0d snapshots, %0d update weight writes, %0d sets",
            built_mults[0], snapshots, written, sets);
        $display("measure: partitions built with TRK_MULTS %0d %0d %0d %0d", built_mults[0], built_mults[1],
            built_mults[2], built_mults[3]);
        $display("measure: snp_ handshake to weight SRAM, best %0d, worst %0d cycles (track 0x%03x)",
            best_port, worst_port, worst_port_track);

        sweep_passed = sweep_worst >= 0 && sweep_worst <= sweep_limit && unfinished == 0;
        passed = (errors == 0) && worst_part >= 0 && worst_part <= latency_limit && worst_port <= latency_limit
            && update_worst >= 0 && update_worst <= update_limit && sweep_passed;
        $display("MEASURE weight_latency_cycles      %5d  limit %5d  %s  partition port to weight SRAM, track 0x%03x, set %0d",
            worst_part, latency_limit, (worst_part >= 0 && worst_part <= latency_limit) ? "PASS" : "FAIL",
            worst_part_track, worst_part_set);
        $display("MEASURE weight_latency_pin_cycles  %5d  limit %5d  %s  snp_ handshake to weight SRAM",
            worst_port, latency_limit, (worst_port >= 0 && worst_port <= latency_limit) ? "PASS" : "FAIL");
        $display("MEASURE dmrs_update_cycles         %5d  limit %5d  %s  first snapshot to last weight write, set %0d, partition %0d",
            update_worst, update_limit, (update_worst >= 0 && update_worst <= update_limit) ? "PASS" : "FAIL",
            update_set, update_part);
        $display("MEASURE sweep_cycles               %5d  limit %5d  %s  start to last sweep weight write, partition %0d, sweep %0d at cycle %0d, %0d unfinished",
            sweep_worst, sweep_limit, sweep_passed ? "PASS" : "FAIL", sweep_worst_part, sweep_worst_index, sweep_worst_start,
            unfinished);
        // The sweep has a verdict of its own for cases whose snapshots are not
        // one full set per DMRS symbol, which the other checks assume.
        if (sweep_errors != 0) $display("MEASURE SWEEP FAIL %0d errors", sweep_errors);
        else if (!sweep_passed) $display("MEASURE SWEEP FAIL target missed");
        else $display("MEASURE SWEEP PASS");
        if (errors != 0) $display("MEASURE FAIL %0d errors, first: %s", errors, first_error);
        else if (!passed) $display("MEASURE FAIL target missed");
        else $display("MEASURE PASS");
    end

endmodule
