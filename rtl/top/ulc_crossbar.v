// ============================================================================
// ulc_crossbar.v    Beam tables, lane crossbar and feed registers
// ============================================================================
module ulc_crossbar (
    input              clk,
    input              core_rst_n,
    input              control_rst_n,
    input              table_write,
    input      [319:0] beam_pending,
    input              sos_beat,
    input              lane_start,
    input              lane_start_first,
    input              lane_valid,
    input      [2:0]   lane_beat,
    input              lane_first,
    input              lane_dmrs,
    input      [3:0]   lane_subband,
    input      [767:0] read_bank,
    output reg         xbar_valid,
    output reg         xbar_first,
    output reg [2:0]   xbar_beat,
    output     [3:0]   feed_valid,
    output     [3:0]   feed_sos,
    output     [3:0]   feed_dmrs,
    output     [11:0]  feed_beat,
    output     [15:0]  feed_subband,
    output     [95:0]  feed_sample0,
    output     [95:0]  feed_sample1,
    output     [63:0]  inv_mask
);

    localparam [3:0] SETTLE_CYCLES = 4'd15;

    reg [319:0] beam_active;
    reg [3:0]   settle_count;
    reg         take_armed;
    reg [63:0]  beam_changed;

    reg         xbar_dmrs;
    reg [3:0]   xbar_subband;

    wire        table_take;
    wire [2:0]  next_beat;
    wire [63:0] entry_changed;
    wire [191:0] xbar_sample;
    wire [319:0] beam_reset;

    // table switch
    // A beam-table write restarts the settle count. A symbol whose smp_sos
    // beat reaches the port register with the count full takes the pending
    // table, unless another write lands before its first subcarrier starts.
    // A write landing in the start cycle itself is held back as well.
    always @(posedge clk) begin
        if (!control_rst_n || table_write) begin
            settle_count <= 4'd0;
        end else if (settle_count != SETTLE_CYCLES) begin
            settle_count <= settle_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!control_rst_n || table_write) begin
            take_armed <= 1'b0;
        end else if (sos_beat) begin
            take_armed <= settle_count == SETTLE_CYCLES;
        end
    end

    assign table_take = lane_start && lane_start_first && take_armed && !table_write;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            beam_active <= beam_reset;
        end else if (table_take) begin
            beam_active <= beam_pending;
        end
    end

    // reset table and invalidation mask
    genvar entry;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : gen_entry
            localparam integer RESET_BEAM = (2 * (entry / 4) + entry % 4) % 32;

            assign beam_reset[5*entry +: 5] = RESET_BEAM[4:0];
            assign entry_changed[entry]     = beam_active[5*entry +: 5] != beam_pending[5*entry +: 5];
        end
    endgenerate

    always @(posedge clk) begin
        if (!core_rst_n) begin
            beam_changed <= 64'd0;
        end else if (lane_start && lane_start_first) begin
            beam_changed <= table_take ? entry_changed : 64'd0;
        end
    end

    // lane selects
    // Lane 2p+l serves user 4p+2(j/4)+l, slot j mod 4, so its table entry
    // is 16p + 8(j/4) + 4l + (j mod 4).
    assign next_beat = lane_beat + 3'd1;

    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane
            localparam integer LANE_PART   = lane / 2;
            localparam integer LANE_USER   = lane % 2;
            localparam integer FIRST_ENTRY = 16 * LANE_PART + 4 * LANE_USER;

            wire [5:0]  next_entry;
            wire [4:0]  beam_next;
            reg  [31:0] beam_select;
            reg  [23:0] sample_next;
            reg  [23:0] sample;

            integer     beam;

            assign next_entry = {LANE_PART[1:0], next_beat[2], LANE_USER[0], next_beat[1:0]};
            assign beam_next  = !lane_start ? beam_active[5*next_entry +: 5]
                              : table_take  ? beam_pending[5*FIRST_ENTRY +: 5]
                              :               beam_active[5*FIRST_ENTRY +: 5];

            // The select is held one-hot, so no decode sits between the
            // select register and the AND-OR tree of the 32:1 select.
            always @(posedge clk) begin
                beam_select <= 32'd1 << beam_next;
            end

            always @(*) begin
                sample_next = 24'd0;
                for (beam = 0; beam < 32; beam = beam + 1) begin
                    sample_next = sample_next | (read_bank[24*beam +: 24] & {24{beam_select[beam]}});
                end
            end

            always @(posedge clk) begin
                sample <= sample_next;
            end

            assign xbar_sample[24*lane +: 24] = sample;
        end
    endgenerate

    // crossbar register
    always @(posedge clk) begin
        if (!core_rst_n) begin
            xbar_valid   <= 1'b0;
            xbar_first   <= 1'b0;
            xbar_beat    <= 3'd0;
            xbar_dmrs    <= 1'b0;
            xbar_subband <= 4'd0;
        end else begin
            xbar_valid   <= lane_valid;
            xbar_first   <= lane_first;
            xbar_beat    <= lane_beat;
            xbar_dmrs    <= lane_dmrs;
            xbar_subband <= lane_subband;
        end
    end

    // feed registers
    genvar part;

    generate
        for (part = 0; part < 4; part = part + 1) begin : gen_feed
            reg         valid;
            reg         sos;
            reg         dmrs;
            reg  [2:0]  beat;
            reg  [3:0]  subband;
            reg  [23:0] sample0;
            reg  [23:0] sample1;
            reg  [15:0] mask;

            always @(posedge clk) begin
                if (!core_rst_n) begin
                    valid   <= 1'b0;
                    sos     <= 1'b0;
                    dmrs    <= 1'b0;
                    beat    <= 3'd0;
                    subband <= 4'd0;
                end else begin
                    valid   <= xbar_valid;
                    sos     <= xbar_valid && xbar_first && xbar_beat == 3'd0;
                    dmrs    <= xbar_dmrs;
                    beat    <= xbar_beat;
                    subband <= xbar_subband;
                end
            end

            always @(posedge clk) begin
                sample0 <= xbar_sample[48*part +: 24];
                sample1 <= xbar_sample[48*part + 24 +: 24];
                mask    <= beam_changed[16*part +: 16];
            end

            assign feed_valid[part]            = valid;
            assign feed_sos[part]              = sos;
            assign feed_dmrs[part]             = dmrs;
            assign feed_beat[3*part +: 3]      = beat;
            assign feed_subband[4*part +: 4]   = subband;
            assign feed_sample0[24*part +: 24] = sample0;
            assign feed_sample1[24*part +: 24] = sample1;
            assign inv_mask[16*part +: 16]     = mask;
        end
    endgenerate

endmodule
