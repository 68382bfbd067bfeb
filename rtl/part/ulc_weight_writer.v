// ============================================================================
// ulc_weight_writer.v    Weight bank ports, read-modify-write and clear
// ============================================================================
module ulc_weight_writer (
    input         clk,
    input         rst_n,
    // lane reads
    input         lane_read,
    input  [6:0]  lane_addr,
    input         lane_bank,
    // weight requests
    input         request_valid,
    input  [6:0]  request_word,
    input         request_lane,
    input         request_bank,
    input  [19:0] write_weight,
    // weight banks
    input  [63:0] bank0_rdata,
    input  [63:0] bank1_rdata,
    output        bank0_ce,
    output        bank0_we,
    output [6:0]  bank0_addr,
    output [63:0] bank0_wdata,
    output        bank1_ce,
    output        bank1_we,
    output [6:0]  bank1_addr,
    output [63:0] bank1_wdata,
    // bank clear
    output        clear_busy,
    output        clear_done
);

    reg         clearing;
    reg         cleared;
    reg  [6:0]  clear_addr;
    reg         write_pending;
    reg  [6:0]  write_word;
    reg         write_lane;
    reg         write_bank;

    wire        read_go;
    wire        write_go;
    wire [63:0] old_word;
    wire [63:0] new_word;
    wire        idle_ce;
    wire [6:0]  idle_addr;

    // clear after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            clearing   <= 1'b1;
            cleared    <= 1'b0;
            clear_addr <= 7'd0;
        end else if (clearing) begin
            clear_addr <= clear_addr + 7'd1;
            if (clear_addr == 7'd127) begin
                clearing <= 1'b0;
                cleared  <= 1'b1;
            end
        end
    end

    // read-modify-write
    // A request is dropped when its bank is, or becomes, the lanes' bank,
    // because the lanes own the port of that bank.
    assign read_go  = request_valid & !clearing & (request_bank != lane_bank);
    assign write_go = write_pending & (write_bank != lane_bank);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= read_go;
        end
    end

    always @(posedge clk) begin
        write_word <= request_word;
        write_lane <= request_lane;
        write_bank <= request_bank;
    end

    // The weight of a request comes in its write cycle, one cycle after the
    // request itself.
    assign old_word = write_bank ? bank1_rdata : bank0_rdata;
    assign new_word = write_lane ? {24'd0, write_weight, old_word[19:0]} : {24'd0, old_word[39:20], write_weight};

    // port of the idle bank
    assign idle_ce   = read_go | write_go;
    assign idle_addr = write_go ? write_word : request_word;

    // bank ports
    assign bank0_ce    = clearing | (lane_bank ? idle_ce : lane_read);
    assign bank0_we    = clearing | (lane_bank & write_go);
    assign bank0_addr  = clearing ? clear_addr : (lane_bank ? idle_addr : lane_addr);
    assign bank0_wdata = clearing ? 64'd0 : new_word;
    assign bank1_ce    = clearing | (lane_bank ? lane_read : idle_ce);
    assign bank1_we    = clearing | (!lane_bank & write_go);
    assign bank1_addr  = clearing ? clear_addr : (lane_bank ? lane_addr : idle_addr);
    assign bank1_wdata = clearing ? 64'd0 : new_word;

    // clear status
    assign clear_busy = clearing;
    assign clear_done = cleared;

endmodule
