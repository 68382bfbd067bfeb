// ============================================================================
// ulc_mult17.v    Shared 17x17 signed multiplier with addend, two stages
// ============================================================================
// Operands are captured at edge k; the low and high partial products are
// formed in stage 1; stage 2 adds them and the addend c, which is presented
// in the cycle after edge k+1; the product is valid after edge k+2.
module ulc_mult17 (
    input                    clk,
    input      signed [16:0] a,
    input      signed [16:0] b,
    input      signed [33:0] c,
    output reg signed [33:0] product
);

    reg signed [16:0] a_reg;
    reg signed [16:0] b_reg;
    reg signed [26:0] low_part;
    reg signed [24:0] high_part;

    wire signed [9:0] b_low;
    wire signed [7:0] b_high;

    assign b_low = {1'b0, b_reg[8:0]};
    assign b_high = b_reg[16:9];

    always @(posedge clk) begin
        a_reg <= a;
        b_reg <= b;
        low_part <= a_reg * b_low;
        high_part <= a_reg * b_high;
        product <= $signed({high_part, 9'd0}) + low_part + c;
    end

endmodule
