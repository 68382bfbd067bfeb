// ============================================================================
// ulc_mult17.v    Shared two-stage 17x17 signed multiplier with addend
// ============================================================================
module ulc_mult17 (
    input                    clk,
    input      signed [16:0] a,
    input      signed [16:0] b,
    input      signed [33:0] c,
    output reg signed [33:0] product
);

    reg signed [16:0] a_reg;
    reg signed [16:0] b_reg;
    reg signed [33:0] full_product;

    // The addend c is needed one cycle later than a and b.
    always @(posedge clk) begin
        a_reg        <= a;
        b_reg        <= b;
        full_product <= a_reg * b_reg;
        product      <= full_product + c;
    end

endmodule
