// ============================================================================
// ulc_clamp.v    Clamp-to-zero isolation cells
// ============================================================================
module ulc_clamp #(
    parameter WIDTH = 1
) (
    input  [WIDTH-1:0] d,
    input              enable,
    output [WIDTH-1:0] q
);

    genvar i;

    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : gen_bit
            (* keep *)
            AND2x2_ASAP7_75t_R u_and (
                .A (d[i]),
                .B (enable),
                .Y (q[i])
            );
        end
    endgenerate

endmodule
