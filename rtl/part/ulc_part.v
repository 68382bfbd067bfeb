// ============================================================================
// ulc_part.v    Tracker partition of four users and 256 tracks
// ============================================================================
module ulc_part #(
    parameter TRK_MULTS = 3
) (
    input         clk,
    input         rst_n,
    input         feed_valid,
    input         feed_sos,
    input         feed_dmrs,
    input  [2:0]  feed_beat,
    input  [3:0]  feed_subband,
    input  [23:0] feed_sample0,
    input  [23:0] feed_sample1,
    input  [15:0] inv_mask,
    input         snp_valid,
    input  [7:0]  snp_track,
    input  [31:0] snp_meas,
    output        snp_issue,
    input  [3:0]  cfg_spacing,
    input  [1:0]  cfg_shift,
    input  [15:0] cfg_noise,
    input  [15:0] cfg_q_h,
    input  [15:0] cfg_q_dh,
    input  [15:0] cfg_p_dh,
    output [31:0] res_data0,
    output [31:0] res_data1,
    output        part_ready,
    input         bist_start,
    output        bist_done,
    output [2:0]  bist_fail,
    input         scan_en,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    // ========================================================================
    // Input registers
    // ========================================================================
    reg        reset_n;
    reg        feed_valid_reg;
    reg        feed_sos_reg;
    reg        feed_dmrs_reg;
    reg [2:0]  feed_beat_reg;
    reg [3:0]  feed_subband_reg;
    reg [23:0] feed_sample0_reg;
    reg [23:0] feed_sample1_reg;
    reg [15:0] inv_mask_reg;
    reg        snp_valid_reg;
    reg [7:0]  snp_track_reg;
    reg [31:0] snp_meas_reg;
    reg [3:0]  cfg_spacing_reg;
    reg [1:0]  cfg_shift_reg;
    reg [15:0] cfg_noise_reg;
    reg [15:0] cfg_q_h_reg;
    reg [15:0] cfg_q_dh_reg;
    reg [15:0] cfg_p_dh_reg;
    reg        bist_start_reg;

    // reset register
    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // control inputs
    always @(posedge clk) begin
        if (!reset_n) begin
            feed_valid_reg <= 1'b0;
            feed_sos_reg   <= 1'b0;
            snp_valid_reg  <= 1'b0;
            bist_start_reg <= 1'b0;
        end else begin
            feed_valid_reg <= feed_valid;
            feed_sos_reg   <= feed_sos;
            snp_valid_reg  <= snp_valid;
            bist_start_reg <= bist_start;
        end
    end

    // data and settings
    // A spacing of 0 is taken as 1 here as well as in the register block.
    always @(posedge clk) begin
        feed_dmrs_reg    <= feed_dmrs;
        feed_beat_reg    <= feed_beat;
        feed_subband_reg <= feed_subband;
        feed_sample0_reg <= feed_sample0;
        feed_sample1_reg <= feed_sample1;
        inv_mask_reg     <= inv_mask;
        snp_track_reg    <= snp_track;
        snp_meas_reg     <= snp_meas;
        cfg_spacing_reg  <= (cfg_spacing == 4'd0) ? 4'd1 : cfg_spacing;
        cfg_shift_reg    <= cfg_shift;
        cfg_noise_reg    <= cfg_noise;
        cfg_q_h_reg      <= cfg_q_h;
        cfg_q_dh_reg     <= cfg_q_dh;
        cfg_p_dh_reg     <= cfg_p_dh;
    end

    // ========================================================================
    // Symbol start and bank select
    // ========================================================================
    reg        lane_bank;
    reg        lane_bank_delay;
    reg  [3:0] symbol_k;

    wire       start;
    wire       start_dmrs;
    wire       lane_bank_now;

    // start strobe
    // A symbol starts a fixed delay after its smp_sos beat, whatever gaps its
    // first subcarrier has. The lanes of the symbol before are done by then,
    // and its first lane beat comes in that cycle at the earliest, so the
    // banks swap at the start. The tracker classes updates and beam changes
    // by the start, and the sweep of the next symbol's weights begins there.
    assign start         = feed_sos_reg;
    assign start_dmrs    = start & feed_dmrs_reg;
    assign lane_bank_now = lane_bank ^ start;

    // lane bank and symbol count
    always @(posedge clk) begin
        if (!reset_n) begin
            lane_bank <= 1'b0;
            symbol_k  <= 4'd0;
        end else if (start) begin
            lane_bank <= !lane_bank;
            if (feed_dmrs_reg) begin
                symbol_k <= 4'd0;
            end else if (symbol_k != 4'd15) begin
                symbol_k <= symbol_k + 4'd1;
            end
        end
    end

    // bank of the read data
    always @(posedge clk) begin
        lane_bank_delay <= lane_bank_now;
    end

    // ========================================================================
    // Memories
    // ========================================================================
    // BIST select
    wire         bist_mode;

    // state SRAM
    wire         state_ce;
    wire         state_we;
    wire [7:0]   state_addr;
    wire [127:0] state_wdata;
    wire [127:0] state_rdata;
    wire         state_bist_ce;
    wire         state_bist_we;
    wire [7:0]   state_bist_addr;
    wire [127:0] state_bist_wdata;

    // weight bank 0
    wire         bank0_ce;
    wire         bank0_we;
    wire [6:0]   bank0_addr;
    wire [63:0]  bank0_wdata;
    wire [63:0]  bank0_rdata;
    wire         bank0_bist_ce;
    wire         bank0_bist_we;
    wire [6:0]   bank0_bist_addr;
    wire [63:0]  bank0_bist_wdata;

    // weight bank 1
    wire         bank1_ce;
    wire         bank1_we;
    wire [6:0]   bank1_addr;
    wire [63:0]  bank1_wdata;
    wire [63:0]  bank1_rdata;
    wire         bank1_bist_ce;
    wire         bank1_bist_we;
    wire [6:0]   bank1_bist_addr;
    wire [63:0]  bank1_bist_wdata;

    ulc_sram_256x128 u_state_sram (
        .clk        (clk),
        .ce         (state_ce),
        .we         (state_we),
        .addr       (state_addr),
        .wdata      (state_wdata),
        .rdata      (state_rdata),
        .bist_sel   (bist_mode),
        .bist_ce    (state_bist_ce),
        .bist_we    (state_bist_we),
        .bist_addr  (state_bist_addr),
        .bist_wdata (state_bist_wdata)
    );

    ulc_sram_128x64 u_weight_bank0 (
        .clk        (clk),
        .ce         (bank0_ce),
        .we         (bank0_we),
        .addr       (bank0_addr),
        .wdata      (bank0_wdata),
        .rdata      (bank0_rdata),
        .bist_sel   (bist_mode),
        .bist_ce    (bank0_bist_ce),
        .bist_we    (bank0_bist_we),
        .bist_addr  (bank0_bist_addr),
        .bist_wdata (bank0_bist_wdata)
    );

    ulc_sram_128x64 u_weight_bank1 (
        .clk        (clk),
        .ce         (bank1_ce),
        .we         (bank1_we),
        .addr       (bank1_addr),
        .wdata      (bank1_wdata),
        .rdata      (bank1_rdata),
        .bist_sel   (bist_mode),
        .bist_ce    (bank1_bist_ce),
        .bist_we    (bank1_bist_we),
        .bist_addr  (bank1_bist_addr),
        .bist_wdata (bank1_bist_wdata)
    );

    // ========================================================================
    // Tracker, extrapolator and weight writer
    // ========================================================================
    // issue and sweep
    wire        issue;
    wire        state_port_free;
    wire        sweep_read;
    wire [7:0]  sweep_track;
    wire        sweep_in_flight;
    wire        sweep_valid_bit;
    wire        sweep_updated_bit;
    wire [7:0]  issue_track;

    // update weight request
    wire        update_valid;
    wire        update_next;
    wire [31:0] update_h;
    wire [31:0] update_dh;
    wire [4:0]  update_m;
    wire [7:0]  update_track;
    wire        update_bank;
    wire        update_drop;

    // weight bank requests
    wire        request_valid;
    wire [6:0]  request_word;
    wire        request_lane;
    wire        request_bank;
    wire [19:0] write_weight;

    // bank clear
    wire        clear_busy;
    wire        clear_done;

    ulc_tracker #(
        .TRK_MULTS (TRK_MULTS)
    ) u_tracker (
        .clk               (clk),
        .rst_n             (reset_n),
        .snp_valid         (snp_valid_reg),
        .snp_track         (snp_track_reg),
        .snp_meas          (snp_meas_reg),
        .issue             (issue),
        .spacing           (cfg_spacing_reg),
        .noise             (cfg_noise_reg),
        .q_h               (cfg_q_h_reg),
        .q_dh              (cfg_q_dh_reg),
        .p_dh              (cfg_p_dh_reg),
        .start             (start),
        .start_dmrs        (start_dmrs),
        .inv_mask          (inv_mask_reg),
        .symbol_k          (symbol_k),
        .idle_bank         (!lane_bank),
        .state_ce          (state_ce),
        .state_we          (state_we),
        .state_addr        (state_addr),
        .state_wdata       (state_wdata),
        .state_rdata       (state_rdata),
        .state_port_free   (state_port_free),
        .sweep_read        (sweep_read),
        .sweep_track       (sweep_track),
        .sweep_in_flight   (sweep_in_flight),
        .sweep_valid_bit   (sweep_valid_bit),
        .sweep_updated_bit (sweep_updated_bit),
        .issue_track       (issue_track),
        .update_valid      (update_valid),
        .update_next       (update_next),
        .update_h          (update_h),
        .update_dh         (update_dh),
        .update_m          (update_m),
        .update_track      (update_track),
        .update_bank       (update_bank),
        .update_drop       (update_drop)
    );

    ulc_extrap u_extrap (
        .clk               (clk),
        .rst_n             (reset_n),
        .start             (start),
        .symbol_k          (symbol_k),
        .spacing           (cfg_spacing_reg),
        .idle_bank         (!lane_bank),
        .clear_busy        (clear_busy),
        .state_port_free   (state_port_free),
        .state_rdata       (state_rdata[127:64]),
        .sweep_read        (sweep_read),
        .sweep_track       (sweep_track),
        .sweep_in_flight   (sweep_in_flight),
        .sweep_valid_bit   (sweep_valid_bit),
        .sweep_updated_bit (sweep_updated_bit),
        .issue             (issue),
        .issue_track       (issue_track),
        .update_valid      (update_valid),
        .update_next       (update_next),
        .update_h          (update_h),
        .update_dh         (update_dh),
        .update_m          (update_m),
        .update_track      (update_track),
        .update_bank       (update_bank),
        .update_drop       (update_drop),
        .request_valid     (request_valid),
        .request_word      (request_word),
        .request_lane      (request_lane),
        .request_bank      (request_bank),
        .write_weight      (write_weight)
    );

    ulc_weight_writer u_weight_writer (
        .clk           (clk),
        .rst_n         (reset_n),
        .lane_read     (feed_valid_reg),
        .lane_addr     ({feed_subband_reg, feed_beat_reg}),
        .lane_bank     (lane_bank_now),
        .request_valid (request_valid),
        .request_word  (request_word),
        .request_lane  (request_lane),
        .request_bank  (request_bank),
        .write_weight  (write_weight),
        .bank0_rdata   (bank0_rdata),
        .bank1_rdata   (bank1_rdata),
        .bank0_ce      (bank0_ce),
        .bank0_we      (bank0_we),
        .bank0_addr    (bank0_addr),
        .bank0_wdata   (bank0_wdata),
        .bank1_ce      (bank1_ce),
        .bank1_we      (bank1_we),
        .bank1_addr    (bank1_addr),
        .bank1_wdata   (bank1_wdata),
        .clear_busy    (clear_busy),
        .clear_done    (clear_done)
    );

    // ========================================================================
    // MAC lanes
    // ========================================================================
    wire [63:0] lane_word;
    wire        lane_first;
    wire [31:0] lane0_result;
    wire [31:0] lane1_result;
    wire [15:0] symbol_mask_now;
    wire [19:0] lane0_weight;
    wire [19:0] lane1_weight;

    reg  [15:0] symbol_mask;
    reg         lane0_masked;
    reg         lane1_masked;

    // bank word and first beat
    assign lane_word  = lane_bank_delay ? bank1_rdata : bank0_rdata;
    assign lane_first = (feed_beat_reg[1:0] == 2'd0);

    // symbol weight mask
    // Slots whose beam changed at the symbol's start read a zero weight for
    // the whole symbol, because its bank was written for the old beam.
    assign symbol_mask_now = start ? inv_mask_reg : symbol_mask;

    always @(posedge clk) begin
        if (!reset_n) begin
            symbol_mask <= 16'd0;
        end else if (start) begin
            symbol_mask <= inv_mask_reg;
        end
    end

    // lane weight masks
    // The lanes use a zero weight, the cleared value, while the banks are
    // cleared. Their ports write then, so a lane read returns the old word.
    always @(posedge clk) begin
        lane0_masked <= symbol_mask_now[{feed_beat_reg[2], 1'b0, feed_beat_reg[1:0]}] | clear_busy;
        lane1_masked <= symbol_mask_now[{feed_beat_reg[2], 1'b1, feed_beat_reg[1:0]}] | clear_busy;
    end

    // lane weights
    assign lane0_weight = lane0_masked ? 20'd0 : lane_word[19:0];
    assign lane1_weight = lane1_masked ? 20'd0 : lane_word[39:20];

    ulc_mac_lane u_lane0 (
        .clk    (clk),
        .rst_n  (reset_n),
        .sample (feed_sample0_reg),
        .first  (lane_first),
        .weight (lane0_weight),
        .shift  (cfg_shift_reg),
        .result (lane0_result)
    );

    ulc_mac_lane u_lane1 (
        .clk    (clk),
        .rst_n  (reset_n),
        .sample (feed_sample1_reg),
        .first  (lane_first),
        .weight (lane1_weight),
        .shift  (cfg_shift_reg),
        .result (lane1_result)
    );

    // ========================================================================
    // BIST
    // ========================================================================
    wire       bist_engine_done;
    wire [2:0] bist_engine_fail;

    ulc_part_bist u_bist (
        .clk         (clk),
        .rst_n       (reset_n),
        .start       (bist_start_reg),
        .bist_mode   (bist_mode),
        .done        (bist_engine_done),
        .fail        (bist_engine_fail),
        .state_ce    (state_bist_ce),
        .state_we    (state_bist_we),
        .state_addr  (state_bist_addr),
        .state_wdata (state_bist_wdata),
        .state_rdata (state_rdata),
        .bank0_ce    (bank0_bist_ce),
        .bank0_we    (bank0_bist_we),
        .bank0_addr  (bank0_bist_addr),
        .bank0_wdata (bank0_bist_wdata),
        .bank0_rdata (bank0_rdata),
        .bank1_ce    (bank1_bist_ce),
        .bank1_we    (bank1_bist_we),
        .bank1_addr  (bank1_bist_addr),
        .bank1_wdata (bank1_bist_wdata),
        .bank1_rdata (bank1_rdata)
    );

    // ========================================================================
    // Output registers
    // ========================================================================
    reg        snp_issue_reg;
    reg [31:0] res_data0_reg;
    reg [31:0] res_data1_reg;
    reg        part_ready_reg;
    reg        bist_done_reg;
    reg [2:0]  bist_fail_reg;

    // control outputs
    always @(posedge clk) begin
        if (!reset_n) begin
            snp_issue_reg  <= 1'b0;
            part_ready_reg <= 1'b0;
            bist_done_reg  <= 1'b0;
            bist_fail_reg  <= 3'd0;
        end else begin
            snp_issue_reg  <= issue;
            part_ready_reg <= clear_done & !bist_mode;
            bist_done_reg  <= bist_engine_done;
            bist_fail_reg  <= bist_engine_fail;
        end
    end

    // lane results
    always @(posedge clk) begin
        res_data0_reg <= lane0_result;
        res_data1_reg <= lane1_result;
    end

    // output ports
    assign snp_issue  = snp_issue_reg;
    assign res_data0  = res_data0_reg;
    assign res_data1  = res_data1_reg;
    assign part_ready = part_ready_reg;
    assign bist_done  = bist_done_reg;
    assign bist_fail  = bist_fail_reg;

    // The partition's chains are stitched after placement.
    assign scan_out = 4'd0;

endmodule
