// ============================================================================
// ulc_mac_lane.v    Complex 12x10 multiply-accumulate lane
// ============================================================================
module ulc_mac_lane (
    input         clk,
    input         rst_n,
    input  [23:0] sample,
    input         first,
    input  [19:0] weight,
    input  [1:0]  shift,
    output [31:0] result
);

    // beat alignment
    reg         [23:0] sample_delay;
    reg         [23:0] sample_reg;
    reg         [19:0] weight_reg;
    reg         [2:0]  first_delay;

    // complex product
    reg  signed [22:0] real_product;
    reg  signed [22:0] imag_product;

    // accumulators
    reg  signed [24:0] acc_real;
    reg  signed [24:0] acc_imag;

    wire signed [11:0] x_real;
    wire signed [11:0] x_imag;
    wire signed [9:0]  w_real;
    wire signed [9:0]  w_imag;
    wire signed [24:0] round_const;
    wire signed [24:0] acc_real_base;
    wire signed [24:0] acc_imag_base;
    wire signed [24:0] real_shifted;
    wire signed [24:0] imag_shifted;
    wire        [15:0] real_result;
    wire        [15:0] imag_result;

    // operand fields
    assign x_real = sample_reg[23:12];
    assign x_imag = sample_reg[11:0];
    assign w_real = weight_reg[19:10];
    assign w_imag = weight_reg[9:0];

    // The weight comes from the bank read a cycle after its sample, so the
    // sample passes through one register more.
    always @(posedge clk) begin
        sample_delay <= sample;
        sample_reg   <= sample_delay;
        weight_reg   <= weight;
        first_delay  <= {first_delay[1:0], first};
        real_product <= x_real * w_real - x_imag * w_imag;
        imag_product <= x_real * w_imag + x_imag * w_real;
    end

    // The accumulators are the lane's only registers that feed back on
    // themselves, so the partition reset clears them. Without it a bit left
    // unknown by the power-up can stay unknown in four-state simulation,
    // through gates that select between the accumulator and the rounding
    // constant, while the first beat of every subcarrier sets it in silicon.
    always @(posedge clk) begin
        if (!rst_n) begin
            acc_real <= 25'sd0;
            acc_imag <= 25'sd0;
        end else begin
            acc_real <= acc_real_base + real_product;
            acc_imag <= acc_imag_base + imag_product;
        end
    end

    // round, shift and saturate
    assign round_const   = 25'sd16 <<< shift;
    assign acc_real_base = first_delay[2] ? round_const : acc_real;
    assign acc_imag_base = first_delay[2] ? round_const : acc_imag;
    assign real_shifted  = acc_real >>> (5 + shift);
    assign imag_shifted  = acc_imag >>> (5 + shift);
    assign real_result   = ulc_sat16(real_shifted);
    assign imag_result   = ulc_sat16(imag_shifted);
    assign result        = {real_result, imag_result};

    // saturation to 16 bits
    function automatic [15:0] ulc_sat16;
        input signed [24:0] value;
        begin
            if (value > 25'sd32767) begin
                ulc_sat16 = 16'h7fff;
            end else if (value < -25'sd32768) begin
                ulc_sat16 = 16'h8000;
            end else begin
                ulc_sat16 = value[15:0];
            end
        end
    endfunction

endmodule
