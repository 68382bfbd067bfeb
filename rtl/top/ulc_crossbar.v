// ============================================================================
// ulc_crossbar.v    Beam tables, lane crossbar and feed registers
// ============================================================================
module ulc_crossbar (
    input              clk,
    input              core_rst_n,
    input              control_rst_n,
    input              table_write,
    input      [5:0]   table_entry,
    input      [319:0] beam_pending,
    input              sos_beat,
    input              sos_dmrs,
    input              lane_start,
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

    localparam integer WRITE_SLOTS   = 3;
    localparam [4:0]   WRITE_SETTLE  = 5'd22;
    localparam [4:0]   RELOAD_SETTLE = 5'd21;

    reg  [319:0] beam_settled;
    reg  [319:0] beam_active;
    reg  [63:0]  beam_changed;
    reg          table_write_seen;
    reg          reload_pending;
    reg  [4:0]   reload_age;
    reg  [7:0]   sos_delay;
    reg  [7:0]   dmrs_delay;

    reg          xbar_start;
    reg          xbar_dmrs;
    reg  [3:0]   xbar_subband;

    wire         write_capture;
    wire [2:0]   slot_free;
    wire [2:0]   slot_capture;
    wire [2:0]   slot_apply;
    wire [17:0]  slot_entry;
    wire [14:0]  slot_beam;
    wire         reload_apply;
    wire         table_take;
    wire         lane_symbol;
    wire         lane_symbol_dmrs;
    wire [2:0]   next_beat;
    wire [63:0]  entry_changed;
    wire [191:0] xbar_sample;
    wire [319:0] beam_reset;

    // write settle slots
    // Each beam-table write waits in a slot of its own for a fixed time from
    // its response, so that a later write never holds it back. The settled
    // table then holds the writes answered at least 16 cycles before a
    // symbol's smp_sos beat by the time that symbol takes it. Writes are at
    // least eight cycles apart, so three slots are enough. The control reset
    // masks the capture, because table_write keeps its value of before rst_n
    // until the first clk_ctrl edge after the core reset.
    assign write_capture = control_rst_n && table_write && !table_write_seen;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            table_write_seen <= 1'b0;
        end else begin
            table_write_seen <= table_write;
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < WRITE_SLOTS; slot = slot + 1) begin : gen_slot
            reg       busy;
            reg [4:0] age;
            reg [5:0] target;
            reg [4:0] beam;

            if (slot == 0) begin : gen_first
                assign slot_capture[slot] = write_capture && !busy;
            end else begin : gen_next
                assign slot_capture[slot] = write_capture && !busy && !(|slot_free[slot-1:0]);
            end

            assign slot_free[slot]          = !busy;
            assign slot_apply[slot]         = busy && age == WRITE_SETTLE;
            assign slot_entry[6*slot +: 6]  = target;
            assign slot_beam[5*slot +: 5]   = beam;

            always @(posedge clk) begin
                if (!core_rst_n) begin
                    busy <= 1'b0;
                end else if (slot_capture[slot]) begin
                    busy <= 1'b1;
                end else if (slot_apply[slot]) begin
                    busy <= 1'b0;
                end
            end

            // The slot's registers are reset too, although a free slot
            // ignores them: a netlist that merges the capture into the
            // count's reset logic otherwise keeps a bit unknown after a
            // capture in four-state simulation.
            always @(posedge clk) begin
                if (!core_rst_n) begin
                    age    <= 5'd0;
                    target <= 6'd0;
                    beam   <= 5'd0;
                end else if (slot_capture[slot]) begin
                    age    <= 5'd0;
                    target <= table_entry;
                    beam   <= beam_pending[5*table_entry +: 5];
                end else if (busy) begin
                    age <= age + 5'd1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_rst_n && write_capture) begin
            assert (|slot_free);
        end
    end

    // control reset reload
    // The control reset returns the pending table to its reset values, which
    // settle like a write answered two cycles before control_rst_n rises.
    assign reload_apply = reload_pending && reload_age == RELOAD_SETTLE;

    always @(posedge clk) begin
        if (!control_rst_n) begin
            reload_pending <= 1'b1;
            reload_age     <= 5'd0;
        end else if (reload_pending) begin
            reload_age <= reload_age + 5'd1;
            if (reload_apply) begin
                reload_pending <= 1'b0;
            end
        end
    end

    // settled table
    genvar entry;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : gen_entry
            localparam integer RESET_BEAM = (2 * (entry / 4) + entry % 4) % 32;

            integer   index;
            reg       slot_hit;
            reg [4:0] slot_value;

            assign beam_reset[5*entry +: 5] = RESET_BEAM[4:0];
            assign entry_changed[entry]     = beam_active[5*entry +: 5] != beam_settled[5*entry +: 5];

            always @(*) begin
                slot_hit   = 1'b0;
                slot_value = 5'd0;
                for (index = 0; index < WRITE_SLOTS; index = index + 1) begin
                    if (slot_apply[index] && slot_entry[6*index +: 6] == entry) begin
                        slot_hit   = 1'b1;
                        slot_value = slot_beam[5*index +: 5];
                    end
                end
            end

            always @(posedge clk) begin
                if (!core_rst_n || reload_apply) begin
                    beam_settled[5*entry +: 5] <= RESET_BEAM[4:0];
                end else if (slot_hit) begin
                    beam_settled[5*entry +: 5] <= slot_value;
                end
            end
        end
    endgenerate

    // table take
    // A symbol takes the settled table seven cycles after its smp_sos beat.
    // The lanes of the symbol before are done by then, and the first lane
    // start of the new symbol comes in that cycle at the earliest. The
    // partitions see the symbol start one cycle later, with the first lane
    // beat of a first subcarrier that has no gaps.
    always @(posedge clk) begin
        if (!core_rst_n) begin
            sos_delay <= 8'd0;
        end else begin
            sos_delay <= {sos_delay[6:0], sos_beat};
        end
    end

    always @(posedge clk) begin
        dmrs_delay <= {dmrs_delay[6:0], sos_dmrs};
    end

    assign table_take       = sos_delay[6];
    assign lane_symbol      = sos_delay[7];
    assign lane_symbol_dmrs = dmrs_delay[7];

    always @(posedge clk) begin
        if (!core_rst_n) begin
            beam_active <= beam_reset;
        end else if (table_take) begin
            beam_active <= beam_settled;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            beam_changed <= 64'd0;
        end else if (table_take) begin
            beam_changed <= entry_changed;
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
                              : table_take  ? beam_settled[5*FIRST_ENTRY +: 5]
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
            xbar_start   <= 1'b0;
            xbar_beat    <= 3'd0;
            xbar_dmrs    <= 1'b0;
            xbar_subband <= 4'd0;
        end else begin
            xbar_valid   <= lane_valid;
            xbar_first   <= lane_first;
            xbar_start   <= lane_symbol;
            xbar_beat    <= lane_beat;
            xbar_dmrs    <= lane_symbol ? lane_symbol_dmrs : lane_dmrs;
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
                    sos     <= xbar_start;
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
