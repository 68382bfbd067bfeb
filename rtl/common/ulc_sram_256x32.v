// ============================================================================
// ulc_sram_256x32.v    256x32 SRAM wrapper with the BIST multiplexer
// ============================================================================
module ulc_sram_256x32 (
    input          clk,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [31:0]  wdata,
    output [31:0]  rdata,
    input          bist_sel,
    input          bist_ce,
    input          bist_we,
    input  [7:0]   bist_addr,
    input  [31:0]  bist_wdata
);

    wire         mem_ce;
    wire         mem_we;
    wire [7:0]   mem_addr;
    wire [31:0]  mem_wdata;

    assign mem_ce = bist_sel ? bist_ce : ce;
    assign mem_we = bist_sel ? bist_we : we;
    assign mem_addr = bist_sel ? bist_addr : addr;
    assign mem_wdata = bist_sel ? bist_wdata : wdata;

    fakeram7_256x32 u_mem (
        .rd_out  (rdata),
        .addr_in (mem_addr),
        .we_in   (mem_we),
        .wd_in   (mem_wdata),
        .clk     (clk),
        .ce_in   (mem_ce)
    );

endmodule
