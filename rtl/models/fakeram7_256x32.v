// ============================================================================
// fakeram7_256x32.v    Behavioural simulation model of the macro (LEF pins)
// ============================================================================
// A write overwrites the word; a word never written reads as X.
// ce_in low: rd_out holds. Read during write returns the old word.
module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [31:0] rd_out;
    input      [7:0] addr_in;
    input            we_in;
    input      [31:0] wd_in;
    input            clk;
    input            ce_in;

    reg [31:0] mem [0:255];

    integer i;

    initial begin
        for (i = 0; i < 256; i = i + 1) begin
            mem[i] = {32{1'bx}};
        end
        rd_out = {32{1'bx}};
    end

    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
                for (i = 0; i < 256; i = i + 1) begin
                    mem[i] <= {32{1'bx}};
                end
                rd_out <= {32{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
                if (we_in) begin
                    mem[addr_in] <= wd_in;
                end
            end
        end else if (ce_in !== 1'b0) begin
            rd_out <= {32{1'bx}};
        end
    end

endmodule
