// ============================================================================
// ulc_collect.v    Result capture and combined output order
// ============================================================================
module ulc_collect (
    input              clk,
    input              core_rst_n,
    input              xbar_valid,
    input              xbar_first,
    input      [2:0]   xbar_beat,
    input      [255:0] result,
    output reg         cmb_valid,
    output reg         cmb_sos,
    output reg [63:0]  cmb_data
);

    // The results of a user pair are on res_data 6 cycles after the pair's
    // last lane beat is on the feed ports, one cycle after the crossbar stage.
    localparam integer TAKE_DELAY = 7;

    reg [TAKE_DELAY-1:0] take_line;
    reg [TAKE_DELAY-1:0] first_line;
    reg [255:0]          capture;
    reg                  output_active;
    reg [2:0]            output_index;
    reg                  output_first;

    wire                 take_first_pairs;
    wire                 take_second_pairs;

    // result timing
    always @(posedge clk) begin
        if (!core_rst_n) begin
            take_line  <= {TAKE_DELAY{1'b0}};
            first_line <= {TAKE_DELAY{1'b0}};
        end else begin
            take_line  <= {take_line[TAKE_DELAY-2:0], xbar_valid && xbar_beat == 3'd3};
            first_line <= {first_line[TAKE_DELAY-2:0], xbar_first};
        end
    end

    assign take_first_pairs  = take_line[TAKE_DELAY-1];
    assign take_second_pairs = output_active && output_index == 3'd3;

    // capture registers
    always @(posedge clk) begin
        if (take_first_pairs || take_second_pairs) begin
            capture <= result;
        end
    end

    // Output beat i takes partition i mod 4. The second pairs replace the
    // first ones on the edge that sends out beat 3.
    always @(posedge clk) begin
        if (!core_rst_n) begin
            output_active <= 1'b0;
            output_index  <= 3'd0;
            output_first  <= 1'b0;
        end else if (take_first_pairs) begin
            output_active <= 1'b1;
            output_index  <= 3'd0;
            output_first  <= first_line[TAKE_DELAY-1];
        end else if (output_active) begin
            output_index <= output_index + 3'd1;
            if (output_index == 3'd7) begin
                output_active <= 1'b0;
            end
        end
    end

    // output register
    always @(posedge clk) begin
        if (!core_rst_n) begin
            cmb_valid <= 1'b0;
            cmb_sos   <= 1'b0;
        end else begin
            cmb_valid <= output_active;
            cmb_sos   <= output_active && output_first && output_index == 3'd0;
        end
    end

    always @(posedge clk) begin
        cmb_data <= capture[64*output_index[1:0] +: 64];
    end

endmodule
