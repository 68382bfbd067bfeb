// ============================================================================
// ulc_clocking.v    Clock gates, reset synchronizers and reset generation
// ============================================================================
module ulc_clocking (
    input        clk,
    input        rst_n,
    input        ctrl_rst_n,
    input        test_mode,
    input        part_clock_enable,
    output       clk_ctrl,
    output [3:0] part_clk,
    output       ctrl_phase,
    output       ctrl_edge,
    output       core_rst_n,
    output       core_rst_n_next,
    output       control_rst_n
);

    localparam [3:0] CONTROL_RESET_EDGES = 4'd8;

    wire       core_sync_q;
    wire       ctrl_sync_q;

    reg        core_release;
    reg        divider_enable;
    reg        phase;
    reg  [3:0] control_edge_count;
    reg        control_release;

    // core reset
    ulc_sync u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_sync_q)
    );

    always @(posedge clk) begin
        core_release <= core_sync_q;
    end

    // control clock divider
    always @(posedge clk) begin
        if (!core_release) begin
            divider_enable <= 1'b0;
            phase          <= 1'b0;
        end else begin
            divider_enable <= !divider_enable;
            phase          <= !divider_enable;
        end
    end

    ulc_clock_gate u_ctrl_clock_gate (
        .clk         (clk),
        .enable      (divider_enable),
        .test_enable (test_mode),
        .gclk        (clk_ctrl)
    );

    // control reset, synchronized on clk, which runs during the core reset
    ulc_sync u_ctrl_reset_sync (
        .clk (clk),
        .d   (ctrl_rst_n),
        .q   (ctrl_sync_q)
    );

    // The control registers are reset only on clk_ctrl edges, so the reset is
    // held over eight of them after both the core reset and the synchronized
    // ctrl_rst_n end. The same register is the flag that forces isolation,
    // pwr_req and the AXI handshakes off.
    always @(posedge clk) begin
        if (!core_release || !ctrl_sync_q) begin
            control_edge_count <= 4'd0;
        end else if (divider_enable && control_edge_count != CONTROL_RESET_EDGES) begin
            control_edge_count <= control_edge_count + 4'd1;
        end
    end

    // The flag changes only on clk edges that are also clk_ctrl edges, except
    // when the core reset asserts, so the control outputs that it gates have a
    // full clk_ctrl period (a multicycle path in the SDC).
    always @(posedge clk) begin
        if (!core_sync_q) begin
            control_release <= 1'b0;
        end else if (divider_enable) begin
            control_release <= ctrl_sync_q && control_edge_count == CONTROL_RESET_EDGES;
        end
    end

    always @(posedge clk) begin
        if ($past(core_sync_q) && !$past(divider_enable)) begin
            assert (control_release == $past(control_release));
        end
    end

    // partition clock gates
    ulc_clock_gate u_part_clock_gate0 (
        .clk         (clk),
        .enable      (part_clock_enable),
        .test_enable (test_mode),
        .gclk        (part_clk[0])
    );

    ulc_clock_gate u_part_clock_gate1 (
        .clk         (clk),
        .enable      (part_clock_enable),
        .test_enable (test_mode),
        .gclk        (part_clk[1])
    );

    ulc_clock_gate u_part_clock_gate2 (
        .clk         (clk),
        .enable      (part_clock_enable),
        .test_enable (test_mode),
        .gclk        (part_clk[2])
    );

    ulc_clock_gate u_part_clock_gate3 (
        .clk         (clk),
        .enable      (part_clock_enable),
        .test_enable (test_mode),
        .gclk        (part_clk[3])
    );

    assign ctrl_phase      = phase;
    assign ctrl_edge       = divider_enable;
    assign core_rst_n      = core_release;
    assign core_rst_n_next = core_sync_q;
    assign control_rst_n   = control_release;

endmodule
