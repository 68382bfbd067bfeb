// ============================================================================
// ulc_tb.sv    Self-checking top-level testbench of ulc_top
// ============================================================================
`timescale 1ns/1ps

module ulc_tb;

    localparam integer MAX_BEATS     = 65536;
    localparam integer MAX_SNAPSHOTS = 4096;
    localparam integer MAX_WRITES    = 256;
    localparam integer MAX_SYMBOLS   = 64;
    localparam integer FIFO_DEPTH    = 256;
    localparam integer NEVER         = 32'h3FFFFFFF;

    localparam integer LATENCY_LIMIT  = 30;
    localparam integer SYMBOL_LIMIT   = 28571;
    localparam integer SET_LIMIT      = 2000;
    localparam integer FULL_SYMBOL    = 3276;
    localparam integer WEIGHT_LATENCY = 24;

    // register map
    localparam [12:0] A_ID          = 13'h000;
    localparam [12:0] A_PWR_CTRL    = 13'h004;
    localparam [12:0] A_PWR_STATUS  = 13'h008;
    localparam [12:0] A_TRK_CFG     = 13'h00C;
    localparam [12:0] A_NOISE       = 13'h010;
    localparam [12:0] A_PROC_NOISE  = 13'h014;
    localparam [12:0] A_INIT_COV    = 13'h018;
    localparam [12:0] A_BIST_CTRL   = 13'h020;
    localparam [12:0] A_BIST_STATUS = 13'h024;
    localparam [12:0] A_SYMBOLS     = 13'h028;
    localparam [12:0] A_BEAM        = 13'h100;
    localparam [12:0] A_SNAPSHOT    = 13'h1000;

    localparam [31:0] ID_VALUE         = 32'h554C4301;
    localparam [31:0] TRK_CFG_RESET    = 32'h00000204;
    localparam [31:0] NOISE_RESET      = 32'h00000100;
    localparam [31:0] PROC_NOISE_RESET = 32'h00100010;
    localparam [31:0] INIT_COV_RESET   = 32'h00001000;

    localparam [1:0] OKAY   = 2'd0;
    localparam [1:0] SLVERR = 2'd2;

    localparam [3:0] S_OFF   = 4'd0;
    localparam [3:0] S_REQ   = 4'd1;
    localparam [3:0] S_RESET = 4'd2;
    localparam [3:0] S_CLEAR = 4'd3;
    localparam [3:0] S_ON    = 4'd4;
    localparam [3:0] S_DRAIN = 4'd5;
    localparam [3:0] S_DOWN  = 4'd6;
    localparam [3:0] S_BIST  = 4'd7;
    localparam [3:0] S_FAIL  = 4'd8;

    // output checking rules of a subcarrier
    localparam integer RULE_CASE = 0;
    localparam integer RULE_ZERO = 1;
    localparam integer RULE_ANY  = 2;
    localparam integer RULE_MINI = 3;

    // stream sources
    localparam integer SRC_IDLE   = 0;
    localparam integer SRC_CASE   = 1;
    localparam integer SRC_PLAN   = 2;
    localparam integer SNP_IDLE   = 0;
    localparam integer SNP_CASE   = 1;
    localparam integer SNP_LIST   = 2;
    localparam integer SNP_RANDOM = 3;

    // ========================================================================
    // Clock, pins and block
    // ========================================================================

    real    period_ns;
    string  test_name;
    integer seed;
    reg     clk;

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
        /* verilator lint_off ZERODLY */
        forever #(period_ns / 2.0) clk = ~clk;
        /* verilator lint_on ZERODLY */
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
    wire [12:0] s_axi_awaddr;
    wire        s_axi_awvalid;
    wire        s_axi_awready;
    wire [31:0] s_axi_wdata;
    wire [3:0]  s_axi_wstrb;
    wire        s_axi_wvalid;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_bready;
    wire [12:0] s_axi_araddr;
    wire        s_axi_arvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    wire        s_axi_rready;
    wire        ctrl_phase;
    wire        pwr_req;
    wire        pwr_good;
    wire [19:0] scan_out;
    wire        axi_abort;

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

    assign axi_abort = !rst_n || !ctrl_rst_n;

    ulc_axi_master u_axi (
        .clk        (clk),
        .ctrl_phase (ctrl_phase),
        .abort      (axi_abort),
        .awaddr     (s_axi_awaddr),
        .awvalid    (s_axi_awvalid),
        .awready    (s_axi_awready),
        .wdata      (s_axi_wdata),
        .wstrb      (s_axi_wstrb),
        .wvalid     (s_axi_wvalid),
        .wready     (s_axi_wready),
        .bresp      (s_axi_bresp),
        .bvalid     (s_axi_bvalid),
        .bready     (s_axi_bready),
        .araddr     (s_axi_araddr),
        .arvalid    (s_axi_arvalid),
        .arready    (s_axi_arready),
        .rdata      (s_axi_rdata),
        .rresp      (s_axi_rresp),
        .rvalid     (s_axi_rvalid),
        .rready     (s_axi_rready)
    );

    ulc_board u_board (
        .clk      (clk),
        .pwr_req  (pwr_req),
        .pwr_good (pwr_good)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    integer cycle;
    integer watchdog_cycles;
    reg     bench_ready;
    reg     verbose;
    integer mismatch_count;
    integer mismatch_limit;
    reg     finished;

    // case vectors
    string     case_name;
    reg [31:0] len_mem [0:3];
    reg [99:0] smp_mem [0:MAX_BEATS-1];      // [98] idle cycle
    reg [63:0] snp_mem [0:MAX_SNAPSHOTS-1];
    reg [67:0] cmb_mem [0:MAX_BEATS-1];      // [67:66] collision flags
    reg [71:0] cfg_mem [0:MAX_WRITES-1];
    integer    n_smp;
    integer    n_smp_valid;
    integer    n_snp;
    integer    n_cmb;
    integer    n_cfg;
    integer    sos_list [0:MAX_SYMBOLS-1];
    integer    n_sos;
    integer    snp_present_cycle [0:MAX_SNAPSHOTS-1];
    integer    snp_accept_cycle [0:MAX_SNAPSHOTS-1];
    real       snp_accept_ns [0:MAX_SNAPSHOTS-1];

    // sample source
    integer smp_mode;
    integer case_next;
    integer case_end;
    integer case_origin;
    integer case_sc;
    integer case_out_beats;
    integer case_checked;
    integer gap_pct;
    integer gap_guard;
    integer lead_junk;
    integer sos_pointer;
    reg     plan_after_case;
    integer plan_n;
    integer plan_i;
    integer plan_beat;
    integer plan_gap_pct;
    reg     plan_sos  [0:MAX_SYMBOLS-1];
    reg     plan_dmrs [0:MAX_SYMBOLS-1];
    integer plan_sc   [0:MAX_SYMBOLS-1];
    integer plan_tail [0:MAX_SYMBOLS-1];
    integer plan_rule [0:MAX_SYMBOLS-1];
    integer plan_first_sos_cycle;
    integer drv_rule;
    integer drv_case_idx;
    integer last_beat_cycle;

    // snapshot source
    integer    snp_mode;
    integer    snp_next;
    integer    snp_end;
    reg        snp_hold;
    reg        snp_accepted;
    integer    list_n;
    integer    list_after;
    integer    plan_driven;
    integer    list_i;
    reg [41:0] list_data [0:63];
    integer    random_snp_pct;
    integer    random_part;
    integer    accepted_total;
    integer    last_accept_cycle;
    reg [9:0]  last_accept_track;

    // snapshot buffer expectation: last four measurements of every track
    reg [31:0] hist_value [0:4095];
    integer    hist_cycle [0:4095];
    integer    hist_count [0:1023];

    // register shadow
    reg        sh_on;
    reg [31:0] sh_trk_cfg;
    reg [31:0] sh_noise;
    reg [31:0] sh_proc_noise;
    reg [31:0] sh_init_cov;
    reg [4:0]  sh_beam [0:63];
    integer    fail_expect;
    integer    sym_min;
    integer    sym_max;
    reg        sym_known;

    // case register writes
    reg     cfg_active;
    integer cfg_next;
    integer cfg_end;
    reg     bvalid_before;
    integer bvalid_rise_cycle;

    // reset and pin windows
    reg     rst_low_before;
    reg     ctrl_low_before;
    integer rst_fall;
    integer rst_rise;
    integer ctrl_fall;
    integer snp_block_from;
    integer pwr_req_block_from;
    integer axi_quiet_from;
    integer axi_quiet_until;
    integer out_tolerate_until;
    reg     phase_before;
    integer good_change_cycle;
    reg     good_before;
    integer good_low_cycles;

    // control outputs at the last rising edge
    reg [41:0] control_before;

    // output windows: either the expected value or zero, then zero
    integer win_either;
    integer win_zero;
    integer win_end;

    // input framing
    reg        in_sym;
    integer    in_pos;
    integer    in_k;
    reg        in_first;
    reg        in_opt;
    reg [95:0] cur_beats [0:7];
    integer    sym_serial;

    // subcarriers waiting for their output
    integer    rec_tlast [0:FIFO_DEPTH-1];
    integer    rec_rule  [0:FIFO_DEPTH-1];
    integer    rec_base  [0:FIFO_DEPTH-1];
    reg        rec_sos   [0:FIFO_DEPTH-1];
    reg        rec_opt   [0:FIFO_DEPTH-1];
    reg        rec_tag   [0:FIFO_DEPTH-1];
    reg [63:0] rec_mini  [0:FIFO_DEPTH*8-1];
    integer    rec_head;
    integer    rec_count;
    integer    out_beat;
    integer    latency;
    integer    latency_max;
    integer    subcarriers_out;

    // figures
    integer full_first_idx;
    integer full_last_idx;
    integer full_first_cycle;
    integer full_done_cycle;
    integer set_start;
    real    case_last_beat_ns;

    // single-track expectation (mini model)
    reg                mini_on;
    reg                mini_valid [0:1023];
    reg signed [9:0]   mini_wi [0:1023];
    reg signed [9:0]   mini_wq [0:1023];

    // sweep/write-back collisions proved at the pins, by output beat
    reg [7:0] collision_before;
    reg [7:0] collision_after;

    // background control port traffic
    reg     readback_on;
    integer readback_count;
    reg     axi_noise_on;
    integer state_seen;

    // ========================================================================
    // Reporting
    // ========================================================================

    task automatic fail(input string why);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", why, test_name, cycle, $realtime);
        end
        $finish;
    endtask

    task automatic pass();
        wait_cycles(40);
        if (rec_count != 0 || out_beat != 0) fail($sformatf("%0d subcarriers still waiting for output at the end", rec_count));
        if (!finished && !u_board.failed && !u_axi.failed) begin
            finished = 1'b1;
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // Data mismatches may be listed before the run stops (+mismatches=N)
    task automatic mismatch(input string what);
        mismatch_count = mismatch_count + 1;
        if (mismatch_count >= mismatch_limit) fail(what);
        else if (!finished) $display("mismatch %0d: %s (cycle %0d)", mismatch_count, what, cycle);
    endtask

    task automatic note(input string what);
        if (verbose && !finished) $display("note %0d: %s", cycle, what);
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    function automatic integer min_int(input integer a, input integer b);
        return (a < b) ? a : b;
    endfunction

    function automatic integer max_int(input integer a, input integer b);
        return (a > b) ? a : b;
    endfunction

    // ========================================================================
    // Arithmetic of the single-track expectation
    // ========================================================================

    function automatic longint rnd(input longint value, input integer shift);
        if (shift == 0) return value;
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint sat(input longint value, input integer bits);
        longint high;
        high = (64'sd1 <<< (bits - 1)) - 1;
        if (value > high) return high;
        if (value < -high - 1) return -high - 1;
        return value;
    endfunction

    function automatic integer pair_user(input integer beat, input integer second);
        integer user;
        user = (beat < 4) ? 4 * beat : 4 * (beat - 4) + 2;
        return user + second;
    endfunction

    function automatic [31:0] mini_user(input integer user, input integer subband);
        longint acc_i;
        longint acc_q;
        longint xi;
        longint xq;
        longint wi;
        longint wq;
        integer track;
        integer beam;
        integer shift;
        reg [23:0] x;
        reg [15:0] yi;
        reg [15:0] yq;
        acc_i = 0;
        acc_q = 0;
        shift = 5 + 32'(sh_trk_cfg[9:8]);
        for (int s = 0; s < 4; s++) begin
            track = user * 64 + s * 16 + subband;
            if (mini_valid[track]) begin
                beam = 32'(sh_beam[user * 4 + s]);
                x = cur_beats[beam / 4][24 * (beam % 4) +: 24];
                xi = longint'($signed(x[23:12]));
                xq = longint'($signed(x[11:0]));
                wi = longint'(mini_wi[track]);
                wq = longint'(mini_wq[track]);
                acc_i = acc_i + xi * wi - xq * wq;
                acc_q = acc_q + xi * wq + xq * wi;
            end
        end
        yi = 16'(sat(rnd(acc_i, shift), 16));
        yq = 16'(sat(rnd(acc_q, shift), 16));
        return {yi, yq};
    endfunction

    task automatic mini_reset();
        for (int t = 0; t < 1024; t++) begin
            mini_valid[t] = 1'b0;
            mini_wi[t] = 10'sd0;
            mini_wq[t] = 10'sd0;
        end
    endtask

    // ========================================================================
    // Register shadow
    // ========================================================================

    task automatic shadow_reset();
        sh_on = 1'b0;
        sh_trk_cfg = TRK_CFG_RESET;
        sh_noise = NOISE_RESET;
        sh_proc_noise = PROC_NOISE_RESET;
        sh_init_cov = INIT_COV_RESET;
        for (int e = 0; e < 64; e++) sh_beam[e] = 5'((2 * (e / 4) + (e % 4)) % 32);
        fail_expect = 0;
    endtask

    function automatic [31:0] merge(input [31:0] old, input [31:0] data, input [3:0] strb,
                                    input [31:0] mask);
        reg [31:0] bytes;
        bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
        return ((old & ~bytes) | (data & bytes)) & mask;
    endfunction

    function automatic integer beam_entry(input [12:0] addr);
        reg [12:0] offset;
        offset = addr - A_BEAM;
        return {21'd0, offset[12:2]};
    endfunction

    function automatic reg is_beam(input [12:0] addr);
        return addr >= A_BEAM && addr <= 13'h1FC;
    endfunction

    function automatic reg is_snapshot(input [12:0] addr);
        return addr >= A_SNAPSHOT;
    endfunction

    function automatic [1:0] write_response(input [12:0] addr);
        if (addr == A_PWR_CTRL || addr == A_PWR_STATUS || addr == A_TRK_CFG || addr == A_NOISE ||
            addr == A_PROC_NOISE || addr == A_INIT_COV || addr == A_BIST_CTRL || is_beam(addr)) return OKAY;
        return SLVERR;
    endfunction

    function automatic reg is_mapped(input [12:0] addr);
        return addr <= A_INIT_COV || (addr >= A_BIST_CTRL && addr <= A_SYMBOLS) || is_beam(addr) ||
               is_snapshot(addr);
    endfunction

    task automatic shadow_write(input [12:0] addr, input [31:0] data, input [3:0] strb);
        reg [31:0] on_word;
        case (addr)
            A_PWR_CTRL: begin
                on_word = merge({31'd0, sh_on}, data, strb, 32'h1);
                sh_on = on_word[0];
            end
            A_PWR_STATUS: if (strb[1] && data[8]) fail_expect = 0;
            A_TRK_CFG:    sh_trk_cfg = merge(sh_trk_cfg, data, strb, 32'h0000030F);
            A_NOISE:      sh_noise = merge(sh_noise, data, strb, 32'h0000FFFF);
            A_PROC_NOISE: sh_proc_noise = merge(sh_proc_noise, data, strb, 32'hFFFFFFFF);
            A_INIT_COV:   sh_init_cov = merge(sh_init_cov, data, strb, 32'h0000FFFF);
            default: if (is_beam(addr) && strb[0] && addr[1:0] == 2'd0) sh_beam[beam_entry(addr)] = data[4:0];
        endcase
    endtask

    // ========================================================================
    // Control port access
    // ========================================================================

    // Every client queues on one server process, which owns the AXI master
    // and the response checks, so the checking code exists only once.
    localparam integer QUEUE = 16;

    integer    cp_tail;
    integer    cp_served;
    event      cp_event;
    reg        q_do_write [0:QUEUE-1];
    reg        q_do_read  [0:QUEUE-1];
    reg        q_check    [0:QUEUE-1];
    reg [12:0] q_waddr    [0:QUEUE-1];
    reg [12:0] q_raddr    [0:QUEUE-1];
    reg [31:0] q_wdata    [0:QUEUE-1];
    reg [3:0]  q_strb     [0:QUEUE-1];
    integer    q_aw_delay [0:QUEUE-1];
    integer    q_w_delay  [0:QUEUE-1];

    // results of the request served last
    reg [12:0] cp_waddr;
    reg [12:0] cp_raddr;
    reg [31:0] cp_wdata;
    reg [3:0]  cp_strb;
    reg [1:0]  cp_wresp;
    reg [1:0]  cp_rresp;
    reg [31:0] cp_rdata;
    reg        cp_wok;
    reg        cp_rok;
    integer    cp_ar_cycle;
    integer    cp_b_cycle;

    // The results stay valid until the server's next falling edge, so a
    // client copies them before it waits again.
    task automatic cp_access(input reg do_write, input reg do_read, input reg check, input [12:0] waddr,
                             input [31:0] wdata, input [3:0] strb, input integer aw_delay,
                             input integer w_delay, input [12:0] raddr);
        integer ticket;
        integer slot;
        ticket = cp_tail;
        slot = ticket % QUEUE;
        cp_tail = cp_tail + 1;
        q_do_write[slot] = do_write;
        q_do_read[slot] = do_read;
        q_check[slot] = check;
        q_waddr[slot] = waddr;
        q_wdata[slot] = wdata;
        q_strb[slot] = strb;
        q_aw_delay[slot] = aw_delay;
        q_w_delay[slot] = w_delay;
        q_raddr[slot] = raddr;
        while (cp_served <= ticket) @(cp_event);
    endtask

    task automatic cp_write(input [12:0] addr, input [31:0] data, input [3:0] strb, output reg ok);
        cp_access(1'b1, 1'b0, 1'b1, addr, data, strb, 0, 0, 13'd0);
        ok = cp_wok;
    endtask

    task automatic reg_write(input [12:0] addr, input [31:0] data);
        reg ok;
        cp_write(addr, data, 4'hF, ok);
        if (!ok) fail($sformatf("write to 0x%03x was cut by a reset", addr));
    endtask

    task automatic cp_read(input [12:0] addr, input reg check, output reg [31:0] data, output reg [1:0] resp,
                           output reg ok, output integer ar_cycle);
        cp_access(1'b0, 1'b1, check, 13'd0, 32'd0, 4'd0, 0, 0, addr);
        data = cp_rdata;
        resp = cp_rresp;
        ok = cp_rok;
        ar_cycle = cp_ar_cycle;
    endtask

    function automatic reg snapshot_allowed(input integer track, input [31:0] value, input integer ar_cycle);
        integer count;
        integer slot;
        count = hist_count[track];
        for (int back = 0; back < 4; back++) begin
            if (back >= count) return 1'b1;
            slot = track * 4 + (count - 1 - back) % 4;
            if (hist_cycle[slot] >= ar_cycle) begin
                if (hist_value[slot] == value) return 1'b1;
            end else begin
                return hist_value[slot] == value;
            end
        end
        return 1'b1;
    endfunction

    // Checks a read against the map. State-dependent fields are left to the caller.
    task automatic check_read(input [12:0] addr, input [31:0] data, input [1:0] resp,
                              input integer ar_cycle);
        string what;
        what = $sformatf("read of 0x%03x returned 0x%08x resp %0d", addr, data, resp);
        if (!is_mapped(addr)) begin
            if (data !== 32'd0 || resp !== SLVERR) fail({what, ", expected 0 and SLVERR"});
            return;
        end
        if (addr == A_BIST_CTRL) begin
            if (data !== 32'd0) fail({what, ", expected 0"});
            return;
        end
        if (is_snapshot(addr)) return;
        if (resp !== OKAY) fail({what, ", expected OKAY"});
        case (addr)
            A_ID:         if (data !== ID_VALUE) fail({what, $sformatf(", expected 0x%08x", ID_VALUE)});
            A_PWR_CTRL:   if (data !== {31'd0, sh_on}) fail({what, $sformatf(", expected %0d", sh_on)});
            A_PWR_STATUS: begin
                if ((data & ~32'h0000030F) != 0 || data[3:0] > S_FAIL) fail({what, ", reserved bits or bad state"});
                if (fail_expect != 2 && data[8] !== fail_expect[0])
                    fail({what, $sformatf(", FAIL expected %0d", fail_expect)});
                if (ar_cycle - good_change_cycle > 8 && data[9] !== pwr_good)
                    fail({what, $sformatf(", GOOD expected %0b", pwr_good)});
            end
            A_TRK_CFG:    if (data !== sh_trk_cfg) fail({what, $sformatf(", expected 0x%08x", sh_trk_cfg)});
            A_NOISE:      if (data !== sh_noise) fail({what, $sformatf(", expected 0x%08x", sh_noise)});
            A_PROC_NOISE: if (data !== sh_proc_noise) fail({what, $sformatf(", expected 0x%08x", sh_proc_noise)});
            A_INIT_COV:   if (data !== sh_init_cov) fail({what, $sformatf(", expected 0x%08x", sh_init_cov)});
            A_BIST_STATUS: if (data[15:3] !== 13'd0) fail({what, ", reserved bits set"});
            A_SYMBOLS: begin
                if (sym_known && cycle - last_beat_cycle > 64 &&
                    (data < 32'(sym_min) || data > 32'(sym_max)))
                    fail({what, $sformatf(", expected %0d to %0d symbols", sym_min, sym_max)});
            end
            default: if (is_beam(addr) && data !== {27'd0, sh_beam[beam_entry(addr)]})
                fail({what, $sformatf(", expected beam %0d", sh_beam[beam_entry(addr)])});
        endcase
    endtask

    task automatic reg_read(input [12:0] addr, output reg [31:0] data);
        reg [1:0] resp;
        reg       ok;
        integer   ar_cycle;
        cp_read(addr, 1'b1, data, resp, ok, ar_cycle);
        if (!ok) fail($sformatf("read of 0x%03x was cut by a reset", addr));
    endtask

    initial begin : control_server
        integer slot;
        cp_tail = 0;
        cp_served = 0;
        forever begin
            @(negedge clk);
            while (cp_served < cp_tail) begin
                if (cp_tail - cp_served > QUEUE) fail("control port queue overflow");
                slot = cp_served % QUEUE;
                cp_waddr = q_waddr[slot];
                cp_wdata = q_wdata[slot];
                cp_strb = q_strb[slot];
                cp_raddr = q_raddr[slot];
                u_axi.access(q_do_write[slot], q_do_read[slot], cp_waddr, cp_wdata, cp_strb, q_aw_delay[slot],
                             q_w_delay[slot], cp_raddr, cp_wresp, cp_wok, cp_rdata, cp_rresp, cp_rok,
                             cp_ar_cycle, cp_b_cycle);
                if (q_check[slot] && q_do_write[slot] && cp_wok) begin
                    if (cp_wresp !== write_response(cp_waddr))
                        fail($sformatf("write of 0x%08x to 0x%03x returned response %0d, expected %0d", cp_wdata,
                                       cp_waddr, cp_wresp, write_response(cp_waddr)));
                    if (cp_wresp == OKAY) shadow_write(cp_waddr, cp_wdata, cp_strb);
                end
                if (q_check[slot] && q_do_read[slot] && cp_rok) begin
                    check_read(cp_raddr, cp_rdata, cp_rresp, cp_ar_cycle);
                    if (cp_raddr == A_PWR_STATUS) begin
                        state_seen = state_seen | (1 << cp_rdata[3:0]);
                    end
                end
                cp_served = cp_served + 1;
                -> cp_event;
            end
        end
    end

    task automatic expect_read(input [12:0] addr, input [31:0] value, input [31:0] mask);
        reg [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("read of 0x%03x returned 0x%08x, expected 0x%08x under mask 0x%08x", addr, data,
                           value, mask));
    endtask

    task automatic read_snapshot_entry(input integer track, output reg [31:0] data, output reg [1:0] resp,
                                       output reg ok);
        integer ar_cycle;
        cp_read(A_SNAPSHOT + 13'(4 * track), 1'b0, data, resp, ok, ar_cycle);
        if (!ok) return;
        if (resp !== OKAY) fail($sformatf("SNAPSHOT read of track %0d returned SLVERR outside BIST", track));
        if (!snapshot_allowed(track, data, ar_cycle))
            fail($sformatf("SNAPSHOT read of track %0d returned 0x%08x, last accepted 0x%08x", track, data,
                           hist_value[track * 4 + (hist_count[track] - 1) % 4]));
    endtask

    task automatic read_state(output reg [3:0] state);
        reg [31:0] data;
        reg_read(A_PWR_STATUS, data);
        state = data[3:0];
    endtask

    task automatic wait_state(input [3:0] target, input integer timeout);
        reg [3:0] state;
        integer   start;
        start = cycle;
        read_state(state);
        while (state != target) begin
            if (cycle - start > timeout)
                fail($sformatf("power state %0d not reached within %0d cycles, state %0d", target, timeout, state));
            read_state(state);
        end
    endtask

    task automatic check_all_registers();
        reg [31:0] data;
        for (int a = 0; a <= 32'h28; a += 4) reg_read(13'(a), data);
        for (int e = 0; e < 64; e++) reg_read(A_BEAM + 13'(4 * e), data);
    endtask

    // Writes back every register that differs from its reset value
    task automatic restore_defaults();
        if (sh_trk_cfg != TRK_CFG_RESET) reg_write(A_TRK_CFG, TRK_CFG_RESET);
        if (sh_noise != NOISE_RESET) reg_write(A_NOISE, NOISE_RESET);
        if (sh_proc_noise != PROC_NOISE_RESET) reg_write(A_PROC_NOISE, PROC_NOISE_RESET);
        if (sh_init_cov != INIT_COV_RESET) reg_write(A_INIT_COV, INIT_COV_RESET);
        for (int e = 0; e < 64; e++)
            if (sh_beam[e] != 5'((2 * (e / 4) + (e % 4)) % 32))
                reg_write(A_BEAM + 13'(4 * e), 32'((2 * (e / 4) + (e % 4)) % 32));
    endtask

    // ========================================================================
    // Power
    // ========================================================================

    task automatic clear_history();
        for (int t = 0; t < 1024; t++) hist_count[t] = 0;
    endtask

    task automatic expect_snp_ready(input integer timeout);
        integer start;
        start = cycle;
        while (!snp_ready) begin
            if (cycle - start > timeout) fail($sformatf("snp_ready not high within %0d cycles of state ON", timeout));
            @(negedge clk);
        end
    endtask

    // Lifts the pin checks that hold while the trackers are off, then asks
    // for power. The snapshot buffer is undefined after every power-up.
    task automatic request_power();
        clear_history();
        mini_reset();
        pwr_req_block_from = NEVER;
        snp_block_from = NEVER;
        reg_write(A_PWR_CTRL, 32'd1);
        note("power requested");
    endtask

    task automatic power_on();
        request_power();
        wait_state(S_ON, 40000);
        expect_snp_ready(64);
    endtask

    task automatic power_off();
        reg_write(A_PWR_CTRL, 32'd0);
        snp_block_from = min_int(snp_block_from, cp_b_cycle + 8);
        wait_state(S_OFF, 40000);
        pwr_req_block_from = min_int(pwr_req_block_from, cycle);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic pulse_reset(input reg core, input reg control, input integer core_cycles,
                               input integer control_cycles);
        integer elapsed;
        @(negedge clk);
        if (core) rst_n = 1'b0;
        if (control) ctrl_rst_n = 1'b0;
        elapsed = 0;
        while ((core && !rst_n) || (control && !ctrl_rst_n)) begin
            @(negedge clk);
            elapsed = elapsed + 1;
            if (core && elapsed >= core_cycles) rst_n = 1'b1;
            if (control && elapsed >= control_cycles) ctrl_rst_n = 1'b1;
        end
    endtask

    task automatic initial_reset();
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        wait_cycles(20);
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        wait_cycles(4);
    endtask

    // Stops every source at a reset; the case in progress is abandoned
    task automatic stop_sources();
        smp_mode = SRC_IDLE;
        plan_after_case = 1'b0;
        snp_mode = SNP_IDLE;
        cfg_active = 1'b0;
        readback_on = 1'b0;
        axi_noise_on = 1'b0;
    endtask

    // ========================================================================
    // Output windows
    // ========================================================================

    task automatic open_window(input integer either_from, input integer zero_from);
        note($sformatf("output window: expected or zero from %0d, zero from %0d", either_from, zero_from));
        win_either = either_from;
        win_zero = zero_from;
        win_end = NEVER;
    endtask

    task automatic close_window();
        win_end = cycle;
    endtask

    // ========================================================================
    // Case files
    // ========================================================================

    task automatic load_case(input string name);
        string folder;
        integer previous;
        folder = {"tests/cases/", name, "/"};
        for (int i = 0; i < 4; i++) len_mem[i] = 32'hFFFFFFFF;
        $readmemh({folder, "len.hex"}, len_mem);
        n_smp = 32'(len_mem[0]);
        n_snp = 32'(len_mem[1]);
        n_cmb = 32'(len_mem[2]);
        n_cfg = 32'(len_mem[3]);
        if (len_mem[3] == 32'hFFFFFFFF) fail({"case ", name, " has no complete len.hex"});
        if (n_smp > MAX_BEATS || n_cmb > MAX_BEATS || n_snp > MAX_SNAPSHOTS || n_cfg > MAX_WRITES)
            fail({"case ", name, " is larger than the bench arrays"});
        smp_mem[n_smp - 1] = {100{1'b1}};
        cmb_mem[n_cmb - 1] = {68{1'b1}};
        $readmemh({folder, "smp.hex"}, smp_mem);
        $readmemh({folder, "cmb.hex"}, cmb_mem);
        n_smp_valid = 0;
        for (int i = 0; i < n_smp; i++) if (!smp_mem[i][98]) n_smp_valid = n_smp_valid + 1;
        if (n_cmb != n_smp_valid) fail({"case ", name, " has incomplete subcarriers"});
        if (n_snp > 0) begin
            snp_mem[n_snp - 1] = {64{1'b1}};
            $readmemh({folder, "snp.hex"}, snp_mem);
            if (snp_mem[n_snp - 1] == {64{1'b1}}) fail({"case ", name, " snp.hex is short"});
        end
        if (n_cfg > 0) $readmemh({folder, "cfg.hex"}, cfg_mem);
        // The last combined line is beat 7 of a subcarrier, so its sos bit is
        // clear unless the file was short and the filler remained.
        if (smp_mem[n_smp - 1][99:98] != 2'd0 || cmb_mem[n_cmb - 1][64] != 1'b0)
            fail({"case ", name, " smp.hex or cmb.hex is short"});
        case_name = name;

        n_sos = 0;
        for (int i = 0; i < n_smp; i++) begin
            if (smp_mem[i][96] && !smp_mem[i][98]) begin
                if (n_sos >= MAX_SYMBOLS) fail({"case ", name, " has too many symbols"});
                sos_list[n_sos] = i;
                n_sos = n_sos + 1;
            end
        end
        if (n_sos == 0 || sos_list[0] != 0) fail({"case ", name, " does not start with smp_sos"});

        full_first_idx = -1;
        full_last_idx = -1;
        for (int s = 0; s < n_sos; s++) begin
            if (full_first_idx < 0 &&
                ((s + 1 < n_sos) ? sos_list[s + 1] : n_smp) - sos_list[s] == 8 * FULL_SYMBOL) begin
                full_first_idx = sos_list[s];
                full_last_idx = sos_list[s] + 8 * FULL_SYMBOL - 1;
            end
        end

        // first set of 1,024 snapshots presented together in rotated partition order
        set_start = -1;
        for (int i = 0; i + 1023 < n_snp && set_start < 0; i++) begin
            previous = i;
            for (int j = i + 1; j < i + 1024; j++) begin
                if (snp_mem[j][63:42] != snp_mem[i][63:42] || snp_mem[j][41:40] == snp_mem[j - 1][41:40]) break;
                previous = j;
            end
            if (previous == i + 1023) set_start = i;
        end
    endtask

    // ========================================================================
    // Case runs
    // ========================================================================

    integer case_cut;
    integer case_cut_beats;
    integer case_snp_end;
    integer case_cfg_end;

    // Loads a case, writes its start registers and powers the trackers on.
    // With symbols > 0 only that many symbols of the case are streamed.
    task automatic case_prepare(input string name, input integer symbols, input reg keep_power);
        reg [3:0] state;
        if (case_name != name) load_case(name);
        plan_after_case = 1'b0;
        case_cut = (symbols > 0 && symbols < n_sos) ? sos_list[symbols] : n_smp;
        case_cut_beats = 0;
        for (int i = 0; i < case_cut; i++) if (!smp_mem[i][98]) case_cut_beats = case_cut_beats + 1;
        case_snp_end = 0;
        while (case_snp_end < n_snp && 32'(snp_mem[case_snp_end][63:42]) < case_cut)
            case_snp_end = case_snp_end + 1;
        case_cfg_end = 0;
        while (case_cfg_end < n_cfg && 32'(cfg_mem[case_cfg_end][71:48]) < case_cut)
            case_cfg_end = case_cfg_end + 1;

        if (!keep_power) begin
            read_state(state);
            if (state != S_OFF) power_off();
        end
        restore_defaults();
        cfg_next = 0;
        while (cfg_next < case_cfg_end && cfg_mem[cfg_next][71:48] == 24'd0) begin
            reg_write(cfg_mem[cfg_next][44:32], cfg_mem[cfg_next][31:0]);
            cfg_next = cfg_next + 1;
        end
        if (keep_power) begin
            clear_history();
            wait_cycles(32);
        end else begin
            power_on();
        end
        close_window();
    endtask

    task automatic case_start();
        @(posedge clk);
        case_sc = 0;
        case_out_beats = 0;
        case_checked = 0;
        full_first_cycle = -1;
        full_done_cycle = -1;
        sos_pointer = 0;
        for (int i = 0; i < n_snp; i++) begin
            snp_present_cycle[i] = -1;
            snp_accept_cycle[i] = -1;
        end
        case_next = 0;
        case_end = case_cut;
        snp_next = 0;
        snp_end = case_snp_end;
        snp_hold = 1'b0;
        snp_mode = SNP_CASE;
        cfg_end = case_cfg_end;
        cfg_active = 1'b1;
        smp_mode = SRC_CASE;
    endtask

    task automatic wait_beat(input integer index);
        while (smp_mode == SRC_CASE && case_next < index) @(negedge clk);
    endtask

    task automatic wait_case_snapshots();
        integer start;
        start = cycle;
        while (snp_mode == SNP_CASE && snp_next < snp_end) begin
            if (cycle - start > 200000) fail("case snapshots not all accepted");
            @(negedge clk);
        end
    endtask

    task automatic wait_drain();
        integer start;
        start = cycle;
        while (smp_mode != SRC_IDLE || rec_count != 0 || out_beat != 0) begin
            if (cycle - start > 400000) fail("stream did not drain");
            @(negedge clk);
        end
        wait_cycles(8);
    endtask

    task automatic case_finish();
        wait_case_snapshots();
        while (cfg_active && cfg_next < cfg_end) @(negedge clk);
        wait_drain();
        if (snp_next != snp_end) fail($sformatf("%0d of %0d case snapshots accepted", snp_next, snp_end));
        if (case_out_beats != case_cut_beats)
            fail($sformatf("case %s: %0d combined beats received, %0d expected", case_name, case_out_beats,
                           case_cut_beats));
        snp_mode = SNP_IDLE;
        cfg_active = 1'b0;
        if (!finished) $display("case %s: %0d beats, %0d checked, %0d snapshots, latency %0d", case_name, case_out_beats,
                 case_checked, snp_end, latency);
    endtask

    task automatic run_case(input string name, input integer symbols, input reg keep_power);
        case_prepare(name, symbols, keep_power);
        case_start();
        case_finish();
    endtask

    // ========================================================================
    // Symbol plans (bench-made streams)
    // ========================================================================

    task automatic plan_clear();
        plan_n = 0;
        plan_i = 0;
        plan_beat = 0;
    endtask

    task automatic plan_add(input reg sos, input reg dmrs, input integer subcarriers, input integer tail,
                            input integer rule);
        if (plan_n >= MAX_SYMBOLS) fail("symbol plan too long");
        plan_sos[plan_n] = sos;
        plan_dmrs[plan_n] = dmrs;
        plan_sc[plan_n] = subcarriers;
        plan_tail[plan_n] = tail;
        plan_rule[plan_n] = rule;
        plan_n = plan_n + 1;
    endtask

    task automatic plan_start();
        close_window();
        @(posedge clk);
        plan_i = 0;
        plan_beat = 0;
        plan_driven = 0;
        plan_first_sos_cycle = -1;
        smp_mode = SRC_PLAN;
    endtask

    task automatic plan_random(input integer symbols, input integer rule);
        plan_clear();
        for (int s = 0; s < symbols; s++)
            plan_add($urandom_range(9) != 0, 1'($urandom), $urandom_range(1, 24),
                     ($urandom_range(3) == 0) ? $urandom_range(1, 7) : 0, rule);
    endtask

    // ========================================================================
    // Drivers (negative edge)
    // ========================================================================

    function automatic reg gap_allowed();
        if (gap_pct == 0) return 1'b0;
        while (sos_pointer < n_sos && sos_list[sos_pointer] < case_next) sos_pointer = sos_pointer + 1;
        if (sos_pointer < n_sos && sos_list[sos_pointer] - case_next <= gap_guard) return 1'b0;
        return $urandom_range(99) < gap_pct;
    endfunction

    task automatic drive_garbage_samples();
        smp_valid = 1'b0;
        smp_sos = 1'($urandom);
        smp_dmrs = 1'($urandom);
        smp_data = {$urandom, $urandom, $urandom};
    endtask

    task automatic drive_samples();
        integer total;
        integer rule;
        if (smp_mode == SRC_CASE && lead_junk > 0) begin
            if ($urandom_range(3) == 0) begin
                drive_garbage_samples();
            end else begin
                smp_valid = 1'b1;
                smp_sos = 1'b0;
                smp_dmrs = 1'($urandom);
                smp_data = {$urandom, $urandom, $urandom};
                drv_rule = RULE_ANY;
                drv_case_idx = -1;
                lead_junk = lead_junk - 1;
            end
        end else if (smp_mode == SRC_CASE) begin
            if (case_next >= case_end || gap_allowed()) begin
                drive_garbage_samples();
            end else begin
                if (case_next == 0) case_origin = cycle + 1;
                if (smp_mem[case_next][98]) begin
                    drive_garbage_samples();
                end else begin
                    smp_valid = 1'b1;
                    smp_dmrs = smp_mem[case_next][97];
                    smp_sos = smp_mem[case_next][96];
                    smp_data = smp_mem[case_next][95:0];
                    drv_rule = RULE_CASE;
                    drv_case_idx = case_next;
                end
                case_next = case_next + 1;
                if (case_next == case_end) begin
                    case_last_beat_ns = $realtime;
                    if (plan_after_case) begin
                        plan_i = 0;
                        plan_beat = 0;
                        plan_first_sos_cycle = -1;
                        smp_mode = SRC_PLAN;
                    end else begin
                        smp_mode = SRC_IDLE;
                    end
                end
            end
        end else if (smp_mode == SRC_PLAN) begin
            if (plan_i >= plan_n) begin
                smp_mode = SRC_IDLE;
                drive_garbage_samples();
            end else if (plan_gap_pct > 0 && $urandom_range(99) < plan_gap_pct) begin
                drive_garbage_samples();
            end else begin
                total = 8 * plan_sc[plan_i] + plan_tail[plan_i];
                rule = plan_rule[plan_i];
                smp_valid = 1'b1;
                smp_sos = plan_sos[plan_i] && plan_beat == 0;
                smp_dmrs = smp_sos ? plan_dmrs[plan_i] : 1'($urandom);
                smp_data = {$urandom, $urandom, $urandom};
                if (smp_sos && plan_first_sos_cycle < 0) plan_first_sos_cycle = cycle;
                if (smp_sos) note($sformatf("plan symbol %0d starts, dmrs %0b", plan_i, smp_dmrs));
                drv_rule = rule;
                drv_case_idx = -1;
                plan_driven = plan_driven + 1;
                plan_beat = plan_beat + 1;
                if (plan_beat >= total) begin
                    plan_beat = 0;
                    plan_i = plan_i + 1;
                end
            end
        end else begin
            drive_garbage_samples();
        end
    endtask

    task automatic present_snapshot(input [41:0] data);
        snp_valid = 1'b1;
        snp_data = data;
    endtask

    task automatic drive_garbage_snapshot();
        snp_valid = 1'b0;
        snp_data = {10'($urandom), $urandom};
    endtask

    task automatic drive_snapshots();
        integer user;
        // a handshake at the last edge retires the snapshot on the port
        if (snp_accepted) begin
            snp_accepted = 1'b0;
            if (snp_mode == SNP_CASE) snp_next = snp_next + 1;
            else if (snp_mode == SNP_LIST) list_i = list_i + 1;
            snp_valid = 1'b0;
        end
        if (snp_hold || snp_mode == SNP_IDLE) begin
            drive_garbage_snapshot();
        end else if (snp_mode == SNP_CASE) begin
            if (snp_next < snp_end && 32'(snp_mem[snp_next][63:42]) < case_next) begin
                if (snp_present_cycle[snp_next] < 0) snp_present_cycle[snp_next] = cycle;
                present_snapshot(snp_mem[snp_next][41:0]);
            end else begin
                drive_garbage_snapshot();
            end
        end else if (snp_mode == SNP_LIST) begin
            if (list_i < list_n && (list_after < 0 || plan_driven > list_after)) present_snapshot(list_data[list_i]);
            else drive_garbage_snapshot();
        end else if (snp_mode == SNP_RANDOM) begin
            if (!snp_valid) begin
                if ($urandom_range(99) < random_snp_pct) begin
                    user = 4 * random_part + $urandom_range(3);
                    random_part = (random_part + 1) % 4;
                    present_snapshot({4'(user), 6'($urandom), $urandom});
                end else begin
                    drive_garbage_snapshot();
                end
            end
        end
    endtask

    always @(negedge clk) begin
        if (!finished) begin
            drive_samples();
            drive_snapshots();
        end
    end

    // ========================================================================
    // Monitors (positive edge)
    // ========================================================================

    task automatic push_record();
        integer slot;
        integer subband;
        if (rec_count >= FIFO_DEPTH - 1) fail("more than 255 subcarriers waiting for output");
        slot = (rec_head + rec_count) % FIFO_DEPTH;
        rec_tlast[slot] = cycle;
        rec_rule[slot] = drv_rule;
        rec_sos[slot] = in_first;
        rec_opt[slot] = in_opt;
        rec_tag[slot] = drv_case_idx >= 0 && drv_case_idx == full_last_idx;
        rec_base[slot] = 0;
        if (drv_rule == RULE_CASE) begin
            rec_base[slot] = 8 * case_sc;
            case_sc = case_sc + 1;
        end
        if (drv_rule == RULE_MINI) begin
            subband = min_int(in_k / 205, 15);
            for (int b = 0; b < 8; b++)
                rec_mini[slot * 8 + b] = {mini_user(pair_user(b, 0), subband), mini_user(pair_user(b, 1), subband)};
        end
        rec_count = rec_count + 1;
    endtask

    task automatic monitor_input();
        if (!smp_valid) return;
        if (drv_case_idx >= 0 && drv_case_idx == full_first_idx) full_first_cycle = cycle;
        last_beat_cycle = cycle;
        if (!rst_n) begin
            in_sym = 1'b0;
            return;
        end
        if (smp_sos) begin
            in_sym = 1'b1;
            in_pos = 0;
            in_k = 0;
            in_first = 1'b1;
            in_opt = cycle < rst_rise + 4;
            sym_serial = sym_serial + 1;
            sym_max = sym_max + 1;
            if (!in_opt) sym_min = sym_min + 1;
        end
        if (!in_sym) return;
        cur_beats[in_pos] = smp_data;
        in_pos = in_pos + 1;
        if (in_pos == 8) begin
            push_record();
            in_pos = 0;
            in_k = in_k + 1;
            in_first = 1'b0;
        end
    endtask

    function automatic string user_text(input integer user, input [31:0] got, input [31:0] expected);
        return $sformatf("user %0d got {%0d, %0d} expected {%0d, %0d}", user, $signed(got[31:16]),
                         $signed(got[15:0]), $signed(expected[31:16]), $signed(expected[15:0]));
    endfunction

    task automatic compare_beat(input integer slot);
        integer    rule;
        reg        either;
        reg        check;
        reg        sos_expected;
        reg [63:0] expected;
        reg [67:0] line;
        integer    index;
        rule = rec_rule[slot];
        either = 1'b0;
        if (rec_tlast[slot] < win_end) begin
            if (rec_tlast[slot] >= win_zero) rule = RULE_ZERO;
            else if (rec_tlast[slot] >= win_either) either = 1'b1;
        end
        sos_expected = out_beat == 0 && rec_sos[slot];
        check = 1'b1;
        expected = 64'd0;
        if (rec_rule[slot] == RULE_CASE) begin
            index = rec_base[slot] + out_beat;
            line = cmb_mem[index];
            if (line[64] !== sos_expected) fail($sformatf("case line %0d: cmb_sos %0b disagrees with the stream", index, line[64]));
            expected = line[63:0];
            check = line[65];
            case_out_beats = case_out_beats + 1;
            if (check && rule == RULE_CASE && !either) case_checked = case_checked + 1;
        end
        if (rule == RULE_MINI) expected = rec_mini[slot * 8 + out_beat];
        if (rule == RULE_ZERO) begin
            expected = 64'd0;
            check = 1'b1;
        end
        if (rule == RULE_ANY) check = 1'b0;

        if (cmb_sos !== sos_expected)
            mismatch($sformatf("cmb_sos %0b on beat %0d, expected %0b", cmb_sos, out_beat, sos_expected));
        if (!check) return;
        if (either) begin
            if (!(cmb_data[63:32] === expected[63:32] || cmb_data[63:32] === 32'd0))
                mismatch($sformatf("beat %0d around a power event: %s (or zero)", out_beat,
                               user_text(pair_user(out_beat, 0), cmb_data[63:32], expected[63:32])));
            if (!(cmb_data[31:0] === expected[31:0] || cmb_data[31:0] === 32'd0))
                mismatch($sformatf("beat %0d around a power event: %s (or zero)", out_beat,
                               user_text(pair_user(out_beat, 1), cmb_data[31:0], expected[31:0])));
        end else if (cmb_data === expected) begin
            if (rule == RULE_CASE) begin
                collision_before[out_beat] = collision_before[out_beat] | line[66];
                collision_after[out_beat] = collision_after[out_beat] | line[67];
            end
        end else begin
            mismatch($sformatf("%s beat %0d of the subcarrier streamed by cycle %0d: %s, %s",
                           rule == RULE_CASE ? {"case ", case_name, $sformatf(" line %0d", rec_base[slot] + out_beat)} :
                           (rule == RULE_ZERO ? "zero-expected" : "single-track"),
                           out_beat, rec_tlast[slot],
                           user_text(pair_user(out_beat, 0), cmb_data[63:32], expected[63:32]),
                           user_text(pair_user(out_beat, 1), cmb_data[31:0], expected[31:0])));
        end
    endtask

    task automatic pop_record();
        rec_head = (rec_head + 1) % FIFO_DEPTH;
        rec_count = rec_count - 1;
    endtask

    // Optional subcarriers (a symbol whose smp_sos beat met the end of the
    // core reset) are dropped when their output slot passes without a beat.
    task automatic drop_overdue();
        integer start;
        while (rec_count > 0 && out_beat == 0) begin
            start = rec_tlast[rec_head] + ((latency >= 0) ? latency : LATENCY_LIMIT) - 7;
            if (cycle <= start) break;
            if (!rec_opt[rec_head])
                fail($sformatf("no output for the subcarrier whose last beat was at cycle %0d", rec_tlast[rec_head]));
            pop_record();
        end
    endtask

    task automatic monitor_output();
        integer lat;
        if (cycle < out_tolerate_until) begin
            out_beat = 0;
            return;
        end
        if (!rst_n) begin
            if (cmb_valid) fail("cmb_valid high during rst_n");
            out_beat = 0;
            return;
        end
        if (!cmb_valid) begin
            if (out_beat != 0) fail($sformatf("cmb_valid low after beat %0d of a subcarrier", out_beat - 1));
            drop_overdue();
            return;
        end
        if (out_beat == 0) begin
            while (rec_count > 0 && rec_opt[rec_head] && latency >= 0 &&
                   cycle != rec_tlast[rec_head] + latency - 7) begin
                if (cycle < rec_tlast[rec_head] + latency - 7) break;
                pop_record();
            end
            if (rec_count == 0) fail("cmb_valid with no subcarrier pending");
        end
        compare_beat(rec_head);
        out_beat = out_beat + 1;
        if (out_beat == 8) begin
            lat = cycle - rec_tlast[rec_head];
            if (lat > LATENCY_LIMIT) fail($sformatf("combine latency %0d cycles exceeds %0d", lat, LATENCY_LIMIT));
            if (latency >= 0 && lat != latency)
                fail($sformatf("combine latency %0d cycles, earlier subcarriers had %0d", lat, latency));
            latency = lat;
            latency_max = max_int(latency_max, lat);
            if (rec_tag[rec_head]) full_done_cycle = cycle;
            subcarriers_out = subcarriers_out + 1;
            pop_record();
            out_beat = 0;
        end
    endtask

    task automatic record_snapshot(input [41:0] data);
        integer track;
        integer slot;
        reg signed [15:0] zi;
        reg signed [15:0] zq;
        track = 32'(data[41:32]);
        slot = track * 4 + hist_count[track] % 4;
        hist_value[slot] = data[31:0];
        hist_cycle[slot] = cycle;
        hist_count[track] = hist_count[track] + 1;
        accepted_total = accepted_total + 1;
        if (verbose && snp_mode != SNP_CASE) note($sformatf("snapshot accepted, track %0d", track));
        last_accept_cycle = cycle;
        last_accept_track = data[41:32];
        if (snp_mode == SNP_CASE && snp_next < snp_end) begin
            snp_accept_cycle[snp_next] = cycle;
            snp_accept_ns[snp_next] = $realtime;
        end
        if (mini_on) begin
            if (mini_valid[track]) fail("single-track check sent two snapshots to one track");
            zi = data[31:16];
            zq = data[15:0];
            mini_valid[track] = 1'b1;
            mini_wi[track] = 10'(sat(rnd(longint'(zi), 6), 10));
            mini_wq[track] = 10'(sat(-rnd(longint'(zq), 6), 10));
        end
    endtask

    task automatic monitor_pins();
        reg [41:0] control_now;

        // reset edges at the pins
        if (!rst_n && !rst_low_before) begin
            rst_fall = cycle;
            out_tolerate_until = cycle + 4;
            rec_count = 0;
            out_beat = 0;
            in_sym = 1'b0;
            snp_block_from = min_int(snp_block_from, cycle + 4);
            pwr_req_block_from = min_int(pwr_req_block_from, cycle + 4);
            axi_quiet_from = min_int(axi_quiet_from, cycle + 4);
            axi_quiet_until = NEVER;
            shadow_reset();
            clear_history();
            sym_min = 0;
            sym_max = 0;
            sym_known = 1'b1;
        end
        if (rst_n && rst_low_before) begin
            rst_rise = cycle;
            axi_quiet_until = cycle + 16;
        end
        if (!ctrl_rst_n && !ctrl_low_before) begin
            ctrl_fall = cycle;
            snp_block_from = min_int(snp_block_from, cycle + 12);
            pwr_req_block_from = min_int(pwr_req_block_from, cycle + 8);
            axi_quiet_from = min_int(axi_quiet_from, cycle + 6);
            axi_quiet_until = NEVER;
            shadow_reset();
            sym_known = 1'b0;
            open_window(cycle - 32, cycle + 16);
        end
        if (ctrl_rst_n && ctrl_low_before) begin
            if (rst_n) axi_quiet_until = max_int(cycle + 4, (rst_rise > ctrl_fall) ? rst_rise + 16 : 0);
        end
        rst_low_before = !rst_n;
        ctrl_low_before = !ctrl_rst_n;

        // control port quiet during resets
        if (cycle >= axi_quiet_from && cycle < axi_quiet_until &&
            (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
            fail($sformatf("control port ready or valid high during reset (aw %0b w %0b b %0b ar %0b r %0b)",
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
        if (cycle >= axi_quiet_until) begin
            axi_quiet_from = NEVER;
            axi_quiet_until = NEVER;
        end

        // snapshot port and power request
        if (snp_ready && cycle >= snp_block_from) fail("snp_ready high while the trackers cannot be ON");
        if (snp_ready && good_low_cycles >= 12) fail("snp_ready high while pwr_good is low");
        if (pwr_req && cycle >= pwr_req_block_from) fail("pwr_req high while no power-up was requested");

        // write responses at the pins
        if (s_axi_bvalid && !bvalid_before) bvalid_rise_cycle = cycle;
        bvalid_before = s_axi_bvalid;

        // supply
        if (pwr_good !== good_before) good_change_cycle = cycle;
        good_before = pwr_good;
        good_low_cycles = pwr_good ? 0 : good_low_cycles + 1;

        // control outputs on control edges
        // The reset flag that gates them falls at any core edge once rst_n is
        // synchronized, so the four cycles after a fall of rst_n are not
        // judged. A fall of ctrl_rst_n must still act on a control edge.
        control_now = {pwr_req, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                       s_axi_bresp, s_axi_rresp, s_axi_rdata};
        if (!phase_before && cycle - rst_fall > 4 && control_now !== control_before)
            fail($sformatf("control output changed after a core-only edge: pwr_req aw w b ar r %b to %b, data 0x%h to 0x%h",
                           control_before[41:36], control_now[41:36], control_before[35:0], control_now[35:0]));
        control_before = control_now;

        // control clock phase
        if (rst_n && cycle - rst_rise > 8 && cycle - rst_fall > 8 && ctrl_phase == phase_before)
            fail("ctrl_phase did not alternate");
        phase_before = ctrl_phase;
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!finished) begin
            if (cycle > watchdog_cycles) fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
            monitor_pins();
            monitor_input();
            if (snp_valid && snp_ready) begin
                snp_accepted = 1'b1;
                record_snapshot(snp_data);
            end
            monitor_output();
        end
    end

    // ========================================================================
    // Background control port traffic
    // ========================================================================

    // case register writes at their beat
    initial begin : case_writer
        reg ok;
        forever begin
            @(negedge clk);
            if (cfg_active && cfg_next < cfg_end && smp_mode == SRC_CASE &&
                32'(cfg_mem[cfg_next][71:48]) < case_next) begin
                cp_write(cfg_mem[cfg_next][44:32], cfg_mem[cfg_next][31:0], 4'hF, ok);
                note($sformatf("case write 0x%03x = 0x%08x at beat %0d, bvalid at cycle %0d, %0d cycles after the beat",
                               cfg_mem[cfg_next][44:32], cfg_mem[cfg_next][31:0], cfg_mem[cfg_next][71:48],
                               bvalid_rise_cycle, bvalid_rise_cycle - case_origin - 32'(cfg_mem[cfg_next][71:48])));
                if (ok) cfg_next = cfg_next + 1;
                else cfg_active = 1'b0;
            end
        end
    end

    // SNAPSHOT read-back of recently accepted tracks
    initial begin : readback
        reg [31:0] data;
        reg [1:0]  resp;
        reg        ok;
        integer    track;
        forever begin
            @(negedge clk);
            if (readback_on && accepted_total > 0 && !(cfg_active && cfg_next < cfg_end)) begin
                track = ($urandom_range(3) == 0) ? $urandom_range(1023) : 32'(last_accept_track);
                read_snapshot_entry(track, data, resp, ok);
                if (ok) readback_count = readback_count + 1;
            end
        end
    end

    // random register traffic of the reset sweeps
    initial begin : noise
        reg [31:0] data;
        reg [1:0]  resp;
        reg        ok;
        integer    ar_cycle;
        reg [12:0] addr;
        forever begin
            @(negedge clk);
            if (axi_noise_on) begin
                case ($urandom_range(5))
                    0: addr = A_NOISE;
                    1: addr = A_PROC_NOISE;
                    2: addr = A_INIT_COV;
                    3: addr = A_BEAM + 13'(4 * $urandom_range(63));
                    4: addr = A_SNAPSHOT + 13'(4 * $urandom_range(1023));
                    default: addr = 13'(4 * $urandom_range(12));
                endcase
                if ($urandom_range(1) == 0 && !is_snapshot(addr) && addr != A_PWR_CTRL && addr != A_BIST_CTRL &&
                    addr != A_PWR_STATUS) begin
                    // SHIFT is kept, because it scales every combined value
                    // and a random one voids the expectation of the case in
                    // flight.
                    data = $urandom;
                    if (addr == A_TRK_CFG) data[9:8] = sh_trk_cfg[9:8];
                    cp_write(addr, data, 4'hF, ok);
                end else begin
                    cp_read(addr, 1'b0, data, resp, ok, ar_cycle);
                    if (ok && !is_snapshot(addr) && addr != A_PWR_STATUS && addr != A_BIST_STATUS &&
                        addr != A_SYMBOLS)
                        check_read(addr, data, resp, ar_cycle);
                end
            end
        end
    end

    // ========================================================================
    // Runs
    // ========================================================================

    localparam string SHORT_CASE = "beam";
    localparam integer SHORT_SYMBOLS = 2;

    task automatic print_figure(input string name, input integer value);
        if (!finished) $display("FIGURE %s %0d", name, value);
    endtask

    // With the snapshot port idle every written entry must hold exactly the
    // last accepted measurement. A count of 0 reads all 1,024 entries.
    task automatic check_idle_readback(input integer count);
        reg [31:0] data;
        reg [1:0]  resp;
        reg        ok;
        integer    track;
        integer    checked;
        checked = 0;
        for (int i = 0; i < ((count == 0) ? 1024 : count); i++) begin
            track = (count == 0) ? i : $urandom_range(1023);
            if (count != 0) while (hist_count[track] == 0) track = (track + 1) % 1024;
            if (hist_count[track] != 0) begin
                read_snapshot_entry(track, data, resp, ok);
                if (data !== hist_value[track * 4 + (hist_count[track] - 1) % 4])
                    fail($sformatf("idle SNAPSHOT read of track %0d returned 0x%08x", track, data));
                checked = checked + 1;
            end
        end
        if (count == 0) print_figure("snapshot_entries_checked", checked);
    endtask

    task automatic report_set();
        integer cycles;
        if (set_start < 0) return;
        cycles = snp_accept_cycle[set_start + 1023] - snp_present_cycle[set_start];
        print_figure("snapshot_set_cycles", cycles);
        if (cycles > SET_LIMIT)
            fail($sformatf("1,024 rotated snapshots took %0d cycles, target %0d", cycles, SET_LIMIT));
    endtask

    task automatic test_workload();
        integer symbol_cycles;
        integer from_ns;
        integer to_ns;
        real    to_time;
        watchdog_cycles = 80000;
        initial_reset();
        case_prepare("workload", 0, 1'b0);
        if (full_first_idx < 0) fail("workload holds no full 3,276-subcarrier symbol");
        if (n_snp < 2048) fail("workload holds fewer than two sets of 1,024 snapshots");
        case_start();
        case_finish();
        expect_read(A_SYMBOLS, 32'(n_sos), 32'hFFFFFFFF);
        check_idle_readback(0);
        check_all_registers();

        symbol_cycles = full_done_cycle - full_first_cycle;
        if (full_first_cycle < 0 || full_done_cycle < 0) fail("full symbol not measured");
        if (symbol_cycles > SYMBOL_LIMIT)
            fail($sformatf("full symbol took %0d cycles, limit %0d", symbol_cycles, SYMBOL_LIMIT));
        to_time = snp_accept_ns[2047] + WEIGHT_LATENCY * period_ns;
        from_ns = $rtoi($floor(snp_accept_ns[1024]));
        to_ns = $rtoi($ceil(to_time));
        if (to_time > case_last_beat_ns) fail("full-load window runs past the sample stream");
        print_figure("symbol_cycles", symbol_cycles);
        print_figure("combine_latency_cycles", latency_max);
        print_figure("full_load_from_ns", from_ns);
        print_figure("full_load_to_ns", to_ns);
        report_set();
    endtask

    task automatic test_case_only(input string name);
        watchdog_cycles = 60000;
        initial_reset();
        run_case(name, 0, 1'b0);
        check_all_registers();
        check_idle_readback(8);
    endtask

    // A collision counts once both of its flagged symbols have passed: the
    // update's weight missing before the swap, and the new state with the
    // updated bit clear after it. Nothing else produces that pair, so a
    // case that no longer reaches the collision fails here.
    task automatic test_tracker();
        integer collisions;
        watchdog_cycles = 120000;
        initial_reset();
        collision_before = 8'd0;
        collision_after = 8'd0;
        run_case("inflight", 0, 1'b0);
        run_case("corner", 0, 1'b0);
        run_case("cancel", 0, 1'b0);
        check_all_registers();
        collisions = $countones(collision_before & collision_after);
        print_figure("sweep_collisions", collisions);
        if (collisions == 0) fail("no sweep/write-back collision seen at the pins");
    endtask

    task automatic test_burst();
        watchdog_cycles = 60000;
        initial_reset();
        case_prepare("burst", 0, 1'b0);
        readback_count = 0;
        readback_on = 1'b1;
        case_start();
        wait_case_snapshots();
        readback_on = 1'b0;
        case_finish();
        if (readback_count < 32) fail($sformatf("only %0d SNAPSHOT reads during the burst", readback_count));
        print_figure("snapshot_readbacks", readback_count);
        report_set();
        check_idle_readback(0);
    endtask

    // The crossbar keeps the last beam table through a power cycle, and
    // spread and sweep send snapshots 32 cycles after their first beat, where
    // a beam change taken at that symbol forbids them. rst_n therefore
    // returns the table to its reset values after straddle. The spread and
    // sweep cases carry their own idle cycles, so they run without random
    // gaps.
    task automatic test_gaps();
        watchdog_cycles = 100000;
        initial_reset();
        case_prepare("straddle", 0, 1'b0);
        gap_pct = 15;
        gap_guard = 64;
        lead_junk = 13;
        case_start();
        case_finish();
        gap_pct = 0;
        initial_reset();
        run_case("spread", 0, 1'b0);
        run_case("sweep", 0, 1'b0);
    endtask

    task automatic test_beam();
        watchdog_cycles = 80000;
        initial_reset();
        run_case("beam", 0, 1'b0);
        run_case("takes", 0, 1'b0);
        check_all_registers();
        check_idle_readback(8);
    endtask

    task automatic start_short_case_with_tail(input integer tail_symbols);
        case_prepare(SHORT_CASE, SHORT_SYMBOLS, 1'b0);
        plan_clear();
        for (int s = 0; s < tail_symbols; s++) plan_add(1'b1, s == 0, 200, 0, RULE_ZERO);
        plan_after_case = tail_symbols > 0;
        case_start();
        wait_case_snapshots();
        wait_beat(sos_list[1] + 400);
    endtask

    // Write and read presented together in the first cycle after a reset.
    // The server checks both against the shadow, which holds the new value
    // by the time the read is checked.
    task automatic first_cycle_access(input [12:0] addr, input [31:0] value);
        cp_access(1'b1, 1'b1, 1'b1, addr, value, 4'hF, 0, 0, addr);
        if (!cp_wok || !cp_rok) fail("access after reset was cut");
        if (cp_ar_cycle <= cp_b_cycle) fail("read taken before the write presented with it had completed");
    endtask

    // The crossbar keeps a settled copy of the beam table in the core domain
    // and reloads it only well after the control reset ends. A symbol that
    // starts at the earliest accepted cycle after rst_n must still take the
    // reset table, or the next symbol sees a beam change and drops the tracks
    // initialized in the first.
    task automatic reset_table_check();
        integer track;
        integer first_sos;
        reg     ok;

        // beams away from their reset values, settled
        for (int e = 0; e < 64; e++) begin
            cp_write(A_BEAM + 13'(4 * e), 32'((2 * (e / 4) + e % 4 + $urandom_range(1, 31)) % 32), 4'hF, ok);
            if (!ok) fail("BEAM_TABLE write before rst_n was cut");
        end
        wait_cycles(200);

        // The supply must have been seen low before the controller leaves
        // OFF, so the fall delay is cut to let the power-up start inside the
        // first symbol.
        u_board.set_delays(200.0, 100.0);
        pulse_reset(1'b1, 1'b0, 24, 0);

        // first symbol at the fourth cycle after the release
        plan_clear();
        plan_add(1'b1, 1'b1, 400, 0, RULE_ZERO);
        plan_add(1'b1, 1'b0, 6, 0, RULE_MINI);
        wait_cycles(3);
        plan_start();
        request_power();
        wait_state(S_ON, 2000);
        expect_snp_ready(64);

        // every slot of every user, subband 0, partitions rotated
        for (int i = 0; i < 64; i++) begin
            track = (4 * (i % 4) + (i / 4) % 4) * 64 + (i / 16) * 16;
            list_data[i] = {10'(track), $urandom};
        end
        list_n = 64;
        list_i = 0;
        list_after = -1;
        snp_hold = 1'b0;
        mini_on = 1'b1;
        snp_mode = SNP_LIST;
        wait_drain();
        mini_on = 1'b0;
        snp_mode = SNP_IDLE;

        first_sos = plan_first_sos_cycle + 1;
        if (first_sos - rst_rise < 4 || first_sos - rst_rise > 8)
            fail($sformatf("first symbol after rst_n started %0d cycles after the release", first_sos - rst_rise));
        if (list_i != list_n) fail("snapshots of the first symbol after rst_n not accepted");
        if (last_accept_cycle + 32 > first_sos + 8 * 400)
            fail("snapshots of the first symbol after rst_n accepted too late for the check");
        note($sformatf("symbol start %0d cycles after rst_n, snapshots done %0d cycles after it",
                       first_sos - rst_rise, last_accept_cycle - first_sos));
    endtask

    task automatic test_reset_core();
        integer accepted;
        watchdog_cycles = 80000;
        u_board.set_delays(200.0, 5000.0);
        initial_reset();

        // mid-traffic: case samples, random snapshots and register reads
        start_short_case_with_tail(0);
        snp_mode = SNP_RANDOM;
        random_snp_pct = 100;
        axi_noise_on = 1'b1;
        wait_cycles(300);
        axi_noise_on = 1'b0;
        fork
            begin : beam_write
                reg ok;
                cp_write(A_BEAM + 13'h4C, 32'd17, 4'hF, ok);
            end
            begin
                wait_cycles(3);
                pulse_reset(1'b1, 1'b0, 24, 0);
            end
        join
        stop_sources();

        // first cycle after the reset: samples, a snapshot and both AXI channels
        @(posedge clk);
        plan_clear();
        plan_add(1'b1, 1'b1, 6, 0, RULE_ZERO);
        plan_add(1'b1, 1'b0, 12, 3, RULE_ZERO);
        list_data[0] = {10'd5, 32'h12345678};
        list_n = 1;
        list_i = 0;
        list_after = -1;
        snp_mode = SNP_LIST;
        plan_i = 0;
        plan_beat = 0;
        smp_mode = SRC_PLAN;
        accepted = accepted_total;
        first_cycle_access(A_NOISE, 32'h00001357);
        wait_drain();
        snp_mode = SNP_IDLE;
        if (accepted_total != accepted) fail("snapshot accepted with the trackers off after rst_n");
        expect_read(A_PWR_STATUS, {28'd0, S_OFF}, 32'h0000010F);
        check_all_registers();
        if (pwr_req) fail("pwr_req high after rst_n");

        // the supply is still up from the last session
        if (!pwr_good) fail("board supply already off; the quick power-up is not exercised");
        run_case(SHORT_CASE, SHORT_SYMBOLS, 1'b0);

        reset_table_check();
    endtask

    task automatic test_reset_ctrl();
        integer accepted;
        watchdog_cycles = 80000;
        u_board.set_delays(200.0, 5000.0);
        initial_reset();

        // mid-traffic with the snapshot port back-pressured, so that
        // snapshots are in the pipeline when the partitions are reset
        start_short_case_with_tail(1);
        snp_mode = SNP_RANDOM;
        random_snp_pct = 100;
        axi_noise_on = 1'b1;
        wait_cycles(200);
        while (!(snp_valid && !snp_ready)) @(negedge clk);
        axi_noise_on = 1'b0;
        cfg_active = 1'b0;
        fork
            pulse_reset(1'b0, 1'b1, 0, 12);
            begin
                @(negedge clk);
                snp_mode = SNP_IDLE;
            end
        join

        // first cycle after the reset: the stream goes on, plus a snapshot and both AXI channels
        @(posedge clk);
        list_data[0] = {10'd700, 32'h0F0F0F0F};
        list_n = 1;
        list_i = 0;
        list_after = -1;
        snp_mode = SNP_LIST;
        accepted = accepted_total;
        first_cycle_access(A_TRK_CFG, 32'h00000205);
        expect_read(A_PWR_STATUS, {28'd0, S_OFF}, 32'h0000010F);
        if (pwr_req) fail("pwr_req high after ctrl_rst_n");
        check_all_registers();
        snp_mode = SNP_IDLE;
        if (accepted_total != accepted) fail("snapshot accepted with the trackers off after ctrl_rst_n");

        // power-up in mid-traffic while the supply of the old session is still up
        if (!pwr_good) fail("board supply already off; the quick power-up is not exercised");
        power_on();
        wait_drain();
        run_case(SHORT_CASE, SHORT_SYMBOLS, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Minimum resets
    // ------------------------------------------------------------------------

    integer write_cycles;
    integer read_cycles;
    integer on_cycles;

    task automatic light_check();
        plan_clear();
        plan_add(1'b1, 1'b1, 12, 0, RULE_ZERO);
        for (int i = 0; i < 4; i++)
            list_data[i] = {4'(4 * i + $urandom_range(3)), 2'($urandom), 4'($urandom), $urandom};
        list_n = 4;
        list_i = 0;
        list_after = 8;
        snp_hold = 1'b0;
        snp_mode = SNP_LIST;
        plan_start();
        wait_drain();
        if (list_i != list_n) fail("snapshots not accepted after the reset");
        snp_mode = SNP_IDLE;
    endtask

    // One track per user of subband 0 initialized in a DMRS symbol, then
    // checked against the bench's own weight arithmetic in the next symbol.
    task automatic mini_check(input integer snapshots);
        integer part;
        integer track;
        reg     used [0:1023];
        close_window();
        mini_reset();
        for (int t = 0; t < 1024; t++) used[t] = 1'b0;
        for (int i = 0; i < snapshots; i++) begin
            part = i % 4;
            do track = (4 * part + $urandom_range(3)) * 64 + $urandom_range(3) * 16;
            while (used[track]);
            used[track] = 1'b1;
            list_data[i] = {10'(track), $urandom};
        end
        list_n = snapshots;
        list_i = 0;
        list_after = 8;
        snp_hold = 1'b0;
        mini_on = 1'b1;
        snp_mode = SNP_LIST;
        plan_clear();
        plan_add(1'b1, 1'b1, 160, 0, RULE_ZERO);
        plan_add(1'b1, 1'b0, 6, 0, RULE_MINI);
        plan_start();
        wait_drain();
        mini_on = 1'b0;
        snp_mode = SNP_IDLE;
        if (list_i != list_n) fail("single-track snapshots not accepted");
        if (last_accept_cycle + 32 > plan_first_sos_cycle + 8 * 160)
            fail("single-track snapshots accepted too late for the check");
    endtask

    integer random_accepted;

    task automatic random_traffic(input integer cycles);
        integer start;
        plan_random(64, RULE_ANY);
        plan_gap_pct = 20;
        snp_hold = 1'b0;
        random_snp_pct = 30;
        snp_mode = SNP_RANDOM;
        axi_noise_on = 1'b1;
        plan_start();
        start = accepted_total;
        wait_cycles(cycles);
        random_accepted = random_accepted + accepted_total - start;
    endtask

    task automatic come_back(input integer beam_entry_index, input reg full_check);
        reg [31:0] data;
        integer    start;
        stop_sources();
        plan_gap_pct = 0;
        snp_hold = 1'b0;
        wait_cycles(2);
        start = cycle;
        reg_read(A_ID, data);
        if (cycle - start > 200) fail("control port not back within 200 cycles of the reset");
        expect_read(A_PWR_STATUS, {28'd0, S_OFF}, 32'h0000010F);
        expect_read(A_PWR_CTRL, 32'd0, 32'hFFFFFFFF);
        reg_read(A_TRK_CFG, data);
        reg_read(A_NOISE, data);
        reg_read(A_PROC_NOISE, data);
        reg_read(A_INIT_COV, data);
        reg_read(A_BEAM + 13'(4 * beam_entry_index), data);
        wait_drain();

        // the crossbar takes the pending table at the next symbol after a write
        reg_write(A_BEAM + 13'(4 * beam_entry_index), 32'(sh_beam[beam_entry_index]));
        power_on();
        if (full_check) mini_check(8);
        else light_check();
        reg_read(A_ID, data);
    endtask

    task automatic reset_kind(input integer kind);
        case (kind)
            0: pulse_reset(1'b1, 1'b0, 8, 0);
            1: pulse_reset(1'b0, 1'b1, 0, 8);
            default: pulse_reset(1'b1, 1'b1, 8, 8);
        endcase
    endtask

    task automatic start_state();
        reg [3:0] state;
        integer   pick;
        pick = $urandom_range(3);
        read_state(state);
        if (pick != 0 && state == S_OFF) begin
            request_power();
            if (pick != 1) wait_state(S_ON, 20000);
        end
        random_traffic($urandom_range(50, 400));
    endtask

    integer iterations;

    task automatic test_reset_min();
        integer start;
        integer entry;
        integer full_every;
        reg [31:0] data;
        reg [1:0]  resp;
        reg        ok;
        reg [3:0]  state;
        watchdog_cycles = 700000;
        u_board.set_delays(100.0, 200.0);
        initial_reset();
        full_every = 4;
        iterations = 0;
        random_accepted = 0;

        // transfer lengths
        power_on();
        start = cycle;
        reg_write(A_BEAM, 32'd0);
        write_cycles = cycle - start;
        light_check();
        start = cycle;
        read_snapshot_entry(32'(last_accept_track), data, resp, ok);
        read_cycles = cycle - start;
        power_off();
        start = cycle;
        request_power();
        while (!snp_ready) @(negedge clk);
        on_cycles = cycle - start;
        if (!finished) $display("transfer lengths: write %0d, read %0d, power-up %0d cycles", write_cycles, read_cycles, on_cycles);

        for (int kind = 0; kind < 3; kind++) begin
            // reset edge in every cycle of a BEAM_TABLE write
            for (int offset = 0; offset <= write_cycles + 1; offset++) begin
                start_state();
                stop_sources();
                wait_cycles(2);
                entry = $urandom_range(63);
                fork
                    begin
                        cp_write(A_BEAM + 13'(4 * entry), $urandom, 4'hF, ok);
                    end
                    begin
                        wait_cycles(offset);
                        reset_kind(kind);
                    end
                join
                come_back(entry, iterations % full_every == 0);
                iterations = iterations + 1;
            end

            // reset edge in every cycle of a SNAPSHOT read-back
            for (int offset = 0; offset <= read_cycles + 1; offset++) begin
                start_state();
                stop_sources();
                wait_cycles(2);
                fork
                    begin
                        cp_read(A_SNAPSHOT + 13'(4 * last_accept_track), 1'b0, data, resp, ok, start);
                    end
                    begin
                        wait_cycles(offset);
                        reset_kind(kind);
                    end
                join
                come_back(0, iterations % full_every == 0);
                iterations = iterations + 1;
            end

            // reset edge in every cycle after the supply handshake and around the end of the power-up
            for (int offset = 0; offset < 48; offset++) begin
                read_state(state);
                if (state != S_OFF) power_off();
                wait_cycles($urandom_range(1, 6));
                request_power();
                if (offset < 24) begin
                    while (!pwr_good) @(negedge clk);
                    wait_cycles(offset);
                end else begin
                    wait_cycles(on_cycles - write_cycles - 44 + offset);
                end
                reset_kind(kind);
                come_back(0, iterations % full_every == 0);
                iterations = iterations + 1;
            end

            // random moments
            for (int r = 0; r < 3; r++) begin
                start_state();
                reset_kind(kind);
                come_back(0, iterations % full_every == 0);
                iterations = iterations + 1;
            end
        end

        // The last check starts from a power cycle, because the checks
        // above leave initialized tracks behind.
        power_off();
        power_on();
        mini_check(8);
        print_figure("reset_cases", iterations);
        print_figure("random_snapshots", random_accepted);
        if (random_accepted == 0) fail("no snapshot accepted in the random start states");
    endtask

    // ------------------------------------------------------------------------
    // Power sequences
    // ------------------------------------------------------------------------

    task automatic test_power();
        integer start;
        integer write_cycle;
        integer collapse_cycle;
        integer fall_before;
        reg [31:0] data;
        reg [3:0]  state;
        reg        ok;
        watchdog_cycles = 200000;
        u_board.set_delays(200.0, 1000.0);
        initial_reset();

        // power-down and power-up in mid-traffic
        start_short_case_with_tail(6);
        snp_hold = 1'b1;
        write_cycle = cycle;
        open_window(write_cycle - 32, NEVER);
        reg_write(A_PWR_CTRL, 32'd0);
        snp_block_from = cp_b_cycle + 8;
        start = cycle;
        while (pwr_req) begin
            if (cycle - start > 2000) fail("pwr_req still high 2,000 cycles after PWR_CTRL.ON was cleared");
            @(negedge clk);
        end
        win_zero = cycle + 10;
        pwr_req_block_from = cycle + 1;
        wait_state(S_OFF, 4000);
        if (smp_mode == SRC_IDLE) fail("stream ended before the power-up");
        start = cycle;
        power_on();
        print_figure("power_up_cycles", cycle - start);
        while (smp_mode != SRC_IDLE && plan_i < plan_n - 2) @(negedge clk);
        if (smp_mode == SRC_IDLE) fail("stream ended too early after the power-up");
        wait_drain();
        run_case(SHORT_CASE, SHORT_SYMBOLS, 1'b0);

        // fall of pwr_good while ON
        u_board.set_delays(50.0, 300.0);
        start_short_case_with_tail(2);
        snp_hold = 1'b1;
        @(negedge clk);
        u_board.collapse();
        collapse_cycle = cycle;
        note("pwr_good dropped while ON");
        open_window(collapse_cycle - 32, collapse_cycle + 10);
        pwr_req_block_from = collapse_cycle + 10;
        snp_block_from = collapse_cycle + 12;
        fail_expect = 2;
        wait_cycles(12);
        fail_expect = 1;
        reg_read(A_PWR_STATUS, data);
        if (!(data[3:0] == S_FAIL || data[3:0] == S_OFF) || data[9])
            fail($sformatf("PWR_STATUS 0x%08x after the fall of pwr_good", data));
        expect_read(A_PWR_CTRL, 32'd1, 32'hFFFFFFFF);
        start = cycle;
        while (cycle - start < 3000) begin
            read_state(state);
            if (state != S_OFF && state != S_FAIL) fail($sformatf("state %0d with FAIL set", state));
        end
        cp_write(A_PWR_STATUS, 32'h00000100, 4'b0001, ok);
        cp_write(A_PWR_STATUS, 32'h00000000, 4'b1111, ok);
        reg_read(A_PWR_STATUS, data);
        if (!data[8]) fail("PWR_STATUS.FAIL cleared without a 1 in bit 8");
        wait_drain();
        clear_history();
        mini_reset();
        pwr_req_block_from = NEVER;
        snp_block_from = NEVER;
        cp_write(A_PWR_STATUS, 32'h00000100, 4'b0010, ok);
        wait_state(S_ON, 4000);
        expect_snp_ready(64);
        run_case(SHORT_CASE, SHORT_SYMBOLS, 1'b1);

        // fall of pwr_good in CLEAR
        reg_write(A_PWR_CTRL, 32'd0);
        wait_state(S_OFF, 4000);
        request_power();
        start = cycle;
        state = S_OFF;
        while (state != S_CLEAR) begin
            if (cycle - start > 4000) fail("state CLEAR not seen during power-up");
            read_state(state);
        end
        @(negedge clk);
        u_board.collapse();
        collapse_cycle = cycle;
        pwr_req_block_from = collapse_cycle + 10;
        snp_block_from = collapse_cycle;
        fail_expect = 2;
        wait_cycles(12);
        fail_expect = 1;
        reg_write(A_PWR_CTRL, 32'd0);
        cp_write(A_PWR_STATUS, 32'h00000100, 4'b0010, ok);
        expect_read(A_PWR_STATUS, {28'd0, S_OFF}, 32'h0000010F);

        // Dip of pwr_good while ON. Two core cycles meet exactly one control
        // edge, so the controller sees the supply low once and must then hold
        // FAIL until the board has followed the withdrawn request.
        u_board.set_delays(200.0, 1000.0);
        power_on();
        @(negedge clk);
        u_board.dip(2);
        collapse_cycle = cycle;
        pwr_req_block_from = collapse_cycle + 10;
        snp_block_from = collapse_cycle + 12;
        fail_expect = 2;
        wait_cycles(12);
        fail_expect = 1;
        fall_before = u_board.fall_cycle;
        reg_read(A_PWR_STATUS, data);
        if (data[3:0] != S_FAIL || !data[9])
            fail($sformatf("PWR_STATUS 0x%08x after a dip of pwr_good, expected FAIL with GOOD", data));
        wait_state(S_OFF, 4000);
        if (u_board.fall_cycle == fall_before) fail("state OFF after a dip before the supply went down");
        reg_write(A_PWR_CTRL, 32'd0);
        cp_write(A_PWR_STATUS, 32'h00000100, 4'b0010, ok);
        expect_read(A_PWR_STATUS, {28'd0, S_OFF}, 32'h0000010F);

        // quick off-on while the supply is still up
        u_board.set_delays(100.0, 3000.0);
        power_on();
        fall_before = u_board.fall_cycle;
        reg_write(A_PWR_CTRL, 32'd0);
        reg_write(A_PWR_CTRL, 32'd1);
        pwr_req_block_from = NEVER;
        start = cycle;
        state_seen = 0;
        read_state(state);
        while (state != S_ON) begin
            if (cycle - start > 8000) fail("no power-up after a quick off-on request");
            if (pwr_good && (state == S_OFF || state == S_REQ || state == S_RESET || state == S_CLEAR) &&
                u_board.fall_cycle == fall_before)
                fail($sformatf("state %0d before the old supply went down", state));
            read_state(state);
        end
        if (u_board.fall_cycle == fall_before) fail("power-up without the supply going down");
        expect_snp_ready(64);

        // PWR_CTRL writes during transitions
        u_board.set_delays(2000.0, 200.0);
        reg_write(A_PWR_CTRL, 32'd0);
        read_state(state);
        reg_write(A_PWR_CTRL, 32'd1);
        start = cycle;
        while (state != S_REQ) begin
            if (cycle - start > 4000) fail("state REQ not reached after ON held through DOWN");
            read_state(state);
        end
        reg_write(A_PWR_CTRL, 32'd0);
        state_seen = 0;
        while (state != S_OFF || (state_seen & (1 << S_CLEAR)) == 0) begin
            if (cycle - start > 10000) fail("power-up not completed after ON was cleared during REQ");
            if (!pwr_req && (state_seen & (1 << S_CLEAR)) == 0) fail("pwr_req dropped before the power-up completed");
            read_state(state);
        end
        expect_read(A_PWR_CTRL, 32'd0, 32'hFFFFFFFF);
        pwr_req_block_from = cycle;

        // normal operation afterwards
        u_board.set_delays(200.0, 1000.0);
        run_case(SHORT_CASE, SHORT_SYMBOLS, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    task automatic test_bist();
        integer start;
        integer bist_start;
        integer samples;
        reg [31:0] data;
        reg [31:0] status;
        reg [1:0]  resp;
        reg        ok;
        reg [3:0]  state;
        integer    ar_cycle;
        watchdog_cycles = 120000;
        u_board.set_delays(200.0, 1000.0);
        initial_reset();

        // refused starts
        reg_write(A_BIST_CTRL, 32'd1);
        expect_read(A_BIST_STATUS, 32'h4, 32'hFFFFFFFF);
        expect_read(A_PWR_STATUS, {28'd0, S_OFF}, 32'h0000010F);
        request_power();
        reg_write(A_BIST_CTRL, 32'd1);
        read_state(state);
        if (state == S_ON) fail("power-up too quick to test a start in a transition");
        expect_read(A_BIST_STATUS, 32'h4, 32'hFFFFFFFF);
        wait_state(S_ON, 4000);

        // start in mid-traffic with valid tracks and snapshots in flight,
        // which the partitions must finish in DRAIN
        start_short_case_with_tail(4);

        // The result must not depend on what the memories held. Tracks 191
        // and 255 of every partition are written first, so the last words of
        // the state SRAM, the snapshot buffer and weight bank 1 are not zero.
        for (int part = 0; part < 4; part++) begin
            list_data[2 * part] = {4'(4 * part + 2), 2'd3, 4'd15, 2'b01, 14'($urandom), 2'b01, 14'($urandom)};
            list_data[2 * part + 1] = {4'(4 * part + 3), 2'd3, 4'd15, 2'b01, 14'($urandom), 2'b01, 14'($urandom)};
        end
        list_n = 8;
        list_i = 0;
        list_after = -1;
        snp_mode = SNP_LIST;
        start = cycle;
        while (list_i != list_n) begin
            if (cycle - start > 200) fail("last-address snapshots not accepted");
            @(negedge clk);
        end
        wait_cycles(40);
        snp_mode = SNP_RANDOM;
        random_snp_pct = 100;
        wait_cycles(40);
        bist_start = cycle;
        open_window(bist_start - 32, NEVER);
        reg_write(A_BIST_CTRL, 32'd1);
        snp_mode = SNP_IDLE;
        snp_block_from = cp_b_cycle + 8;
        reg_read(A_BIST_STATUS, status);
        if (status !== 32'h1) fail($sformatf("BIST_STATUS 0x%08x after the start, expected BUSY", status));
        start = cycle;
        state = S_ON;
        while (state != S_BIST) begin
            if (cycle - start > 2000) fail("state BIST not reached");
            read_state(state);
        end
        win_zero = cycle;

        // The partitions go through RESET and CLEAR after the test, so a
        // poll that reads BIST proves snp_ready low at that moment.
        snp_block_from = NEVER;
        if (snp_ready) fail("snp_ready high in state BIST");

        // snapshot read-back during BIST
        samples = 0;
        while (state == S_BIST && samples < 6) begin
            cp_read(A_SNAPSHOT + 13'(4 * $urandom_range(1023)), 1'b0, data, resp, ok, ar_cycle);
            read_state(state);
            if (state == S_BIST && snp_ready) fail("snp_ready high in state BIST");
            if (state == S_BIST) begin
                if (data !== 32'd0 || resp !== SLVERR)
                    fail($sformatf("SNAPSHOT read during BIST returned 0x%08x resp %0d", data, resp));
                samples = samples + 1;
            end
        end
        if (samples < 6) fail("BIST ended before the read-back checks");

        status = 32'h1;
        while (!status[1]) begin
            if (cycle - start > 40000) fail("BIST not done within 40,000 cycles");
            read_state(state);
            if (state == S_BIST && snp_ready) fail("snp_ready high in state BIST");
            reg_read(A_BIST_STATUS, status);
        end
        if (status !== 32'h2)
            fail($sformatf("BIST_STATUS 0x%08x at the end, FAIL bits 0x%04x", status, status[31:16]));
        print_figure("bist_cycles", cycle - bist_start);
        expect_read(A_PWR_STATUS, {28'd0, S_ON}, 32'h0000010F);
        expect_snp_ready(64);
        clear_history();

        // every track invalid until new snapshots
        while (smp_mode == SRC_PLAN && plan_i < plan_n - 2) @(negedge clk);
        if (smp_mode != SRC_PLAN) fail("stream ended before two symbols after BIST");
        wait_drain();
        run_case(SHORT_CASE, SHORT_SYMBOLS, 1'b1);

        // supply failure during a second test
        u_board.set_delays(50.0, 300.0);
        reg_write(A_BIST_CTRL, 32'd1);
        snp_block_from = cp_b_cycle + 8;
        wait_state(S_BIST, 2000);
        @(negedge clk);
        u_board.collapse();
        start = cycle;
        pwr_req_block_from = start + 10;
        fail_expect = 2;
        wait_cycles(12);
        fail_expect = 1;
        status = 32'h1;
        while (status[0]) begin
            if (cycle - start > 200) fail("BIST_STATUS.BUSY still set 200 cycles after the supply failed");
            reg_read(A_BIST_STATUS, status);
        end
        if (status !== 32'h0) fail($sformatf("BIST_STATUS 0x%08x after a supply failure during BIST", status));
        reg_read(A_PWR_STATUS, data);
        if (!(data[3:0] == S_FAIL || data[3:0] == S_OFF) || !data[8])
            fail($sformatf("PWR_STATUS 0x%08x after a supply failure during BIST", data));
        reg_write(A_PWR_CTRL, 32'd0);
        wait_state(S_OFF, 4000);
        cp_write(A_PWR_STATUS, 32'h00000100, 4'b0010, ok);
        expect_read(A_PWR_STATUS, {28'd0, S_OFF}, 32'h0000010F);
    endtask

    // ------------------------------------------------------------------------
    // Register map and protocol
    // ------------------------------------------------------------------------

    task automatic test_axi();
        reg [31:0] data;
        reg [31:0] value;
        reg [1:0]  resp;
        reg [3:0]  strb;
        reg        ok;
        reg [12:0] addr;
        integer    ar_cycle;
        reg [12:0] rw [0:4];
        watchdog_cycles = 120000;
        initial_reset();
        rw[0] = A_PWR_CTRL;
        rw[1] = A_TRK_CFG;
        rw[2] = A_NOISE;
        rw[3] = A_PROC_NOISE;
        rw[4] = A_INIT_COV;

        // reset values and the whole map
        check_all_registers();
        expect_read(A_PWR_STATUS, 32'd0, 32'hFFFFFFFF);
        expect_read(A_BIST_STATUS, 32'd0, 32'hFFFFFFFF);
        expect_read(A_SYMBOLS, 32'd0, 32'hFFFFFFFF);
        for (int a = 32'h2C; a < 32'h100; a += 4) reg_read(13'(a), data);
        reg_read(13'h01C, data);
        for (int a = 32'h200; a < 32'h1000; a += 32'h1FC) reg_read(13'(a), data);
        reg_read(13'hFFC, data);
        for (int i = 0; i < 8; i++) begin
            cp_read(A_SNAPSHOT + 13'(4 * $urandom_range(1023)), 1'b0, data, resp, ok, ar_cycle);
            if (resp !== OKAY) fail("SNAPSHOT read returned SLVERR with BIST idle");
        end

        // read and write with strobes, PWR_CTRL left off
        for (int i = 0; i < 40; i++) begin
            addr = (i % 5 == 0) ? A_BEAM + 13'(4 * $urandom_range(63)) : rw[1 + $urandom_range(3)];
            strb = (i < 10) ? 4'hF : 4'($urandom);
            cp_write(addr, $urandom, strb, ok);
            reg_read(addr, data);
        end
        for (int e = 0; e < 64; e++) begin
            reg_write(A_BEAM + 13'(4 * e), $urandom);
        end
        check_all_registers();

        // an idle write channel that shows a register's address writes nothing
        for (int i = 1; i < 5; i++) begin
            u_axi.awaddr = rw[i];
            u_axi.wdata = ~((i == 1) ? sh_trk_cfg : (i == 2) ? sh_noise : (i == 3) ? sh_proc_noise : sh_init_cov);
            u_axi.wstrb = 4'hF;
            wait_cycles(24);
        end
        u_axi.awaddr = A_BEAM + 13'(4 * $urandom_range(63));
        u_axi.wdata = $urandom;
        wait_cycles(24);
        check_all_registers();

        // writes that must be refused
        cp_write(A_ID, 32'hFFFFFFFF, 4'hF, ok);
        cp_write(A_BIST_STATUS, 32'hFFFFFFFF, 4'hF, ok);
        cp_write(A_SYMBOLS, 32'hFFFFFFFF, 4'hF, ok);
        cp_write(13'h01C, 32'hFFFFFFFF, 4'hF, ok);
        cp_write(13'h02C, 32'hFFFFFFFF, 4'hF, ok);
        cp_write(13'h200, 32'hFFFFFFFF, 4'hF, ok);
        cp_write(13'hFFC, 32'hFFFFFFFF, 4'hF, ok);
        cp_write(A_SNAPSHOT, 32'hFFFFFFFF, 4'hF, ok);
        cp_write(13'h1FFC, 32'hFFFFFFFF, 4'hF, ok);
        cp_write(A_PWR_STATUS, 32'hFFFFFEFF, 4'hF, ok);
        check_all_registers();
        expect_read(A_PWR_STATUS, 32'd0, 32'hFFFFFEFF);
        expect_read(A_BIST_STATUS, 32'd0, 32'hFFFFFFFF);

        // write and read presented together, AW and W in either order
        for (int i = 0; i < 4; i++) first_cycle_access(rw[1 + i], $urandom);
        for (int i = 1; i <= 4; i++) begin
            value = $urandom;
            cp_access(1'b1, 1'b0, 1'b1, A_NOISE, value, 4'hF, 0, i, 13'd0);
            expect_read(A_NOISE, value, 32'h0000FFFF);
            value = $urandom;
            cp_access(1'b1, 1'b0, 1'b1, A_INIT_COV, value, 4'hF, i, 0, 13'd0);
            expect_read(A_INIT_COV, value, 32'h0000FFFF);
        end

        // back-pressure on B and R with random traffic over the map
        u_axi.backpressure = 70;
        for (int i = 0; i < 300; i++) begin
            case ($urandom_range(4))
                0: addr = A_BEAM + 13'(4 * $urandom_range(63));
                1: addr = 13'(4 * $urandom_range(63));
                2: addr = 13'($urandom_range(8191)) & 13'h1FFC;
                default: addr = rw[1 + $urandom_range(3)];
            endcase
            if (addr == A_PWR_CTRL || addr == A_BIST_CTRL) addr = A_NOISE;
            if ($urandom_range(1) == 0) begin
                cp_write(addr, $urandom, 4'($urandom), ok);
            end else begin
                reg_read(addr, data);
            end
        end
        u_axi.backpressure = 0;
        check_all_registers();

        // symbol count with the trackers off
        plan_clear();
        plan_add(1'b1, 1'b1, 3, 0, RULE_ZERO);
        plan_add(1'b1, 1'b0, 2, 5, RULE_ZERO);
        plan_add(1'b1, 1'b0, 4, 0, RULE_ZERO);
        plan_gap_pct = 25;
        plan_start();
        wait_drain();
        wait_cycles(80);
        expect_read(A_SYMBOLS, 32'd3, 32'hFFFFFFFF);

        // PWR_STATUS.FAIL and its clear
        u_board.set_delays(50.0, 200.0);
        power_on();
        @(negedge clk);
        u_board.collapse();
        pwr_req_block_from = cycle + 10;
        snp_block_from = cycle + 12;
        fail_expect = 2;
        wait_cycles(12);
        fail_expect = 1;
        expect_read(A_PWR_STATUS, 32'h100, 32'hFFFFFEF0);
        reg_write(A_PWR_CTRL, 32'd0);
        cp_write(A_PWR_STATUS, 32'h00000100, 4'b0001, ok);
        cp_write(A_PWR_STATUS, 32'hFFFFFEFF, 4'b1111, ok);
        expect_read(A_PWR_STATUS, 32'h100, 32'h100);
        cp_write(A_PWR_STATUS, 32'h00000100, 4'b0010, ok);
        expect_read(A_PWR_STATUS, 32'h000, 32'hFFFFFFFF);
        print_figure("axi_transactions", u_axi.transactions);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        cycle = 0;
        watchdog_cycles = NEVER;
        bench_ready = 1'b0;
        finished = 1'b0;
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        smp_valid = 1'b0;
        smp_sos = 1'b0;
        smp_dmrs = 1'b0;
        smp_data = 96'd0;
        snp_valid = 1'b0;
        snp_data = 42'd0;
        case_name = "";
        n_smp = 0;
        n_snp = 0;
        n_cmb = 0;
        n_cfg = 0;
        n_sos = 0;
        smp_mode = SRC_IDLE;
        case_next = 0;
        case_end = 0;
        case_sc = 0;
        case_out_beats = 0;
        case_checked = 0;
        gap_pct = 0;
        gap_guard = 0;
        lead_junk = 0;
        sos_pointer = 0;
        plan_after_case = 1'b0;
        plan_n = 0;
        plan_i = 0;
        plan_beat = 0;
        plan_gap_pct = 0;
        plan_first_sos_cycle = -1;
        drv_rule = RULE_ANY;
        drv_case_idx = -1;
        last_beat_cycle = 0;
        snp_mode = SNP_IDLE;
        snp_next = 0;
        snp_end = 0;
        snp_hold = 1'b0;
        snp_accepted = 1'b0;
        list_n = 0;
        list_i = 0;
        list_after = -1;
        plan_driven = 0;
        random_snp_pct = 0;
        random_part = 0;
        accepted_total = 0;
        last_accept_cycle = 0;
        last_accept_track = 10'd0;
        cfg_active = 1'b0;
        cfg_next = 0;
        cfg_end = 0;
        bvalid_before = 1'b0;
        bvalid_rise_cycle = 0;
        case_origin = 0;
        rst_low_before = 1'b0;
        ctrl_low_before = 1'b0;
        rst_fall = 0;
        rst_rise = 0;
        ctrl_fall = 0;
        snp_block_from = NEVER;
        pwr_req_block_from = NEVER;
        axi_quiet_from = NEVER;
        axi_quiet_until = NEVER;
        out_tolerate_until = 0;
        phase_before = 1'b0;
        control_before = 42'd0;
        good_change_cycle = 0;
        good_before = 1'b0;
        // Counted from 0, so that snp_ready is not judged before the reset
        // has acted on a netlist started from a random state.
        good_low_cycles = 0;
        win_either = NEVER;
        win_zero = NEVER;
        win_end = NEVER;
        in_sym = 1'b0;
        in_pos = 0;
        in_k = 0;
        in_first = 1'b0;
        in_opt = 1'b0;
        sym_serial = 0;
        sym_min = 0;
        sym_max = 0;
        sym_known = 1'b1;
        rec_head = 0;
        rec_count = 0;
        out_beat = 0;
        latency = -1;
        latency_max = 0;
        subcarriers_out = 0;
        full_first_idx = -1;
        full_last_idx = -1;
        full_first_cycle = -1;
        full_done_cycle = -1;
        set_start = -1;
        case_last_beat_ns = 0.0;
        mini_on = 1'b0;
        readback_on = 1'b0;
        readback_count = 0;
        axi_noise_on = 1'b0;
        state_seen = 0;
        collision_before = 8'd0;
        collision_after = 8'd0;
        shadow_reset();
        mini_reset();
        clear_history();

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        verbose = $test$plusargs("verbose");
        mismatch_count = 0;
        if (!$value$plusargs("mismatches=%d", mismatch_limit)) mismatch_limit = 1;
        void'($urandom(seed));

        case (test_name)
            "workload", "burst", "straddle", "beam", "gaps", "reset_core", "reset_ctrl", "reset_min", "power",
            "bist", "axi", "tracker": bench_ready = 1'b1;
            default: fail({"unknown test ", test_name});
        endcase
    end

    // One process per run keeps each generated coroutine small
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "workload") begin test_workload(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "burst") begin test_burst(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "straddle") begin test_case_only("straddle"); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "beam") begin test_beam(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "tracker") begin test_tracker(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "gaps") begin test_gaps(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "reset_core") begin test_reset_core(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "reset_ctrl") begin test_reset_ctrl(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "reset_min") begin test_reset_min(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "power") begin test_power(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "bist") begin test_bist(); pass(); end end
    initial begin while (!bench_ready) @(negedge clk); if (test_name == "axi") begin test_axi(); pass(); end end

endmodule
