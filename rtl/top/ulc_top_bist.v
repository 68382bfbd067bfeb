// ============================================================================
// ulc_top_bist.v    Memory BIST control and status
// ============================================================================
module ulc_top_bist (
    input              clk,
    input              clk_ctrl,
    input              core_rst_n,
    input              control_rst_n,
    input              start_write,
    input      [3:0]   power_state,
    output             bist_request,
    output             bist_complete,
    output reg         part_bist_start,
    input      [3:0]   part_bist_done,
    input      [11:0]  part_bist_fail,
    output reg         buffer_bist_select,
    output     [3:0]   buffer_bist_ce,
    output     [3:0]   buffer_bist_we,
    output     [31:0]  buffer_bist_addr,
    output     [127:0] buffer_bist_wdata,
    input      [127:0] buffer_rdata,
    output     [31:0]  bist_status
);

    localparam [3:0] OFF  = 4'd0;
    localparam [3:0] ON   = 4'd4;
    localparam [3:0] BIST = 4'd7;
    localparam [3:0] FAIL = 4'd8;

    wire        bist_active;
    wire [3:0]  buffer_done;
    wire [3:0]  buffer_fail;

    reg         bist_running;
    reg         bist_started;
    reg         busy;
    reg         done;
    reg         refused;
    reg         tested;
    reg  [15:0] fail;

    assign bist_active = power_state == BIST;

    // start pulse
    always @(posedge clk) begin
        if (!core_rst_n) begin
            bist_running       <= 1'b0;
            part_bist_start    <= 1'b0;
            bist_started       <= 1'b0;
            buffer_bist_select <= 1'b0;
        end else begin
            bist_running       <= bist_active;
            part_bist_start    <= bist_active && !bist_running;
            bist_started       <= bist_active && (bist_started || part_bist_start);
            buffer_bist_select <= bist_active;
        end
    end

    // snapshot buffer engines
    genvar buffer;

    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : gen_buffer
            ulc_mbist #(
                .ADDR_BITS (8),
                .DATA_BITS (32)
            ) u_buffer_bist (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .start     (part_bist_start),
                .busy      (),
                .done      (buffer_done[buffer]),
                .fail      (buffer_fail[buffer]),
                .mem_ce    (buffer_bist_ce[buffer]),
                .mem_we    (buffer_bist_we[buffer]),
                .mem_addr  (buffer_bist_addr[8*buffer +: 8]),
                .mem_wdata (buffer_bist_wdata[32*buffer +: 32]),
                .mem_rdata (buffer_rdata[32*buffer +: 32])
            );
        end
    endgenerate

    assign bist_complete = bist_started && &buffer_done && &part_bist_done;

    // status register
    assign bist_request = start_write && power_state == ON;

    always @(posedge clk_ctrl) begin
        if (!control_rst_n) begin
            busy    <= 1'b0;
            done    <= 1'b0;
            refused <= 1'b0;
            tested  <= 1'b0;
            fail    <= 16'd0;
        end else if (bist_request) begin
            busy    <= 1'b1;
            done    <= 1'b0;
            refused <= 1'b0;
            tested  <= 1'b0;
            fail    <= 16'd0;
        end else begin
            if (start_write) begin
                refused <= 1'b1;
            end
            if (busy && bist_active) begin
                tested <= 1'b1;
            end
            if (busy && bist_active && bist_complete) begin
                fail <= {part_bist_fail, buffer_fail};
            end
            if (busy && tested && power_state == ON) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
            if (busy && (power_state == FAIL || power_state == OFF)) begin
                busy <= 1'b0;
            end
        end
    end

    assign bist_status = {fail, 13'd0, refused, done, busy};

endmodule
