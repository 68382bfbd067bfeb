// ============================================================================
// ulc_part_bist.v    Memory BIST of the state SRAM and both weight banks
// ============================================================================
module ulc_part_bist (
    input          clk,
    input          rst_n,
    input          start,
    output         bist_mode,
    output         done,
    output [2:0]   fail,
    // state SRAM
    output         state_ce,
    output         state_we,
    output [7:0]   state_addr,
    output [127:0] state_wdata,
    input  [127:0] state_rdata,
    // weight bank 0
    output         bank0_ce,
    output         bank0_we,
    output [6:0]   bank0_addr,
    output [63:0]  bank0_wdata,
    input  [63:0]  bank0_rdata,
    // weight bank 1
    output         bank1_ce,
    output         bank1_we,
    output [6:0]   bank1_addr,
    output [63:0]  bank1_wdata,
    input  [63:0]  bank1_rdata
);

    reg  mode;

    wire state_done;
    wire state_fail;
    wire bank0_done;
    wire bank0_fail;
    wire bank1_done;
    wire bank1_fail;

    // mode held until reset
    always @(posedge clk) begin
        if (!rst_n) begin
            mode <= 1'b0;
        end else if (start) begin
            mode <= 1'b1;
        end
    end

    // one engine per macro
    ulc_mbist #(
        .ADDR_BITS (8),
        .DATA_BITS (128)
    ) u_state_bist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .busy      (),
        .done      (state_done),
        .fail      (state_fail),
        .mem_ce    (state_ce),
        .mem_we    (state_we),
        .mem_addr  (state_addr),
        .mem_wdata (state_wdata),
        .mem_rdata (state_rdata)
    );

    ulc_mbist #(
        .ADDR_BITS (7),
        .DATA_BITS (64)
    ) u_bank0_bist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .busy      (),
        .done      (bank0_done),
        .fail      (bank0_fail),
        .mem_ce    (bank0_ce),
        .mem_we    (bank0_we),
        .mem_addr  (bank0_addr),
        .mem_wdata (bank0_wdata),
        .mem_rdata (bank0_rdata)
    );

    ulc_mbist #(
        .ADDR_BITS (7),
        .DATA_BITS (64)
    ) u_bank1_bist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .busy      (),
        .done      (bank1_done),
        .fail      (bank1_fail),
        .mem_ce    (bank1_ce),
        .mem_we    (bank1_we),
        .mem_addr  (bank1_addr),
        .mem_wdata (bank1_wdata),
        .mem_rdata (bank1_rdata)
    );

    // combined status
    assign bist_mode = mode;
    assign done      = state_done & bank0_done & bank1_done;
    assign fail      = {bank1_fail, bank0_fail, state_fail};

endmodule
