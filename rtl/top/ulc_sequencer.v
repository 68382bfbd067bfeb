// ============================================================================
// ulc_sequencer.v    Subcarrier, subband and lane beat sequencing
// ============================================================================
module ulc_sequencer (
    input             clk,
    input             core_rst_n,
    input             control_rst_n,
    input             sos_beat,
    input             sos_dmrs,
    input             subcarrier_done,
    output            lane_start,
    output reg        lane_valid,
    output reg [2:0]  lane_beat,
    output reg        lane_first,
    output reg        lane_dmrs,
    output reg [3:0]  lane_subband,
    output reg [31:0] symbols
);

    localparam [7:0] SUBBAND_LAST = 8'd204;
    localparam [3:0] SUBBAND_MAX  = 4'd15;

    reg       fill_first;
    reg       fill_dmrs;
    reg [3:0] fill_subband;
    reg [7:0] fill_offset;

    // subcarrier being staged
    always @(posedge clk) begin
        if (!core_rst_n) begin
            fill_first   <= 1'b0;
            fill_dmrs    <= 1'b0;
            fill_subband <= 4'd0;
            fill_offset  <= 8'd0;
        end else if (sos_beat) begin
            fill_first   <= 1'b1;
            fill_dmrs    <= sos_dmrs;
            fill_subband <= 4'd0;
            fill_offset  <= 8'd0;
        end else if (subcarrier_done) begin
            fill_first <= 1'b0;
            if (fill_offset == SUBBAND_LAST) begin
                fill_offset <= 8'd0;
                if (fill_subband != SUBBAND_MAX) begin
                    fill_subband <= fill_subband + 4'd1;
                end
            end else begin
                fill_offset <= fill_offset + 8'd1;
            end
        end
    end

    // lane beats
    assign lane_start = subcarrier_done;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            lane_valid   <= 1'b0;
            lane_beat    <= 3'd0;
            lane_first   <= 1'b0;
            lane_dmrs    <= 1'b0;
            lane_subband <= 4'd0;
        end else if (subcarrier_done) begin
            lane_valid   <= 1'b1;
            lane_beat    <= 3'd0;
            lane_first   <= fill_first;
            lane_dmrs    <= fill_dmrs;
            lane_subband <= fill_subband;
        end else if (lane_valid) begin
            lane_beat <= lane_beat + 3'd1;
            if (lane_beat == 3'd7) begin
                lane_valid <= 1'b0;
            end
        end
    end

    // symbol counter
    always @(posedge clk) begin
        if (!control_rst_n) begin
            symbols <= 32'd0;
        end else if (sos_beat) begin
            symbols <= symbols + 32'd1;
        end
    end

endmodule
