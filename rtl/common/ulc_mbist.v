// ============================================================================
// ulc_mbist.v    March C- memory BIST engine
// ============================================================================
// up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
module ulc_mbist #(
    parameter ADDR_BITS = 8,
    parameter DATA_BITS = 32
) (
    input                  clk,
    input                  rst_n,
    input                  start,
    output                 busy,
    output                 done,
    output                 fail,
    output                 mem_ce,
    output                 mem_we,
    output [ADDR_BITS-1:0] mem_addr,
    output [DATA_BITS-1:0] mem_wdata,
    input  [DATA_BITS-1:0] mem_rdata
);

    localparam [2:0] ELEMENT_LAST = 3'd5;
    localparam [2:0] ELEMENT_DRAIN = 3'd6;

    reg                 busy_reg;
    reg                 done_reg;
    reg                 fail_reg;
    reg [2:0]           element;
    reg                 second_op;
    reg [ADDR_BITS-1:0] address;
    reg                 check;
    reg                 check_value;

    wire                two_ops;
    wire                descending;
    wire                read_op;
    wire                read_value;
    wire                write_value;
    wire                last_address;
    wire                element_end;
    wire                next_descending;
    wire                all_ones;
    wire                all_zeros;
    wire                mismatch;

    // element decode
    assign two_ops = (element != 3'd0) && (element != ELEMENT_LAST);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign read_op = (element != 3'd0) && !second_op;
    assign read_value = (element == 3'd2) || (element == 3'd4);
    assign write_value = (element == 3'd1) || (element == 3'd3);
    assign last_address = descending ? (address == {ADDR_BITS{1'b0}}) : (address == {ADDR_BITS{1'b1}});
    assign element_end = last_address && (second_op || !two_ops);
    assign next_descending = (element == 3'd2) || (element == 3'd3);

    // memory port
    assign mem_ce = busy_reg && (element != ELEMENT_DRAIN);
    assign mem_we = !read_op;
    assign mem_addr = address;
    assign mem_wdata = {DATA_BITS{write_value}};

    // read compare
    assign all_ones = &mem_rdata;
    assign all_zeros = ~|mem_rdata;
    assign mismatch = check_value ? !all_ones : !all_zeros;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_reg <= 1'b0;
            done_reg <= 1'b0;
            fail_reg <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= {ADDR_BITS{1'b0}};
            check <= 1'b0;
            check_value <= 1'b0;
        end else if (start) begin
            busy_reg <= 1'b1;
            done_reg <= 1'b0;
            fail_reg <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= {ADDR_BITS{1'b0}};
            check <= 1'b0;
            check_value <= 1'b0;
        end else begin
            check <= mem_ce && read_op;
            check_value <= read_value;
            if (check && mismatch) begin
                fail_reg <= 1'b1;
            end
            if (busy_reg) begin
                if (element == ELEMENT_DRAIN) begin
                    busy_reg <= 1'b0;
                    done_reg <= 1'b1;
                end else if (two_ops && !second_op) begin
                    second_op <= 1'b1;
                end else begin
                    second_op <= 1'b0;
                    if (element_end) begin
                        element <= element + 3'd1;
                        address <= next_descending ? {ADDR_BITS{1'b1}} : {ADDR_BITS{1'b0}};
                    end else if (descending) begin
                        address <= address - {{(ADDR_BITS-1){1'b0}}, 1'b1};
                    end else begin
                        address <= address + {{(ADDR_BITS-1){1'b0}}, 1'b1};
                    end
                end
            end
        end
    end

    assign busy = busy_reg;
    assign done = done_reg;
    assign fail = fail_reg;

endmodule
