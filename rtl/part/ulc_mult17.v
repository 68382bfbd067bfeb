// ============================================================================
// ulc_mult17.v    Shared 17x17 signed multiplier with addend, two stages
// ============================================================================
// Operands at edge k, addend c after edge k+1, result after edge k+2.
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

    always @(posedge clk) begin
        a_reg <= a;
        b_reg <= b;
        full_product <= a_reg * b_reg;
        product <= full_product + c;
    end

endmodule
