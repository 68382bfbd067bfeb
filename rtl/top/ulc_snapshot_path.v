// ============================================================================
// ulc_snapshot_path.v    Snapshot port, credits, forwarding and buffers
// ============================================================================
module ulc_snapshot_path (
    input              clk,
    input              core_rst_n,
    input              core_rst_n_next,
    input              snp_valid,
    output reg         snp_ready,
    input      [41:0]  snp_data,
    input              snapshot_enable,
    input              part_rst_n,
    input      [3:0]   snp_issue,
    output reg [3:0]   fwd_valid,
    output     [31:0]  fwd_track,
    output     [127:0] fwd_meas,
    output             credits_idle,
    input              read_request,
    input      [9:0]   read_address,
    output reg         read_done,
    output reg [31:0]  read_data,
    input              bist_select,
    input      [3:0]   bist_ce,
    input      [3:0]   bist_we,
    input      [31:0]  bist_addr,
    input      [127:0] bist_wdata,
    output     [127:0] buffer_rdata
);

    localparam [1:0] CREDITS = 2'd2;

    reg         port_valid;
    reg         port_ready;
    reg  [41:0] port_data;
    reg         read_busy;

    wire        port_accept;
    wire [1:0]  port_part;
    wire [1:0]  read_part;
    wire        read_issue;
    wire [3:0]  credit_ok;
    wire [3:0]  credit_full;
    wire [3:0]  buffer_write;

    // port register
    always @(posedge clk) begin
        if (!core_rst_n) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= snp_valid;
            port_ready <= snp_ready;
        end
    end

    always @(posedge clk) begin
        port_data <= snp_data;
    end

    assign port_accept = port_valid && port_ready;
    assign port_part   = port_data[41:40];
    assign read_part   = read_address[9:8];

    // per-partition credits, forwarding and buffer
    genvar part;

    generate
        for (part = 0; part < 4; part = part + 1) begin : gen_part
            reg  [1:0]  credit;
            reg  [7:0]  track;
            reg  [31:0] meas;

            wire        take;
            wire        pin_take;
            wire [1:0]  credit_left;
            wire        buffer_read;

            assign take               = port_accept && port_part == part;
            assign buffer_write[part] = take;
            assign credit_left        = part_rst_n ? credit - {1'b0, take} + {1'b0, snp_issue[part]} : CREDITS;

            always @(posedge clk) begin
                if (!core_rst_n || !part_rst_n) begin
                    credit <= CREDITS;
                end else begin
                    credit <= credit_left;
                end
            end

            // The handshake at the pins is decoded here, in the same cycle,
            // so that a partition whose last credit it takes drops snp_ready
            // at once. The credit itself is counted from the port register.
            assign pin_take          = snp_valid && snp_ready && snp_data[41:40] == part;
            assign credit_ok[part]   = pin_take ? credit_left[1] : credit_left != 2'd0;
            assign credit_full[part] = credit == CREDITS;

            // forward register
            always @(posedge clk) begin
                if (take) begin
                    track <= port_data[39:32];
                    meas  <= port_data[31:0];
                end
            end

            assign fwd_track[8*part +: 8]  = track;
            assign fwd_meas[32*part +: 32] = meas;

            // snapshot buffer
            assign buffer_read = read_issue && read_part == part;

            ulc_sram_256x32 u_snapshot_buffer (
                .clk        (clk),
                .ce         (take || buffer_read),
                .we         (take),
                .addr       (take ? port_data[39:32] : read_address[7:0]),
                .wdata      (port_data[31:0]),
                .rdata      (buffer_rdata[32*part +: 32]),
                .bist_sel   (bist_select),
                .bist_ce    (bist_ce[part]),
                .bist_we    (bist_we[part]),
                .bist_addr  (bist_addr[8*part +: 8]),
                .bist_wdata (bist_wdata[32*part +: 32])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!core_rst_n) begin
            fwd_valid <= 4'd0;
        end else begin
            fwd_valid <= buffer_write & {4{part_rst_n}};
        end
    end

    // ready
    always @(posedge clk) begin
        snp_ready <= core_rst_n_next && snapshot_enable && &credit_ok;
    end

    assign credits_idle = &credit_full && !port_accept;

    // read-back
    // A read waits for a cycle in which its buffer takes no snapshot write.
    assign read_issue = read_request && !read_busy && !read_done && !buffer_write[read_part];

    always @(posedge clk) begin
        if (!core_rst_n) begin
            read_busy <= 1'b0;
            read_done <= 1'b0;
        end else if (read_done) begin
            if (!read_request) begin
                read_done <= 1'b0;
            end
        end else if (read_busy) begin
            read_busy <= 1'b0;
            read_done <= 1'b1;
        end else if (read_issue) begin
            read_busy <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (read_busy) begin
            read_data <= buffer_rdata[32*read_part +: 32];
        end
    end

endmodule
