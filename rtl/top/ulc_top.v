// ============================================================================
// ulc_top.v    Top level of the uplink Doppler-tracking combiner
// ============================================================================
module ulc_top (
    input         clk,
    input         rst_n,
    input         ctrl_rst_n,
    input         smp_valid,
    input         smp_sos,
    input         smp_dmrs,
    input  [95:0] smp_data,
    input         snp_valid,
    output        snp_ready,
    input  [41:0] snp_data,
    output        cmb_valid,
    output        cmb_sos,
    output [63:0] cmb_data,
    input  [12:0] s_axi_awaddr,
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    input  [12:0] s_axi_araddr,
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,
    output        ctrl_phase,
    output        pwr_req,
    input         pwr_good,
    input         scan_en,
    input         test_mode,
    input  [19:0] scan_in,
    output [19:0] scan_out
);

    // clocks and resets
    wire         clk_ctrl;
    wire [3:0]   part_clk;
    wire         ctrl_edge;
    wire         core_rst_n;
    wire         core_rst_n_next;
    wire         control_rst_n;
    wire         part_clock_enable;
    wire         part_rst_n;

    // sample path
    wire         sos_beat;
    wire         sos_dmrs;
    wire         subcarrier_done;
    wire [767:0] read_bank;
    wire         lane_start;
    wire         lane_valid;
    wire [2:0]   lane_beat;
    wire         lane_first;
    wire         lane_dmrs;
    wire [3:0]   lane_subband;
    wire [31:0]  symbols;
    wire         xbar_valid;
    wire         xbar_first;
    wire [2:0]   xbar_beat;
    wire [3:0]   feed_valid;
    wire [3:0]   feed_sos;
    wire [3:0]   feed_dmrs;
    wire [11:0]  feed_beat;
    wire [15:0]  feed_subband;
    wire [95:0]  feed_sample0;
    wire [95:0]  feed_sample1;
    wire [63:0]  inv_mask;
    wire [255:0] result;

    // snapshot path
    wire [3:0]   fwd_valid;
    wire [31:0]  fwd_track;
    wire [127:0] fwd_meas;
    wire         credits_idle;
    wire         snapshot_enable;
    wire         snapshot_request;
    wire [9:0]   snapshot_address;
    wire         snapshot_done;
    wire [31:0]  snapshot_data;

    // control
    wire         power_on;
    wire         fail_clear;
    wire         bist_start;
    wire         table_write;
    wire [5:0]   table_entry;
    wire [3:0]   cfg_spacing;
    wire [1:0]   cfg_shift;
    wire [15:0]  cfg_noise;
    wire [15:0]  cfg_q_h;
    wire [15:0]  cfg_q_dh;
    wire [15:0]  cfg_p_dh;
    wire [319:0] beam_pending;
    wire [3:0]   power_state;
    wire         power_fail;
    wire         power_good;
    wire         result_enable;
    wire         status_enable;

    // memory BIST
    wire         bist_request;
    wire         bist_complete;
    wire         part_bist_start;
    wire [31:0]  bist_status;
    wire         buffer_bist_select;
    wire [3:0]   buffer_bist_ce;
    wire [3:0]   buffer_bist_we;
    wire [31:0]  buffer_bist_addr;
    wire [127:0] buffer_bist_wdata;
    wire [127:0] buffer_rdata;

    // partition outputs before and after the clamps
    wire [127:0] part_res_data0;
    wire [127:0] part_res_data1;
    wire [3:0]   part_part_ready;
    wire [3:0]   part_snp_issue;
    wire [3:0]   part_bist_done;
    wire [11:0]  part_bist_fail;
    wire [15:0]  part_scan_out;
    wire [3:0]   part_ready;
    wire [3:0]   snp_issue;
    wire [3:0]   bist_done;
    wire [11:0]  bist_fail;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    ulc_clocking u_clocking (
        .clk               (clk),
        .rst_n             (rst_n),
        .ctrl_rst_n        (ctrl_rst_n),
        .test_mode         (test_mode),
        .part_clock_enable (part_clock_enable),
        .clk_ctrl          (clk_ctrl),
        .part_clk          (part_clk),
        .ctrl_phase        (ctrl_phase),
        .ctrl_edge         (ctrl_edge),
        .core_rst_n        (core_rst_n),
        .core_rst_n_next   (core_rst_n_next),
        .control_rst_n     (control_rst_n)
    );

    // ========================================================================
    // Sample path
    // ========================================================================
    ulc_sample_in u_sample_in (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .smp_valid       (smp_valid),
        .smp_sos         (smp_sos),
        .smp_dmrs        (smp_dmrs),
        .smp_data        (smp_data),
        .sos_beat        (sos_beat),
        .sos_dmrs        (sos_dmrs),
        .subcarrier_done (subcarrier_done),
        .read_bank       (read_bank)
    );

    ulc_sequencer u_sequencer (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .control_rst_n    (control_rst_n),
        .sos_beat         (sos_beat),
        .sos_dmrs         (sos_dmrs),
        .subcarrier_done  (subcarrier_done),
        .lane_start       (lane_start),
        .lane_valid       (lane_valid),
        .lane_beat        (lane_beat),
        .lane_first       (lane_first),
        .lane_dmrs        (lane_dmrs),
        .lane_subband     (lane_subband),
        .symbols          (symbols)
    );

    ulc_crossbar u_crossbar (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .control_rst_n    (control_rst_n),
        .table_write      (table_write),
        .table_entry      (table_entry),
        .beam_pending     (beam_pending),
        .sos_beat         (sos_beat),
        .sos_dmrs         (sos_dmrs),
        .lane_start       (lane_start),
        .lane_valid       (lane_valid),
        .lane_beat        (lane_beat),
        .lane_first       (lane_first),
        .lane_dmrs        (lane_dmrs),
        .lane_subband     (lane_subband),
        .read_bank        (read_bank),
        .xbar_valid       (xbar_valid),
        .xbar_first       (xbar_first),
        .xbar_beat        (xbar_beat),
        .feed_valid       (feed_valid),
        .feed_sos         (feed_sos),
        .feed_dmrs        (feed_dmrs),
        .feed_beat        (feed_beat),
        .feed_subband     (feed_subband),
        .feed_sample0     (feed_sample0),
        .feed_sample1     (feed_sample1),
        .inv_mask         (inv_mask)
    );

    ulc_collect u_collect (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .xbar_valid (xbar_valid),
        .xbar_first (xbar_first),
        .xbar_beat  (xbar_beat),
        .result     (result),
        .cmb_valid  (cmb_valid),
        .cmb_sos    (cmb_sos),
        .cmb_data   (cmb_data)
    );

    // ========================================================================
    // Snapshot path
    // ========================================================================
    ulc_snapshot_path u_snapshot_path (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .core_rst_n_next   (core_rst_n_next),
        .snp_valid         (snp_valid),
        .snp_ready         (snp_ready),
        .snp_data          (snp_data),
        .snapshot_enable   (snapshot_enable),
        .part_rst_n        (part_rst_n),
        .snp_issue         (snp_issue),
        .fwd_valid         (fwd_valid),
        .fwd_track         (fwd_track),
        .fwd_meas          (fwd_meas),
        .credits_idle      (credits_idle),
        .read_request      (snapshot_request),
        .read_address      (snapshot_address),
        .read_done         (snapshot_done),
        .read_data         (snapshot_data),
        .bist_select       (buffer_bist_select),
        .bist_ce           (buffer_bist_ce),
        .bist_we           (buffer_bist_we),
        .bist_addr         (buffer_bist_addr),
        .bist_wdata        (buffer_bist_wdata),
        .buffer_rdata      (buffer_rdata)
    );

    // ========================================================================
    // Control, power and BIST
    // ========================================================================
    ulc_axi_regs u_axi_regs (
        .clk_ctrl         (clk_ctrl),
        .control_rst_n    (control_rst_n),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .power_on         (power_on),
        .fail_clear       (fail_clear),
        .bist_start       (bist_start),
        .table_write      (table_write),
        .table_entry      (table_entry),
        .cfg_spacing      (cfg_spacing),
        .cfg_shift        (cfg_shift),
        .cfg_noise        (cfg_noise),
        .cfg_q_h          (cfg_q_h),
        .cfg_q_dh         (cfg_q_dh),
        .cfg_p_dh         (cfg_p_dh),
        .beam_pending     (beam_pending),
        .power_state      (power_state),
        .power_fail       (power_fail),
        .power_good       (power_good),
        .bist_status      (bist_status),
        .symbols          (symbols),
        .snapshot_request (snapshot_request),
        .snapshot_address (snapshot_address),
        .snapshot_done    (snapshot_done),
        .snapshot_data    (snapshot_data)
    );

    ulc_power_ctrl u_power_ctrl (
        .clk               (clk),
        .clk_ctrl          (clk_ctrl),
        .core_rst_n        (core_rst_n),
        .control_rst_n     (control_rst_n),
        .ctrl_edge         (ctrl_edge),
        .test_mode         (test_mode),
        .pwr_good          (pwr_good),
        .pwr_req           (pwr_req),
        .power_on          (power_on),
        .fail_clear        (fail_clear),
        .bist_request      (bist_request),
        .bist_complete     (bist_complete),
        .parts_ready       (&part_ready),
        .credits_idle      (credits_idle),
        .power_state       (power_state),
        .power_fail        (power_fail),
        .power_good        (power_good),
        .part_clock_enable (part_clock_enable),
        .part_rst_n        (part_rst_n),
        .result_enable     (result_enable),
        .status_enable     (status_enable),
        .snapshot_enable   (snapshot_enable)
    );

    ulc_top_bist u_top_bist (
        .clk                (clk),
        .clk_ctrl           (clk_ctrl),
        .core_rst_n         (core_rst_n),
        .control_rst_n      (control_rst_n),
        .start_write        (bist_start),
        .power_state        (power_state),
        .bist_request       (bist_request),
        .bist_complete      (bist_complete),
        .part_bist_start    (part_bist_start),
        .part_bist_done     (bist_done),
        .part_bist_fail     (bist_fail),
        .buffer_bist_select (buffer_bist_select),
        .buffer_bist_ce     (buffer_bist_ce),
        .buffer_bist_we     (buffer_bist_we),
        .buffer_bist_addr   (buffer_bist_addr),
        .buffer_bist_wdata  (buffer_bist_wdata),
        .buffer_rdata       (buffer_rdata),
        .bist_status        (bist_status)
    );

    // ========================================================================
    // Partition 0
    // ========================================================================
    ulc_part u_part0 (
        .clk          (part_clk[0]),
        .rst_n        (part_rst_n),
        .feed_valid   (feed_valid[0]),
        .feed_sos     (feed_sos[0]),
        .feed_dmrs    (feed_dmrs[0]),
        .feed_beat    (feed_beat[2:0]),
        .feed_subband (feed_subband[3:0]),
        .feed_sample0 (feed_sample0[23:0]),
        .feed_sample1 (feed_sample1[23:0]),
        .inv_mask     (inv_mask[15:0]),
        .snp_valid    (fwd_valid[0]),
        .snp_track    (fwd_track[7:0]),
        .snp_meas     (fwd_meas[31:0]),
        .snp_issue    (part_snp_issue[0]),
        .cfg_spacing  (cfg_spacing),
        .cfg_shift    (cfg_shift),
        .cfg_noise    (cfg_noise),
        .cfg_q_h      (cfg_q_h),
        .cfg_q_dh     (cfg_q_dh),
        .cfg_p_dh     (cfg_p_dh),
        .res_data0    (part_res_data0[31:0]),
        .res_data1    (part_res_data1[31:0]),
        .part_ready   (part_part_ready[0]),
        .bist_start   (part_bist_start),
        .bist_done    (part_bist_done[0]),
        .bist_fail    (part_bist_fail[2:0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (part_scan_out[3:0])
    );

    ulc_clamp #(
        .WIDTH (64)
    ) u_result_clamp0 (
        .d      ({part_res_data0[31:0], part_res_data1[31:0]}),
        .enable (result_enable),
        .q      (result[63:0])
    );

    ulc_clamp #(
        .WIDTH (10)
    ) u_status_clamp0 (
        .d      ({part_scan_out[3:0], part_bist_fail[2:0], part_bist_done[0], part_snp_issue[0], part_part_ready[0]}),
        .enable (status_enable),
        .q      ({scan_out[3:0], bist_fail[2:0], bist_done[0], snp_issue[0], part_ready[0]})
    );

    // ========================================================================
    // Partition 1
    // ========================================================================
    ulc_part u_part1 (
        .clk          (part_clk[1]),
        .rst_n        (part_rst_n),
        .feed_valid   (feed_valid[1]),
        .feed_sos     (feed_sos[1]),
        .feed_dmrs    (feed_dmrs[1]),
        .feed_beat    (feed_beat[5:3]),
        .feed_subband (feed_subband[7:4]),
        .feed_sample0 (feed_sample0[47:24]),
        .feed_sample1 (feed_sample1[47:24]),
        .inv_mask     (inv_mask[31:16]),
        .snp_valid    (fwd_valid[1]),
        .snp_track    (fwd_track[15:8]),
        .snp_meas     (fwd_meas[63:32]),
        .snp_issue    (part_snp_issue[1]),
        .cfg_spacing  (cfg_spacing),
        .cfg_shift    (cfg_shift),
        .cfg_noise    (cfg_noise),
        .cfg_q_h      (cfg_q_h),
        .cfg_q_dh     (cfg_q_dh),
        .cfg_p_dh     (cfg_p_dh),
        .res_data0    (part_res_data0[63:32]),
        .res_data1    (part_res_data1[63:32]),
        .part_ready   (part_part_ready[1]),
        .bist_start   (part_bist_start),
        .bist_done    (part_bist_done[1]),
        .bist_fail    (part_bist_fail[5:3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (part_scan_out[7:4])
    );

    ulc_clamp #(
        .WIDTH (64)
    ) u_result_clamp1 (
        .d      ({part_res_data0[63:32], part_res_data1[63:32]}),
        .enable (result_enable),
        .q      (result[127:64])
    );

    ulc_clamp #(
        .WIDTH (10)
    ) u_status_clamp1 (
        .d      ({part_scan_out[7:4], part_bist_fail[5:3], part_bist_done[1], part_snp_issue[1], part_part_ready[1]}),
        .enable (status_enable),
        .q      ({scan_out[7:4], bist_fail[5:3], bist_done[1], snp_issue[1], part_ready[1]})
    );

    // ========================================================================
    // Partition 2
    // ========================================================================
    ulc_part u_part2 (
        .clk          (part_clk[2]),
        .rst_n        (part_rst_n),
        .feed_valid   (feed_valid[2]),
        .feed_sos     (feed_sos[2]),
        .feed_dmrs    (feed_dmrs[2]),
        .feed_beat    (feed_beat[8:6]),
        .feed_subband (feed_subband[11:8]),
        .feed_sample0 (feed_sample0[71:48]),
        .feed_sample1 (feed_sample1[71:48]),
        .inv_mask     (inv_mask[47:32]),
        .snp_valid    (fwd_valid[2]),
        .snp_track    (fwd_track[23:16]),
        .snp_meas     (fwd_meas[95:64]),
        .snp_issue    (part_snp_issue[2]),
        .cfg_spacing  (cfg_spacing),
        .cfg_shift    (cfg_shift),
        .cfg_noise    (cfg_noise),
        .cfg_q_h      (cfg_q_h),
        .cfg_q_dh     (cfg_q_dh),
        .cfg_p_dh     (cfg_p_dh),
        .res_data0    (part_res_data0[95:64]),
        .res_data1    (part_res_data1[95:64]),
        .part_ready   (part_part_ready[2]),
        .bist_start   (part_bist_start),
        .bist_done    (part_bist_done[2]),
        .bist_fail    (part_bist_fail[8:6]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (part_scan_out[11:8])
    );

    ulc_clamp #(
        .WIDTH (64)
    ) u_result_clamp2 (
        .d      ({part_res_data0[95:64], part_res_data1[95:64]}),
        .enable (result_enable),
        .q      (result[191:128])
    );

    ulc_clamp #(
        .WIDTH (10)
    ) u_status_clamp2 (
        .d      ({part_scan_out[11:8], part_bist_fail[8:6], part_bist_done[2], part_snp_issue[2], part_part_ready[2]}),
        .enable (status_enable),
        .q      ({scan_out[11:8], bist_fail[8:6], bist_done[2], snp_issue[2], part_ready[2]})
    );

    // ========================================================================
    // Partition 3
    // ========================================================================
    ulc_part u_part3 (
        .clk          (part_clk[3]),
        .rst_n        (part_rst_n),
        .feed_valid   (feed_valid[3]),
        .feed_sos     (feed_sos[3]),
        .feed_dmrs    (feed_dmrs[3]),
        .feed_beat    (feed_beat[11:9]),
        .feed_subband (feed_subband[15:12]),
        .feed_sample0 (feed_sample0[95:72]),
        .feed_sample1 (feed_sample1[95:72]),
        .inv_mask     (inv_mask[63:48]),
        .snp_valid    (fwd_valid[3]),
        .snp_track    (fwd_track[31:24]),
        .snp_meas     (fwd_meas[127:96]),
        .snp_issue    (part_snp_issue[3]),
        .cfg_spacing  (cfg_spacing),
        .cfg_shift    (cfg_shift),
        .cfg_noise    (cfg_noise),
        .cfg_q_h      (cfg_q_h),
        .cfg_q_dh     (cfg_q_dh),
        .cfg_p_dh     (cfg_p_dh),
        .res_data0    (part_res_data0[127:96]),
        .res_data1    (part_res_data1[127:96]),
        .part_ready   (part_part_ready[3]),
        .bist_start   (part_bist_start),
        .bist_done    (part_bist_done[3]),
        .bist_fail    (part_bist_fail[11:9]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (part_scan_out[15:12])
    );

    ulc_clamp #(
        .WIDTH (64)
    ) u_result_clamp3 (
        .d      ({part_res_data0[127:96], part_res_data1[127:96]}),
        .enable (result_enable),
        .q      (result[255:192])
    );

    ulc_clamp #(
        .WIDTH (10)
    ) u_status_clamp3 (
        .d      ({part_scan_out[15:12], part_bist_fail[11:9], part_bist_done[3], part_snp_issue[3], part_part_ready[3]}),
        .enable (status_enable),
        .q      ({scan_out[15:12], bist_fail[11:9], bist_done[3], snp_issue[3], part_ready[3]})
    );

    // The top's own chains are stitched after placement.
    assign scan_out[19:16] = 4'd0;

endmodule
