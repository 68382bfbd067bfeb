// ============================================================================
// ulc_gate_tb.v    Four-state netlist bench of ulc_top
// ============================================================================
`timescale 1ns/1ps

module ulc_gate_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real    PERIOD_NS          = 1.25;
    localparam real    RISE_NS            = 100.0;
    localparam real    FALL_NS            = 100.0;
    localparam real    SUPPLY_MARGIN_NS   = 50.0;

    localparam integer RESET_CYCLES       = 8;
    localparam integer QUIET_FROM         = 4;
    localparam integer QUIET_AFTER        = 16;
    localparam integer CTRL_QUIET_FROM    = 8;
    localparam integer CTRL_QUIET_AFTER   = 4;
    localparam integer CONTROL_SETTLE     = 24;
    localparam integer CTRL_HOLD          = 16;
    localparam integer ISOLATION_LIMIT    = 10;
    localparam integer LATENCY_LIMIT      = 30;
    localparam integer AXI_TIMEOUT        = 400;
    localparam integer POWER_TIMEOUT      = 4000;
    localparam integer BIST_TIMEOUT       = 12000;
    localparam integer PART_RESET_MIN     = 16;
    localparam integer RANDOM_SUBCARRIERS = 160;

    localparam integer MAX_BEATS          = 32768;
    localparam integer MAX_SNAPSHOTS      = 4096;
    localparam integer MAX_WRITES         = 256;
    localparam integer QUEUE_DEPTH        = 4096;

    // register map
    localparam [12:0] A_ID          = 13'h000;
    localparam [12:0] A_PWR_CTRL    = 13'h004;
    localparam [12:0] A_PWR_STATUS  = 13'h008;
    localparam [12:0] A_TRK_CFG     = 13'h00C;
    localparam [12:0] A_NOISE       = 13'h010;
    localparam [12:0] A_BIST_CTRL   = 13'h020;
    localparam [12:0] A_BIST_STATUS = 13'h024;
    localparam [12:0] A_SNAPSHOT    = 13'h1000;

    localparam [31:0] ID_VALUE      = 32'h554C4301;
    localparam [31:0] TRK_CFG_RESET = 32'h00000204;
    localparam [31:0] BIST_DONE     = 32'h00000002;

    localparam [7:0]  SNAPSHOT_INDEX = 8'h23;
    localparam [31:0] SNAPSHOT_MEAS  = 32'h5A5AC3C3;
    localparam [12:0] SNAPSHOT_READ  = A_SNAPSHOT + {2'd1, SNAPSHOT_INDEX, 2'b00};

    localparam [1:0]  OKAY          = 2'd0;

    localparam [3:0]  S_OFF         = 4'd0;
    localparam [3:0]  S_ON          = 4'd4;

    // stream modes
    localparam integer STREAM_IDLE        = 0;
    localparam integer STREAM_RANDOM      = 1;
    localparam integer STREAM_CASE        = 2;

    // ========================================================================
    // Block
    // ========================================================================

    reg clk;

    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    reg         rst_n;
    reg         ctrl_rst_n;
    reg         smp_valid;
    reg         smp_sos;
    reg         smp_dmrs;
    reg  [95:0] smp_data;
    reg         snp_valid;
    wire        snp_ready;
    reg  [41:0] snp_data;
    wire        cmb_valid;
    wire        cmb_sos;
    wire [63:0] cmb_data;
    reg  [12:0] s_axi_awaddr;
    reg         s_axi_awvalid;
    wire        s_axi_awready;
    reg  [31:0] s_axi_wdata;
    reg  [3:0]  s_axi_wstrb;
    reg         s_axi_wvalid;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    reg         s_axi_bready;
    reg  [12:0] s_axi_araddr;
    reg         s_axi_arvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    reg         s_axi_rready;
    wire        ctrl_phase;
    wire        pwr_req;
    reg         pwr_good;
    wire [19:0] scan_out;

    ulc_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ctrl_rst_n    (ctrl_rst_n),
        .smp_valid     (smp_valid),
        .smp_sos       (smp_sos),
        .smp_dmrs      (smp_dmrs),
        .smp_data      (smp_data),
        .snp_valid     (snp_valid),
        .snp_ready     (snp_ready),
        .snp_data      (snp_data),
        .cmb_valid     (cmb_valid),
        .cmb_sos       (cmb_sos),
        .cmb_data      (cmb_data),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .ctrl_phase    (ctrl_phase),
        .pwr_req       (pwr_req),
        .pwr_good      (pwr_good),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out)
    );

    // Register lists and supply tasks of the netlists under test
    `include "ulc_gate_netlist.vh"

    // ========================================================================
    // Reporting
    // ========================================================================

    reg [8*16-1:0] test_name;
    integer cycle;
    integer watchdog;
    reg     finished;

    task automatic fail(input string why);
        if (!finished) begin
            finished = 1'b1;
            $display("GATE FAIL %0s: %0s (cycle %0d, %0.3f ns)", test_name, why, cycle, $realtime);
        end
        $finish;
    endtask

    task automatic pass();
        if (!finished) begin
            finished = 1'b1;
            $display("GATE PASS %0s (%0d cycles)", test_name, cycle);
        end
        $finish;
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    // ========================================================================
    // VDD_TRK supply
    // ========================================================================

    // VDD_TRK leaves its range SUPPLY_MARGIN_NS after pwr_good falls, the
    // least margin that the integration notes allow. It comes up halfway
    // through the rise delay, ahead of pwr_good.

    reg  vdd_trk;
    reg  supply_toggle;
    reg  request_seen;
    real request_ns;
    reg  collapsed;
    reg  drop_pending;
    real drop_ns;
    integer supply_offs;
    integer beats_while_off;

    task automatic supply_off();
        vdd_trk = 1'b0;
        supply_offs = supply_offs + 1;
        $display("cycle %0d: VDD_TRK off", cycle);
        supply_off_regs();
    endtask

    task automatic supply_on();
        vdd_trk = 1'b1;
        supply_toggle = !supply_toggle;
        $display("cycle %0d: VDD_TRK on", cycle);
        supply_on_regs(supply_toggle);
    endtask

    task automatic collapse();
        pwr_good = 1'b0;
        collapsed = 1'b1;
        drop_pending = 1'b1;
        drop_ns = $realtime + SUPPLY_MARGIN_NS;
    endtask

    task automatic drive_supply();
        if ((pwr_req === 1'b1) !== request_seen) begin
            request_seen = pwr_req === 1'b1;
            request_ns = $realtime;
        end
        if (collapsed) begin
            if (!request_seen) collapsed = 1'b0;
        end else if (request_seen && !pwr_good && !drop_pending) begin
            if (!vdd_trk && $realtime - request_ns >= RISE_NS / 2.0) supply_on();
            if ($realtime - request_ns >= RISE_NS) pwr_good = 1'b1;
        end else if (!request_seen && pwr_good && $realtime - request_ns >= FALL_NS) begin
            pwr_good = 1'b0;
            drop_pending = 1'b1;
            drop_ns = $realtime + SUPPLY_MARGIN_NS;
        end
        if (drop_pending && $realtime >= drop_ns) begin
            drop_pending = 1'b0;
            if (vdd_trk) supply_off();
        end
    endtask

    // ========================================================================
    // Control port
    // ========================================================================

    integer    aw_count;
    integer    b_count;
    integer    ar_count;
    integer    r_count;
    reg [1:0]  b_resp;
    reg [1:0]  r_resp;
    reg [31:0] r_data;
    reg        transfer_cut;

    // handshakes on control edges
    task automatic count_handshakes();
        if (ctrl_phase === 1'b1) begin
            if (s_axi_awvalid && s_axi_awready === 1'b1) aw_count = aw_count + 1;
            if (s_axi_bready && s_axi_bvalid === 1'b1) begin
                b_count = b_count + 1;
                b_resp = s_axi_bresp;
            end
            if (s_axi_arvalid && s_axi_arready === 1'b1) ar_count = ar_count + 1;
            if (s_axi_rready && s_axi_rvalid === 1'b1) begin
                r_count = r_count + 1;
                r_resp = s_axi_rresp;
                r_data = s_axi_rdata;
            end
        end
    endtask

    function automatic integer handshakes(input integer channel);
        case (channel)
            0:       handshakes = aw_count;
            1:       handshakes = b_count;
            2:       handshakes = ar_count;
            default: handshakes = r_count;
        endcase
    endfunction

    // A reset pin going low abandons the transfer in progress
    task automatic axi_wait(input string what, input integer channel, input integer start, output reg cut);
        integer waited;
        waited = 0;
        cut = 1'b0;
        while (handshakes(channel) == start) begin
            @(negedge clk);
            if (rst_n !== 1'b1 || ctrl_rst_n !== 1'b1) begin
                cut = 1'b1;
                transfer_cut = 1'b1;
                return;
            end
            waited = waited + 1;
            if (waited > AXI_TIMEOUT) fail($sformatf("no %s within %0d cycles", what, AXI_TIMEOUT));
        end
    endtask

    // presented at the current falling edge
    task automatic write_now(input [12:0] addr, input [31:0] data);
        integer aw_start;
        integer b_start;
        reg     cut;
        aw_start = aw_count;
        b_start = b_count;
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        axi_wait($sformatf("write address handshake at 0x%03x", addr), 0, aw_start, cut);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = $urandom;
        s_axi_wdata = $urandom;
        if (!cut) axi_wait($sformatf("write response at 0x%03x", addr), 1, b_start, cut);
        s_axi_bready = 1'b0;
        if (!cut && b_resp !== OKAY) fail($sformatf("write of 0x%03x answered %b", addr, b_resp));
    endtask

    task automatic read_now(input [12:0] addr, output [31:0] data);
        integer ar_start;
        integer r_start;
        reg     cut;
        ar_start = ar_count;
        r_start = r_count;
        s_axi_araddr = addr;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        axi_wait($sformatf("read address handshake at 0x%03x", addr), 2, ar_start, cut);
        s_axi_arvalid = 1'b0;
        s_axi_araddr = $urandom;
        if (!cut) axi_wait($sformatf("read data at 0x%03x", addr), 3, r_start, cut);
        s_axi_rready = 1'b0;
        if (!cut && r_resp !== OKAY) fail($sformatf("read of 0x%03x answered %b", addr, r_resp));
        data = cut ? 32'bx : r_data;
    endtask

    task automatic axi_write(input [12:0] addr, input [31:0] data);
        @(negedge clk);
        write_now(addr, data);
    endtask

    task automatic axi_read(input [12:0] addr, output [31:0] data);
        @(negedge clk);
        read_now(addr, data);
    endtask

    // Write and read of one register presented in the same cycle. The
    // write must be taken first, so the read returns the new value.
    task automatic write_and_read(input [12:0] addr, input [31:0] value);
        reg [31:0] data;
        fork
            write_now(addr, value);
            read_now(addr, data);
        join
        if (transfer_cut) fail("access after the reset was cut");
        if (data !== value) fail($sformatf("read of 0x%03x with its write gave 0x%08x, expected 0x%08x", addr, data,
                                           value));
    endtask

    task automatic expect_read(input [12:0] addr, input [31:0] value);
        reg [31:0] data;
        axi_read(addr, data);
        if (data !== value) fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x", addr, data, value));
    endtask

    task automatic wait_state(input [3:0] target, input integer timeout);
        reg [31:0] status;
        integer    start;
        start = cycle;
        axi_read(A_PWR_STATUS, status);
        while (status[3:0] !== target) begin
            if (cycle - start > timeout) fail($sformatf("power state %0d not reached within %0d cycles (state %0d)",
                                                       target, timeout, status[3:0]));
            wait_cycles(16);
            axi_read(A_PWR_STATUS, status);
        end
    endtask

    task automatic power_up();
        integer start;
        axi_write(A_PWR_CTRL, 32'd1);
        wait_state(S_ON, POWER_TIMEOUT);
        start = cycle;
        while (snp_ready !== 1'b1) begin
            if (cycle - start > 64) fail("snp_ready not high within 64 cycles of state ON");
            @(negedge clk);
        end
    endtask

    task automatic power_down();
        axi_write(A_PWR_CTRL, 32'd0);
        wait_state(S_OFF, POWER_TIMEOUT);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    integer rst_fall;
    integer rst_rise;
    integer ctrl_fall;
    integer ctrl_rise;
    integer quiet_from;
    integer quiet_until;

    // The core reset ends the sample stream, which the test restarts.
    task automatic pulse_reset(input reg core, input reg control, input integer cycles);
        @(negedge clk);
        if (core) begin
            rst_n = 1'b0;
            stop_stream();
        end
        if (control) ctrl_rst_n = 1'b0;
        wait_cycles(cycles);
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
    endtask

    // windows in which ready, valid and pwr_req must be low
    task automatic track_resets();
        if (rst_n === 1'b0 && rst_fall < rst_rise) begin
            rst_fall = cycle;
            quiet_from = cycle + QUIET_FROM;
            quiet_until = 32'h3FFFFFFF;
        end
        if (rst_n === 1'b1 && rst_rise < rst_fall) begin
            rst_rise = cycle;
            quiet_until = cycle + QUIET_AFTER;
        end
        if (ctrl_rst_n === 1'b0 && ctrl_fall < ctrl_rise) begin
            ctrl_fall = cycle;
            if (quiet_until <= cycle) quiet_from = cycle + CTRL_QUIET_FROM;
            quiet_until = 32'h3FFFFFFF;
        end
        if (ctrl_rst_n === 1'b1 && ctrl_rise < ctrl_fall) begin
            ctrl_rise = cycle;
            if (rst_n === 1'b1)
                quiet_until = rst_rise + QUIET_AFTER > cycle + CTRL_QUIET_AFTER ? rst_rise + QUIET_AFTER
                                                                                : cycle + CTRL_QUIET_AFTER;
        end
    endtask

    task automatic check_quiet();
        if (cycle >= quiet_from && cycle < quiet_until &&
            {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, pwr_req} !== 6'd0)
            fail($sformatf("during reset awready %b wready %b bvalid %b arready %b rvalid %b pwr_req %b",
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, pwr_req));
    endtask

    // ========================================================================
    // Unknown values
    // ========================================================================

    wire [65:0]  control_outputs = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                                    s_axi_rdata, s_axi_rresp, s_axi_rvalid, ctrl_phase, pwr_req, snp_ready,
                                    cmb_valid, cmb_sos, scan_out};
    bit [65:0]   control_known;
    bit [63:0]   data_known;
    bit [TOP_REGS-1:0] regs_known;
    bit [TOP_REGS-1:0] regs_known_ever;

    integer control_check_from;
    integer data_check_from;
    integer regs_check_from;
    integer regs_unknown;

    task automatic report_regs();
        integer index;
        integer shown;
        shown = 0;
        for (index = 0; index < TOP_REGS; index = index + 1) begin
            if (regs_known_ever[index] && !regs_known[index] && shown < 8) begin
                $display("  unknown again: %0s", top_reg_name(index));
                shown = shown + 1;
            end
        end
    endtask

    // A bit vector takes 0 for x, so ~(v ^ v) marks the known bits of v.
    task automatic check_unknown();
        control_known = ~(control_outputs ^ control_outputs);
        if (cycle >= control_check_from && ~control_known != 66'd0)
            fail($sformatf({"control output unknown: awready %b wready %b bresp %b bvalid %b arready %b ",
                            "rdata %h rresp %b rvalid %b ctrl_phase %b pwr_req %b snp_ready %b cmb_valid %b ",
                            "cmb_sos %b scan_out %h"},
                           s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                           s_axi_rdata, s_axi_rresp, s_axi_rvalid, ctrl_phase, pwr_req, snp_ready,
                           cmb_valid, cmb_sos, scan_out));

        // scan_en is held at 0 here, so every scan output stays at 0, powered
        // or clamped. The functional SDC of the top rests on this (case
        // analysis on the partitions' scan outputs in ulc_top.func.sdc).
        if (cycle >= control_check_from && scan_out !== 20'd0)
            fail($sformatf("scan_out %h while scan_en is 0", scan_out));

        data_known = ~(cmb_data ^ cmb_data);
        if (cycle >= data_check_from && ~data_known != 64'd0)
            fail($sformatf("cmb_data unknown: %h", cmb_data));

        if (cycle >= regs_check_from) begin
            sample_top_regs();
            regs_known = ~(top_regs ^ top_regs);
            if ((regs_known_ever & ~regs_known) != 0) begin
                report_regs();
                fail("a register of the top went unknown");
            end
            regs_known_ever = regs_known_ever | regs_known;
        end
    endtask

    task automatic count_unknown_regs();
        integer index;
        regs_unknown = 0;
        for (index = 0; index < TOP_REGS; index = index + 1)
            if (!regs_known[index]) regs_unknown = regs_unknown + 1;
    endtask

    task automatic write_never_known();
        string  path;
        integer file;
        integer index;
        if (!$value$plusargs("never_known=%s", path)) return;
        file = $fopen(path, "w");
        if (file == 0) fail($sformatf("cannot write %0s", path));
        for (index = 0; index < TOP_REGS; index = index + 1)
            if (!regs_known_ever[index]) $fdisplay(file, "%0s", top_reg_name(index));
        $fclose(file);
    endtask

    // ========================================================================
    // Partition resets
    // ========================================================================

    // Counted in partition clock edges, because the partition resets are
    // synchronous and act only while the partition clock runs.

    integer part_reset_edges [0:3];
    integer part_reset_shortest;
    integer part_resets;

    task automatic count_part_reset(input integer part, input reg part_clk, input reg part_rst_n);
        if (part_clk !== 1'b1) return;
        if (part_rst_n === 1'b0) begin
            part_reset_edges[part] = part_reset_edges[part] + 1;
        end else if (part_rst_n === 1'b1 && part_reset_edges[part] > 0) begin
            if (part_reset_edges[part] < PART_RESET_MIN)
                fail($sformatf("reset of u_part%0d released after %0d clock edges", part, part_reset_edges[part]));
            if (part_reset_edges[part] < part_reset_shortest) part_reset_shortest = part_reset_edges[part];
            part_resets = part_resets + 1;
            part_reset_edges[part] = 0;
        end
    endtask

    always @(posedge dut.u_part0.clk) if (!finished) count_part_reset(0, dut.u_part0.clk, dut.u_part0.rst_n);
    always @(posedge dut.u_part1.clk) if (!finished) count_part_reset(1, dut.u_part1.clk, dut.u_part1.rst_n);
    always @(posedge dut.u_part2.clk) if (!finished) count_part_reset(2, dut.u_part2.clk, dut.u_part2.rst_n);
    always @(posedge dut.u_part3.clk) if (!finished) count_part_reset(3, dut.u_part3.clk, dut.u_part3.rst_n);

    // ========================================================================
    // Case vectors
    // ========================================================================

    string     case_dir;
    reg [31:0] len_mem [0:3];
    reg [97:0] smp_mem [0:MAX_BEATS-1];
    reg [63:0] snp_mem [0:MAX_SNAPSHOTS-1];
    reg [65:0] cmb_mem [0:MAX_BEATS-1];
    reg [71:0] cfg_mem [0:MAX_WRITES-1];
    integer    case_symbols;
    integer    case_beats;
    integer    case_snapshots;
    integer    case_writes;

    task automatic load_case();
        integer index;
        integer symbols;
        if (!$value$plusargs("case=%s", case_dir)) fail("no +case=DIR given");
        $readmemh({case_dir, "/len.hex"}, len_mem);
        if (^len_mem[0] === 1'bx || len_mem[0] > MAX_BEATS || len_mem[1] > MAX_SNAPSHOTS || len_mem[3] > MAX_WRITES)
            fail($sformatf("case %0s: missing or oversized len.hex", case_dir));
        $readmemh({case_dir, "/smp.hex"}, smp_mem, 0, len_mem[0] - 1);
        $readmemh({case_dir, "/snp.hex"}, snp_mem, 0, len_mem[1] - 1);
        $readmemh({case_dir, "/cmb.hex"}, cmb_mem, 0, len_mem[2] - 1);
        if (len_mem[3] > 0) $readmemh({case_dir, "/cfg.hex"}, cfg_mem, 0, len_mem[3] - 1);

        // Symbol 0 reads zero. Symbol 1 is the first combined with weights.
        if (!$value$plusargs("case_symbols=%d", case_symbols)) case_symbols = 2;
        symbols = 0;
        case_beats = len_mem[0];
        for (index = 0; index < len_mem[0]; index = index + 1) begin
            if (smp_mem[index][96] === 1'b1) begin
                if (symbols == case_symbols) begin
                    case_beats = index;
                    index = len_mem[0];
                end else begin
                    symbols = symbols + 1;
                end
            end
        end
        case_snapshots = 0;
        while (case_snapshots < len_mem[1] && snp_mem[case_snapshots][63:42] < case_beats)
            case_snapshots = case_snapshots + 1;
        case_writes = len_mem[3];
        if (^smp_mem[case_beats - 1] === 1'bx || ^cmb_mem[case_beats - 1] === 1'bx || case_beats % 8 != 0)
            fail($sformatf("case %0s: unreadable vectors", case_dir));
    endtask

    // writes at beat 0, before the power-up
    task automatic write_case_registers();
        integer index;
        for (index = 0; index < case_writes; index = index + 1) begin
            if (cfg_mem[index][71:48] != 0) fail("case write after beat 0 is not supported");
            axi_write(cfg_mem[index][44:32], cfg_mem[index][31:0]);
        end
    endtask

    // ========================================================================
    // Sample and snapshot sources
    // ========================================================================

    integer stream_mode;
    integer stream_next;
    integer random_beat;
    integer case_next;
    integer snp_next;
    reg     snp_taken;
    reg     snp_case;
    reg     snp_single;
    reg [41:0] snp_single_data;
    integer snp_taken_cycle;
    integer snp_closed_cycle;

    // expected combined beats
    reg [63:0] expect_data [0:QUEUE_DEPTH-1];
    reg        expect_sos  [0:QUEUE_DEPTH-1];
    integer    expect_last [0:QUEUE_DEPTH-1];
    integer    expect_line [0:QUEUE_DEPTH-1];
    integer    expect_head;
    integer    expect_count;
    integer    driven_beat;
    integer    driven_line;
    reg        driven_first;
    reg        driven_framed;
    integer    out_beat;
    integer    case_checked;
    integer    combined_beats;

    task automatic drive_idle();
        smp_valid = 1'b0;
        smp_sos = $urandom;
        smp_dmrs = $urandom;
        smp_data = {$urandom, $urandom, $urandom};
    endtask

    task automatic stop_stream();
        stream_mode = STREAM_IDLE;
        stream_next = STREAM_IDLE;
        drive_idle();
    endtask

    task automatic drive_sources();
        if (stream_mode == STREAM_RANDOM && random_beat % 8 == 0 && stream_next != STREAM_RANDOM) begin
            stream_mode = stream_next;
            case_next = 0;
        end
        if (stream_mode == STREAM_IDLE && stream_next != STREAM_IDLE) begin
            stream_mode = stream_next;
            random_beat = 0;
            case_next = 0;
        end

        if (stream_mode == STREAM_RANDOM) begin
            smp_valid = 1'b1;
            smp_sos = random_beat == 0;
            smp_dmrs = $urandom;
            smp_data = {$urandom, $urandom, $urandom};
            driven_line = -1;
            random_beat = (random_beat + 1) % (8 * RANDOM_SUBCARRIERS);
        end else if (stream_mode == STREAM_CASE) begin
            smp_valid = 1'b1;
            {smp_dmrs, smp_sos, smp_data} = smp_mem[case_next];
            driven_line = case_next;
            case_next = case_next + 1;
            if (case_next == case_beats) begin
                stream_mode = STREAM_IDLE;
                stream_next = STREAM_IDLE;
            end
        end else begin
            drive_idle();
        end

        if (snp_taken) begin
            snp_taken = 1'b0;
            if (snp_single) snp_single = 1'b0;
            else snp_next = snp_next + 1;
        end
        if (snp_single) begin
            snp_valid = 1'b1;
            snp_data = snp_single_data;
        end else if (snp_case && snp_next < case_snapshots && snp_mem[snp_next][63:42] < case_next) begin
            snp_valid = 1'b1;
            snp_data = snp_mem[snp_next][41:0];
        end else begin
            snp_valid = 1'b0;
            snp_data = {$urandom, $urandom};
        end
    endtask

    // ========================================================================
    // Output checker
    // ========================================================================

    // Streams start with an smp_sos beat and carry whole subcarriers, so
    // every eighth beat completes one. Random subcarriers are sent only while
    // no track is valid and read zero.

    task automatic push_subcarrier();
        integer beat;
        integer slot;
        integer line;
        if (expect_count + 8 > QUEUE_DEPTH) fail("output queue overflow");
        for (beat = 0; beat < 8; beat = beat + 1) begin
            slot = (expect_head + expect_count) % QUEUE_DEPTH;
            line = driven_line < 0 ? -1 : driven_line - 7 + beat;
            expect_line[slot] = line;
            expect_last[slot] = cycle;
            expect_sos[slot] = beat == 0 && driven_first;
            expect_data[slot] = line < 0 ? 64'd0 : cmb_mem[line][63:0];
            if (line >= 0 && cmb_mem[line][64] !== expect_sos[slot])
                fail($sformatf("cmb.hex line %0d disagrees with the stream on cmb_sos", line));
            expect_count = expect_count + 1;
        end
    endtask

    task automatic check_stream();
        if (rst_n === 1'b1) begin
            if (smp_valid) begin
                if (smp_sos) begin
                    driven_beat = 0;
                    driven_first = 1'b1;
                    driven_framed = 1'b1;
                end
                if (driven_framed) driven_beat = driven_beat + 1;
                if (driven_beat == 8) begin
                    push_subcarrier();
                    driven_beat = 0;
                    driven_first = 1'b0;
                end
            end

            if (snp_valid && snp_ready === 1'b1) begin
                snp_taken = 1'b1;
                snp_taken_cycle = cycle;
            end
            if (snp_ready !== 1'b1) snp_closed_cycle = cycle;

            if (cmb_valid === 1'b1) begin
                if (expect_count == 0) fail("cmb_valid with no subcarrier pending");
                if (cmb_sos !== expect_sos[expect_head])
                    fail($sformatf("cmb_sos %b on beat %0d, expected %b", cmb_sos, out_beat, expect_sos[expect_head]));
                if (cmb_data !== expect_data[expect_head])
                    fail($sformatf("beat %0d (case line %0d): got %h, expected %h", out_beat,
                                   expect_line[expect_head], cmb_data, expect_data[expect_head]));
                if (data_check_from > cycle) data_check_from = cycle;
                if (out_beat == 7 && cycle - expect_last[expect_head] > LATENCY_LIMIT)
                    fail($sformatf("combine latency %0d cycles", cycle - expect_last[expect_head]));
                if (expect_line[expect_head] >= 0) case_checked = case_checked + 1;
                if (!vdd_trk) beats_while_off = beats_while_off + 1;
                combined_beats = combined_beats + 1;
                expect_head = (expect_head + 1) % QUEUE_DEPTH;
                expect_count = expect_count - 1;
                out_beat = (out_beat + 1) % 8;
            end else begin
                if (out_beat != 0) fail($sformatf("cmb_valid low after beat %0d", out_beat - 1));
                if (expect_count > 0 && cycle > expect_last[expect_head] + LATENCY_LIMIT)
                    fail($sformatf("no output for the subcarrier ended at cycle %0d", expect_last[expect_head]));
            end
        end else begin
            // subcarriers in flight are lost in the core reset
            expect_count = 0;
            out_beat = 0;
            driven_beat = 0;
            driven_first = 1'b0;
            driven_framed = 1'b0;
        end
    endtask

    // ========================================================================
    // Edges
    // ========================================================================

    // Outputs are sampled at the rising edge, 10 ps before the registers of
    // the block move. Inputs and the supply change at the falling edge.

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > watchdog) fail($sformatf("watchdog of %0d cycles", watchdog));
        if (!finished) begin
            count_handshakes();
            track_resets();
            check_stream();
        end
    end

    always @(negedge clk) begin
        if (!finished) begin
            check_quiet();
            check_unknown();
            drive_supply();
            drive_sources();
        end
    end

    // ========================================================================
    // Tests
    // ========================================================================

    // Both resets are low from the start and together releases them in one
    // cycle (DR-3). Otherwise ctrl_rst_n is held CTRL_HOLD cycles longer,
    // because its synchronizer runs on clk_ctrl, which the core reset stops,
    // and would come out of a same-cycle release unknown.
    task automatic start_after_reset(input reg together);
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        wait_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        if (!together) wait_cycles(CTRL_HOLD);
        ctrl_rst_n = 1'b1;
        control_check_from = cycle + CONTROL_SETTLE;
        regs_check_from = cycle + CONTROL_SETTLE;
        wait_cycles(CONTROL_SETTLE);
    endtask

    // power_cycle
    task automatic test_power_cycle();
        reg [31:0] status;
        integer    start;
        integer    collapse_cycle;

        load_case();
        start_after_reset(1'b0);
        stream_next = STREAM_RANDOM;
        write_case_registers();

        // first power-up from unknown partitions
        start = cycle;
        power_up();
        $display("power-up 1: %0d cycles", cycle - start);
        wait_cycles(64);

        // supply collapse while ON
        @(negedge clk);
        collapse();
        collapse_cycle = cycle;
        while (pwr_req !== 1'b0) begin
            if (cycle - collapse_cycle > ISOLATION_LIMIT) fail("pwr_req still high 10 cycles after pwr_good fell");
            @(negedge clk);
        end
        while (vdd_trk) @(negedge clk);
        wait_cycles(64);
        axi_read(A_PWR_STATUS, status);
        if (status[8] !== 1'b1) fail($sformatf("PWR_STATUS 0x%08x after the collapse, FAIL not set", status));

        // clear FAIL, which powers up again
        start = cycle;
        axi_write(A_PWR_STATUS, 32'h100);
        wait_state(S_ON, POWER_TIMEOUT);
        while (snp_ready !== 1'b1) begin
            if (cycle - start > POWER_TIMEOUT) fail("snp_ready not back after the collapse");
            @(negedge clk);
        end
        $display("power-up 2: %0d cycles", cycle - start);

        // case symbols
        start = cycle;
        snp_case = 1'b1;
        stream_next = STREAM_CASE;
        while (stream_mode != STREAM_CASE) @(negedge clk);
        while (stream_mode == STREAM_CASE || expect_count != 0) begin
            if (cycle - start > 3 * case_beats) fail("case did not drain");
            @(negedge clk);
        end
        if (snp_next != case_snapshots) fail($sformatf("%0d of %0d snapshots accepted", snp_next, case_snapshots));
        if (case_checked != case_beats) fail($sformatf("%0d of %0d case beats compared", case_checked, case_beats));
        $display("case %0s: %0d beats compared, %0d snapshots, %0d cycles", case_dir, case_checked, snp_next,
                 cycle - start);
        snp_case = 1'b0;

        // Normal power-down. The tracks are valid now, so the random stream
        // resumes only once the partitions are isolated.
        power_down();
        stream_next = STREAM_RANDOM;
        while (vdd_trk) @(negedge clk);
        wait_cycles(64);
        count_unknown_regs();
        $display("combined beats %0d, %0d of them with VDD_TRK off, top registers %0d, never known %0d",
                 combined_beats, beats_while_off, TOP_REGS, regs_unknown);
        if (supply_offs != 3 || beats_while_off == 0)
            fail($sformatf("VDD_TRK went off %0d times with %0d combined beats while off", supply_offs,
                           beats_while_off));
    endtask

    // reset_x

    // Kinds 0 (rst_n), 1 (ctrl_rst_n) and 2 (both) at their minimum
    // lengths. The 8 clk cycles of ctrl_rst_n are 4 clk_ctrl cycles.
    task automatic reset_kind(input integer kind);
        pulse_reset(kind != 1, kind != 0, RESET_CYCLES);
    endtask

    function automatic string reset_name(input integer kind);
        case (kind)
            0:       reset_name = "rst_n";
            1:       reset_name = "ctrl_rst_n";
            default: reset_name = "rst_n and ctrl_rst_n";
        endcase
    endfunction

    // access in the first cycle after the release, then the reset values
    task automatic come_back(input [31:0] noise);
        reg [31:0] data;
        write_and_read(A_NOISE, noise);
        expect_read(A_PWR_CTRL, 32'd0);
        expect_read(A_TRK_CFG, TRK_CFG_RESET);
        axi_read(A_PWR_STATUS, data);
        if (data[3:0] !== S_OFF || data[8] !== 1'b0) fail($sformatf("PWR_STATUS 0x%08x after the reset", data));
    endtask

    task automatic test_reset_x();
        reg [31:0] data;
        integer    kind;
        integer    offset;
        integer    start;
        integer    read_cycles;
        integer    transfer_resets;
        integer    part;

        // both resets from the unknown start, released in one cycle
        start_after_reset(1'b1);
        expect_read(A_ID, ID_VALUE);
        axi_write(A_NOISE, 32'h1234);
        expect_read(A_NOISE, 32'h1234);

        // Each kind in mid-traffic with the trackers ON and a write in
        // flight. The supply then goes down behind the clamps.
        stream_next = STREAM_RANDOM;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            power_up();
            axi_write(A_TRK_CFG, 32'h00000203);
            wait_cycles(16);
            start = cycle;
            fork
                axi_write(A_NOISE, 32'h00004321);
                begin
                    wait_cycles(3);
                    reset_kind(kind);
                end
            join
            transfer_cut = 1'b0;
            come_back(32'h00001000 + kind);
            stream_next = STREAM_RANDOM;
            while (vdd_trk) begin
                if (cycle - start > POWER_TIMEOUT) fail("VDD_TRK still on after the reset");
                @(negedge clk);
            end
            $display("reset %0s in mid-traffic: VDD_TRK off %0d cycles after the reset, %0d beats combined so far",
                     reset_name(kind), cycle - (kind == 1 ? ctrl_fall : rst_fall), combined_beats);
            wait_cycles(32);
        end

        // One snapshot for each buffer, each read back once. The first
        // waits through the power-up and must be taken in the first cycle of
        // snp_ready after the partition reset.
        stream_next = STREAM_IDLE;
        while (stream_mode != STREAM_IDLE || expect_count != 0) @(negedge clk);
        for (part = 0; part < 4; part = part + 1) begin
            snp_single_data = {part[1:0], SNAPSHOT_INDEX, SNAPSHOT_MEAS ^ part};
            snp_single = 1'b1;
            if (part == 0) power_up();
            start = cycle;
            while (snp_single) begin
                if (cycle - start > 64) fail("snapshot not accepted within 64 cycles");
                @(negedge clk);
            end
            if (part == 0 && snp_taken_cycle != snp_closed_cycle + 1)
                fail($sformatf("snapshot waiting at the power-up taken at cycle %0d, snp_ready high from cycle %0d",
                               snp_taken_cycle, snp_closed_cycle + 1));
        end
        for (part = 0; part < 4; part = part + 1) begin
            @(negedge clk);
            start = cycle;
            read_now(A_SNAPSHOT + {part[1:0], SNAPSHOT_INDEX, 2'b00}, data);
            read_cycles = cycle - start;
            if (data !== (SNAPSHOT_MEAS ^ part))
                fail($sformatf("SNAPSHOT read of partition %0d gave 0x%08x", part, data));
        end
        $display("snapshot read: %0d cycles from the address to the data", read_cycles);

        // A reset in mid-read can leave the core side to finish the read
        // with the read address cleared, or with a later address from the
        // bus that the port never accepted. The buffer words and outputs are
        // therefore made known first, as they are in silicon.
        fill_top_memories();

        // Each kind asserted in every cycle of the read, which crosses from
        // clk_ctrl to clk and back, and in the cycle after it.
        transfer_resets = 0;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            for (offset = 0; offset <= read_cycles; offset = offset + 1) begin
                axi_write(A_TRK_CFG, 32'h00000203);
                transfer_cut = 1'b0;
                fork
                    axi_read(SNAPSHOT_READ, data);
                    begin
                        wait_cycles(offset);
                        reset_kind(kind);
                    end
                join
                if (!transfer_cut && data !== (SNAPSHOT_MEAS ^ 1))
                    fail($sformatf("SNAPSHOT read before the reset gave 0x%08x", data));
                transfer_cut = 1'b0;
                come_back(32'h00002000 + transfer_resets);
                expect_read(SNAPSHOT_READ, SNAPSHOT_MEAS ^ 1);
                transfer_resets = transfer_resets + 1;
            end
            $display("reset %0s in each cycle of the snapshot read: %0d resets", reset_name(kind), read_cycles + 1);
        end

        wait_cycles(64);
        count_unknown_regs();
        $display("top registers %0d, never known %0d", TOP_REGS, regs_unknown);
    endtask

    // bist
    task automatic test_bist();
        reg [31:0] status;
        integer    start;
        integer    macro;

        start_after_reset(1'b0);
        power_up();

        start = cycle;
        axi_write(A_BIST_CTRL, 32'd1);
        axi_read(A_BIST_STATUS, status);
        if (status[0] !== 1'b1) fail($sformatf("BIST_STATUS 0x%08x after the start, BUSY not set", status));
        while (status[1] !== 1'b1) begin
            if (cycle - start > BIST_TIMEOUT) fail($sformatf("BIST not done within %0d cycles", BIST_TIMEOUT));
            wait_cycles(256);
            axi_read(A_BIST_STATUS, status);
        end
        $display("bist: %0d cycles from the start write, BIST_STATUS 0x%08x", cycle - start, status);
        for (macro = 0; macro < 16; macro = macro + 1) begin
            if (status[16 + macro] !== 1'b0) begin
                if (macro < 4) $display("  macro %0d failed: snapshot buffer of partition %0d", macro, macro);
                else if ((macro - 4) % 3 == 0) $display("  macro %0d failed: state SRAM of partition %0d", macro,
                                                        (macro - 4) / 3);
                else $display("  macro %0d failed: weight bank %0d of partition %0d", macro, (macro - 4) % 3 - 1,
                              (macro - 4) / 3);
            end
        end
        if (status !== BIST_DONE) fail($sformatf("BIST_STATUS 0x%08x, expected 0x%08x", status, BIST_DONE));
        wait_state(S_ON, 64);
    endtask

    initial begin
        finished = 1'b0;
        cycle = 0;
        watchdog = 20000;
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        pwr_good = 1'b0;
        vdd_trk = 1'b1;
        supply_toggle = 1'b0;
        request_seen = 1'b0;
        request_ns = 0.0;
        collapsed = 1'b0;
        drop_pending = 1'b0;
        drop_ns = 0.0;
        supply_offs = 0;
        beats_while_off = 0;
        s_axi_awaddr = 13'd0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_araddr = 13'd0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        aw_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_resp = 2'd0;
        r_resp = 2'd0;
        r_data = 32'd0;
        rst_fall = -2;
        rst_rise = -1;
        ctrl_fall = -2;
        ctrl_rise = -1;
        quiet_from = 32'h3FFFFFFF;
        quiet_until = 32'h3FFFFFFF;
        control_check_from = 32'h3FFFFFFF;
        data_check_from = 32'h3FFFFFFF;
        regs_check_from = 32'h3FFFFFFF;
        regs_known_ever = '0;
        stream_mode = STREAM_IDLE;
        stream_next = STREAM_IDLE;
        random_beat = 0;
        case_next = 0;
        case_beats = 0;
        case_snapshots = 0;
        snp_next = 0;
        snp_taken = 1'b0;
        snp_case = 1'b0;
        snp_single = 1'b0;
        snp_single_data = 42'd0;
        snp_taken_cycle = 0;
        snp_closed_cycle = 0;
        transfer_cut = 1'b0;
        part_reset_edges[0] = 0;
        part_reset_edges[1] = 0;
        part_reset_edges[2] = 0;
        part_reset_edges[3] = 0;
        part_reset_shortest = 32'h3FFFFFFF;
        part_resets = 0;
        expect_head = 0;
        expect_count = 0;
        driven_beat = 0;
        driven_line = -1;
        driven_first = 1'b0;
        driven_framed = 1'b0;
        out_beat = 0;
        case_checked = 0;
        combined_beats = 0;
        drive_idle();
        snp_valid = 1'b0;
        snp_data = 42'd0;

        // VDD_TRK is off from the start
        supply_off();

        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        if ($value$plusargs("watchdog=%d", watchdog)) $display("watchdog set to %0d cycles", watchdog);
        if (test_name == "power_cycle") test_power_cycle();
        else if (test_name == "reset_x") test_reset_x();
        else if (test_name == "bist") test_bist();
        else fail("unknown test, give +test=power_cycle, reset_x or bist");
        if (part_resets > 0)
            $display("partition resets %0d, shortest %0d clock edges", part_resets, part_reset_shortest);
        else
            $display("partition resets 0");
        write_never_known();
        pass();
    end

endmodule
