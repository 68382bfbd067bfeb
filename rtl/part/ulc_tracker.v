// ============================================================================
// ulc_tracker.v    Kalman tracker with its update pipeline and write-back
// ============================================================================
module ulc_tracker #(
    parameter TRK_MULTS = 3
) (
    input          clk,
    input          rst_n,
    // snapshot input
    input          snp_valid,
    input  [7:0]   snp_track,
    input  [31:0]  snp_meas,
    output         issue,
    // tracker settings
    input  [3:0]   spacing,
    input  [15:0]  noise,
    input  [15:0]  q_h,
    input  [15:0]  q_dh,
    input  [15:0]  p_dh,
    // symbol events
    input          start,
    input          start_dmrs,
    input  [15:0]  inv_mask,
    input  [3:0]   symbol_k,
    input          idle_bank,
    // state SRAM
    output         state_ce,
    output         state_we,
    output [7:0]   state_addr,
    output [127:0] state_wdata,
    input  [127:0] state_rdata,
    // sweep port
    output         state_port_free,
    input          sweep_read,
    input  [7:0]   sweep_track,
    output         sweep_in_flight,
    output         sweep_valid_bit,
    output         sweep_updated_bit,
    output [7:0]   issue_track,
    // update weight request
    output         update_valid,
    output         update_next,
    output [31:0]  update_h,
    output [31:0]  update_dh,
    output [4:0]   update_m,
    output [7:0]   update_track,
    output         update_bank,
    output         update_drop
);

    // ========================================================================
    // Schedule
    // ========================================================================
    // Stage s is the cycle s+1 after the issue, and issues are at least
    // ISSUE_INTERVAL cycles apart.
    localparam ISSUE_INTERVAL = (14 + TRK_MULTS - 1) / TRK_MULTS;
    localparam STAGE_WB       = 16;
    localparam NUM_OPS        = 14;

    // product operations
    localparam OP_K1   = 0;
    localparam OP_K2I  = 1;
    localparam OP_K2Q  = 2;
    localparam OP_HI   = 3;
    localparam OP_HQ   = 4;
    localparam OP_D1   = 5;
    localparam OP_D3   = 6;
    localparam OP_D2   = 7;
    localparam OP_D4   = 8;
    localparam OP_P22A = 9;
    localparam OP_P22B = 10;
    localparam OP_P12I = 11;
    localparam OP_P12Q = 12;
    localparam OP_P11  = 13;

    // start stage of each operation
    function automatic integer op_stage;
        input integer op;
        begin
            case (op)
                OP_K1:   op_stage = 3;
                OP_K2I:  op_stage = 4;
                OP_K2Q:  op_stage = 5;
                OP_HI:   op_stage = 6;
                OP_HQ:   op_stage = 6;
                OP_D1:   op_stage = 7;
                OP_D3:   op_stage = 7;
                OP_D2:   op_stage = 8;
                OP_D4:   op_stage = 8;
                OP_P22A: op_stage = 9;
                OP_P22B: op_stage = 9;
                OP_P12I: op_stage = 10;
                OP_P12Q: op_stage = 10;
                default: op_stage = 11;
            endcase
        end
    endfunction

    // multiplier of each operation
    // Operations whose start stages are equal modulo ISSUE_INTERVAL go to
    // different multipliers. The operations of one multiplier lie within
    // ISSUE_INTERVAL stages, so two updates never meet on a multiplier.
    function automatic integer op_mult;
        input integer op;
        integer other;
        begin
            op_mult = 0;
            for (other = 0; other < op; other = other + 1) begin
                if ((op_stage(other) % ISSUE_INTERVAL) == (op_stage(op) % ISSUE_INTERVAL)) begin
                    op_mult = op_mult + 1;
                end
            end
        end
    endfunction

    // number of multipliers
    function automatic integer mult_count;
        input integer unused;
        integer op;
        begin
            mult_count = 0;
            for (op = 0; op < NUM_OPS; op = op + 1) begin
                if (op_mult(op) + 1 > mult_count) begin
                    mult_count = op_mult(op) + 1;
                end
            end
        end
    endfunction

    localparam NUM_MULTS = mult_count(0);

    // ========================================================================
    // Functions
    // ========================================================================
    // signed saturation to 16 bits
    function automatic [15:0] sat16;
        input signed [35:0] value;
        begin
            if (value > 36'sd32767) begin
                sat16 = 16'h7fff;
            end else if (value < -36'sd32768) begin
                sat16 = 16'h8000;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    // unsigned saturation to 16 bits
    function automatic [15:0] usat16;
        input signed [35:0] value;
        begin
            if (value > 36'sd65535) begin
                usat16 = 16'hffff;
            end else if (value < 36'sd0) begin
                usat16 = 16'h0000;
            end else begin
                usat16 = value[15:0];
            end
        end
    endfunction

    // leading zeros of bits 16 to 1
    function automatic [3:0] leading_zeros;
        input [16:0] value;
        integer bit_index;
        reg     found;
        begin
            leading_zeros = 4'd0;
            found         = 1'b0;
            for (bit_index = 16; bit_index >= 1; bit_index = bit_index - 1) begin
                if (value[bit_index]) begin
                    found = 1'b1;
                end else if (!found) begin
                    leading_zeros = leading_zeros + 4'd1;
                end
            end
        end
    endfunction

    // ========================================================================
    // Settings
    // ========================================================================
    reg        [7:0]  spacing_square;
    reg signed [16:0] noise_negative;

    always @(posedge clk) begin
        spacing_square <= spacing * spacing;
        noise_negative <= -$signed({1'b0, noise});
    end

    // ========================================================================
    // Snapshot queue and issue
    // ========================================================================
    reg               queue0_valid;
    reg  [7:0]        queue0_track;
    reg  [31:0]       queue0_meas;
    reg               queue1_valid;
    reg  [7:0]        queue1_track;
    reg  [31:0]       queue1_meas;
    reg  [2:0]        issue_gap;
    reg               write_back_late;
    reg  [STAGE_WB:0] stage_valid;

    wire              candidate_valid;
    wire [7:0]        candidate_track;
    wire [31:0]       candidate_meas;
    wire              slot_free;
    wire              candidate_in_flight;
    wire              write_back;

    // issue candidate and write-back
    assign candidate_valid = queue0_valid | snp_valid;
    assign candidate_track = queue0_valid ? queue0_track : snp_track;
    assign candidate_meas  = queue0_valid ? queue0_meas : snp_meas;
    assign slot_free       = (issue_gap >= ISSUE_INTERVAL);
    assign issue           = candidate_valid & slot_free & !candidate_in_flight;
    assign issue_track     = candidate_track;
    assign write_back      = (stage_valid[STAGE_WB] & !issue) | write_back_late;

    // two-entry snapshot queue
    always @(posedge clk) begin
        if (!rst_n) begin
            queue0_valid <= 1'b0;
            queue1_valid <= 1'b0;
        end else if (issue & queue0_valid) begin
            queue0_valid <= queue1_valid | snp_valid;
            queue1_valid <= queue1_valid & snp_valid;
        end else if (!issue & snp_valid) begin
            queue0_valid <= 1'b1;
            queue1_valid <= queue0_valid | queue1_valid;
        end
    end

    always @(posedge clk) begin
        if (issue & queue0_valid) begin
            queue0_track <= queue1_valid ? queue1_track : snp_track;
            queue0_meas  <= queue1_valid ? queue1_meas : snp_meas;
            queue1_track <= snp_track;
            queue1_meas  <= snp_meas;
        end else if (!issue & snp_valid & !queue0_valid) begin
            queue0_track <= snp_track;
            queue0_meas  <= snp_meas;
        end else if (!issue & snp_valid) begin
            queue1_track <= snp_track;
            queue1_meas  <= snp_meas;
        end
    end

    // issue slot
    // A write-back that meets an issue waits one cycle, because the state
    // SRAM has a single port.
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_gap       <= ISSUE_INTERVAL;
            write_back_late <= 1'b0;
        end else begin
            if (issue) begin
                issue_gap <= 3'd1;
            end else if (issue_gap < ISSUE_INTERVAL) begin
                issue_gap <= issue_gap + 3'd1;
            end
            write_back_late <= stage_valid[STAGE_WB] & issue;
        end
    end

    // stage valid bits
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= {(STAGE_WB + 1){1'b0}};
        end else begin
            stage_valid <= {stage_valid[STAGE_WB-1:0], issue};
        end
    end

    // ========================================================================
    // Valid and updated bits
    // ========================================================================
    reg  [255:0] track_valid;
    reg  [255:0] track_updated;

    wire [7:0]   write_back_track;
    wire         write_back_cancel;
    wire         write_back_dmrs_seen;

    always @(posedge clk) begin : track_bits
        integer track;
        if (!rst_n) begin
            track_valid   <= 256'd0;
            track_updated <= 256'd0;
        end else begin
            for (track = 0; track < 256; track = track + 1) begin
                if (start & inv_mask[track / 16]) begin
                    track_valid[track] <= 1'b0;
                end else if (write_back & !write_back_cancel & (write_back_track == track)) begin
                    track_valid[track] <= 1'b1;
                end
                if (start_dmrs) begin
                    track_updated[track] <= 1'b0;
                end else if (write_back & !write_back_dmrs_seen & (write_back_track == track)) begin
                    track_updated[track] <= 1'b1;
                end
            end
        end
    end

    // sweep lookup
    assign sweep_valid_bit   = track_valid[sweep_track];
    assign sweep_updated_bit = track_updated[sweep_track];

    // ========================================================================
    // In-flight table
    // ========================================================================
    // A context, like every value register of the pipeline, lives three
    // stages.
    reg  [7:0]  context_track [0:5];
    reg         context_cancel [0:5];
    reg         context_dmrs_seen [0:5];
    reg         context_init [0:4];
    reg  [4:0]  context_m [0:3];
    reg         context_bank [0:3];
    reg         context_started [0:3];
    reg  [31:0] issue_meas;

    wire [5:0]  context_live;
    wire [5:0]  context_hit;
    wire [5:0]  candidate_match;
    wire [5:0]  sweep_match;

    // context pipeline
    genvar ctx;

    generate
        for (ctx = 0; ctx < 6; ctx = ctx + 1) begin : gen_context
            if (ctx < 5) begin : gen_live
                assign context_live[ctx] = |stage_valid[3*ctx+2:3*ctx];
            end else begin : gen_live_last
                assign context_live[ctx] = (|stage_valid[STAGE_WB:3*ctx]) | write_back_late;
            end
            assign context_hit[ctx]     = start & inv_mask[context_track[ctx][7:4]];
            assign candidate_match[ctx] = context_live[ctx] & (context_track[ctx] == candidate_track);
            assign sweep_match[ctx]     = context_live[ctx] & (context_track[ctx] == sweep_track);

            if (ctx == 0) begin : gen_first
                always @(posedge clk) begin
                    if (issue) begin
                        context_track[0]     <= candidate_track;
                        context_cancel[0]    <= start & inv_mask[candidate_track[7:4]];
                        context_dmrs_seen[0] <= start_dmrs;
                    end else begin
                        context_cancel[0]    <= context_cancel[0] | context_hit[0];
                        context_dmrs_seen[0] <= context_dmrs_seen[0] | start_dmrs;
                    end
                end
            end else begin : gen_next
                always @(posedge clk) begin
                    if (stage_valid[3*ctx-1]) begin
                        context_track[ctx]     <= context_track[ctx-1];
                        context_cancel[ctx]    <= context_cancel[ctx-1] | context_hit[ctx-1];
                        context_dmrs_seen[ctx] <= context_dmrs_seen[ctx-1] | start_dmrs;
                    end else begin
                        context_cancel[ctx]    <= context_cancel[ctx] | context_hit[ctx];
                        context_dmrs_seen[ctx] <= context_dmrs_seen[ctx] | start_dmrs;
                    end
                end
            end
        end
    endgenerate

    // in-flight lookups
    assign candidate_in_flight = |candidate_match;
    assign sweep_in_flight     = |sweep_match;

    // context fields
    // An update takes the idle bank and the k of the symbol in which it
    // issues. A symbol start before its weight write drops that write.
    always @(posedge clk) begin
        if (issue) begin
            issue_meas         <= candidate_meas;
            context_init[0]    <= !track_valid[candidate_track];
            context_m[0]       <= {1'b0, symbol_k} + 5'd1;
            context_bank[0]    <= idle_bank;
            context_started[0] <= start;
        end else begin
            context_started[0] <= context_started[0] | start;
        end
        if (stage_valid[2]) begin
            context_init[1]    <= context_init[0];
            context_m[1]       <= context_m[0];
            context_bank[1]    <= context_bank[0];
            context_started[1] <= context_started[0] | start;
        end else begin
            context_started[1] <= context_started[1] | start;
        end
        if (stage_valid[5]) begin
            context_init[2]    <= context_init[1];
            context_m[2]       <= context_m[1];
            context_bank[2]    <= context_bank[1];
            context_started[2] <= context_started[1] | start;
        end else begin
            context_started[2] <= context_started[2] | start;
        end
        if (stage_valid[8]) begin
            context_init[3]    <= context_init[2];
            context_m[3]       <= context_m[2];
            context_bank[3]    <= context_bank[2];
            context_started[3] <= context_started[2] | start;
        end else begin
            context_started[3] <= context_started[3] | start;
        end
        if (stage_valid[11]) begin
            context_init[4] <= context_init[3];
        end
    end

    // write-back context
    assign write_back_track     = context_track[5];
    assign write_back_cancel    = context_cancel[5];
    assign write_back_dmrs_seen = context_dmrs_seen[5];

    // ========================================================================
    // State SRAM port
    // ========================================================================
    assign state_port_free = !issue & !write_back;
    assign state_ce        = issue | write_back | sweep_read;
    assign state_we        = write_back;
    assign state_addr      = write_back ? write_back_track : (issue ? candidate_track : sweep_track);

    // ========================================================================
    // Multipliers
    // ========================================================================
    wire signed [16:0] op_a [0:NUM_OPS-1];
    wire signed [16:0] op_b [0:NUM_OPS-1];
    wire signed [33:0] op_c [0:NUM_OPS-1];
    wire               op_select [0:NUM_OPS-1];
    wire               op_add_select [0:NUM_OPS-1];
    wire signed [33:0] op_product [0:NUM_OPS-1];
    wire signed [33:0] mult_product [0:NUM_MULTS-1];

    genvar op;
    genvar mult;

    generate
        // operation selects
        for (op = 0; op < NUM_OPS; op = op + 1) begin : gen_op
            assign op_select[op]     = stage_valid[op_stage(op) - 1];
            assign op_add_select[op] = stage_valid[op_stage(op) + 1];
            assign op_product[op]    = mult_product[op_mult(op)];
        end

        // shared multipliers
        for (mult = 0; mult < NUM_MULTS; mult = mult + 1) begin : gen_mult
            wire signed [16:0] chain_a [0:NUM_OPS];
            wire signed [16:0] chain_b [0:NUM_OPS];
            wire signed [33:0] chain_c [0:NUM_OPS];

            assign chain_a[0] = 17'sd0;
            assign chain_b[0] = 17'sd0;
            assign chain_c[0] = 34'sd0;

            // operand chains
            // The operands are ORed rather than multiplexed, because at most
            // one operation of a multiplier is selected in a cycle.
            for (op = 0; op < NUM_OPS; op = op + 1) begin : gen_select
                if (op_mult(op) == mult) begin : gen_used
                    assign chain_a[op+1] = chain_a[op] | (op_select[op] ? op_a[op] : 17'sd0);
                    assign chain_b[op+1] = chain_b[op] | (op_select[op] ? op_b[op] : 17'sd0);
                    assign chain_c[op+1] = chain_c[op] | (op_add_select[op] ? op_c[op] : 34'sd0);
                end else begin : gen_other
                    assign chain_a[op+1] = chain_a[op];
                    assign chain_b[op+1] = chain_b[op];
                    assign chain_c[op+1] = chain_c[op];
                end
            end

            ulc_mult17 u_mult (
                .clk     (clk),
                .a       (chain_a[NUM_OPS]),
                .b       (chain_b[NUM_OPS]),
                .c       (chain_c[NUM_OPS]),
                .product (mult_product[mult])
            );
        end
    endgenerate

    // ========================================================================
    // State, innovation and reciprocal (stages 0 to 2)
    // ========================================================================
    reg         [127:0] state_word;
    reg         [3:0]   norm_shift;
    reg         [16:0]  gain_denominator;
    reg         [31:0]  h_pred;
    reg         [15:0]  recip_reg;
    reg         [31:0]  innov_a;
    reg         [31:0]  h_base_a;

    wire signed [15:0]  state_h_i;
    wire signed [15:0]  state_h_q;
    wire signed [15:0]  state_dh_i;
    wire signed [15:0]  state_dh_q;
    wire        [15:0]  state_p11;
    wire signed [15:0]  state_p12_i;
    wire        [16:0]  gain_sum;
    wire        [16:0]  gain_clamped;
    wire        [16:0]  gain_normalized;
    wire signed [20:0]  h_pred_i;
    wire signed [20:0]  h_pred_q;
    wire        [15:0]  recip_value;
    wire signed [16:0]  innov_i;
    wire signed [16:0]  innov_q;
    wire                init_now;

    // state word fields
    assign state_h_i   = state_word[127:112];
    assign state_h_q   = state_word[111:96];
    assign state_dh_i  = state_word[95:80];
    assign state_dh_q  = state_word[79:64];
    assign state_p11   = state_word[63:48];
    assign state_p12_i = state_word[31:16];

    // stage 1
    // The gain sum is held at 2 or more, so that leading_zeros finds a one in
    // bits 16 to 1.
    assign gain_sum     = {1'b0, state_p11} + {1'b0, noise};
    assign gain_clamped = (gain_sum < 17'd2) ? 17'd2 : gain_sum;
    assign h_pred_i     = state_h_i + $signed({1'b0, spacing}) * state_dh_i;
    assign h_pred_q     = state_h_q + $signed({1'b0, spacing}) * state_dh_q;

    // stage 2
    assign gain_normalized = gain_denominator << norm_shift;

    ulc_recip_rom u_recip_rom (
        .idx (gain_normalized[15:8]),
        .rec (recip_value)
    );

    assign innov_i  = $signed(issue_meas[31:16]) - $signed(h_pred[31:16]);
    assign innov_q  = $signed(issue_meas[15:0]) - $signed(h_pred[15:0]);
    assign init_now = context_init[0];

    // stage registers
    always @(posedge clk) begin
        if (stage_valid[0]) begin
            state_word <= state_rdata;
        end
        if (stage_valid[1]) begin
            gain_denominator <= gain_clamped;
            norm_shift       <= leading_zeros(gain_clamped);
            h_pred           <= {sat16(h_pred_i), sat16(h_pred_q)};
        end
        if (stage_valid[2]) begin
            recip_reg <= recip_value;
            innov_a   <= {sat16(innov_i), sat16(innov_q)};
            h_base_a  <= init_now ? issue_meas : h_pred;
        end
    end

    // ========================================================================
    // Gains (stages 3 to 7)
    // ========================================================================
    reg         [79:0] state_b; // {dh, p22, p12}
    reg         [3:0]  norm_shift_b;
    reg         [15:0] gain_k1;
    reg         [31:0] innov_b;
    reg         [31:0] h_base_b;
    reg         [15:0] gain_k2_i;
    reg         [79:0] state_c;
    reg         [15:0] gain_k2_q;

    wire               gain_k1_mode;
    wire        [4:0]  gain_post_shift;
    wire signed [33:0] gain_post_value;
    wire        [15:0] gain_post;
    wire        [4:0]  round_k1_bit;
    wire        [4:0]  round_k2_bit;

    // gain rounding, stages 5 to 7
    assign gain_k1_mode    = stage_valid[5];
    assign gain_post_shift = gain_k1_mode ? (5'd15 - norm_shift_b) : (5'd20 - norm_shift_b);
    assign gain_post_value = mult_product[0] >>> gain_post_shift;
    assign gain_post       = gain_k1_mode ? usat16(gain_post_value) : sat16(gain_post_value);
    assign round_k1_bit    = 5'd14 - norm_shift;
    assign round_k2_bit    = 5'd19 - norm_shift_b;

    // stage registers
    always @(posedge clk) begin
        if (stage_valid[3]) begin
            state_b <= {state_word[95:64], state_word[47:0]};
        end
        if (stage_valid[4]) begin
            norm_shift_b <= norm_shift;
        end
        if (stage_valid[5]) begin
            gain_k1  <= gain_post;
            innov_b  <= innov_a;
            h_base_b <= h_base_a;
        end
        if (stage_valid[6]) begin
            gain_k2_i <= gain_post;
            state_c   <= state_b;
        end
        if (stage_valid[7]) begin
            gain_k2_q <= gain_post;
        end
    end

    // ========================================================================
    // Channel and increment (stages 8 to 10)
    // ========================================================================
    reg         [31:0] h_new;
    reg         [15:0] gain_k1_c;
    reg  signed [33:0] dh_sum_i;
    reg  signed [33:0] dh_sum_q;
    reg         [15:0] p22_d;
    reg         [31:0] dh_new;

    wire signed [33:0] h_new_i_value;
    wire signed [33:0] h_new_q_value;
    wire signed [33:0] dh_new_i_value;
    wire signed [33:0] dh_new_q_value;

    // rounded channel and increment
    assign h_new_i_value  = op_product[OP_HI] >>> 16;
    assign h_new_q_value  = op_product[OP_HQ] >>> 16;
    assign dh_new_i_value = (dh_sum_i - op_product[OP_D2]) >>> 15;
    assign dh_new_q_value = (dh_sum_q + op_product[OP_D4]) >>> 15;

    // stage registers
    always @(posedge clk) begin
        if (stage_valid[8]) begin
            h_new     <= context_init[2] ? h_base_b : {sat16(h_new_i_value), sat16(h_new_q_value)};
            gain_k1_c <= gain_k1;
        end
        if (stage_valid[9]) begin
            dh_sum_i <= op_product[OP_D1];
            dh_sum_q <= op_product[OP_D3];
            p22_d    <= state_c[47:32];
        end
        if (stage_valid[10]) begin
            dh_new <= context_init[3] ? 32'd0 : {sat16(dh_new_i_value), sat16(dh_new_q_value)};
        end
    end

    // ========================================================================
    // Covariance and prediction (stages 11 to 14)
    // ========================================================================
    reg         [15:0] p22_upd;
    reg         [31:0] h_new_c;
    reg         [15:0] p12_upd_i;
    reg         [15:0] p12_upd_q;
    reg         [15:0] pred_p22_sq;
    reg         [15:0] pred_p22_lin;
    reg         [15:0] p11_upd;
    reg  signed [16:0] pred_p12;
    reg         [31:0] dh_new_c;
    reg         [15:0] p11_next;
    reg         [15:0] p22_next;
    reg         [15:0] p12_next_i;
    reg         [15:0] p12_next_q;
    reg         [31:0] h_new_d;
    reg         [31:0] dh_new_d;

    wire signed [33:0] p22_upd_value;
    wire        [23:0] p22_sq_product;
    wire        [19:0] p22_lin_product;
    wire signed [21:0] p12_lin_product;
    wire signed [17:0] p12_next_i_value;
    wire signed [19:0] p11_next_value;
    wire signed [17:0] p22_next_value;

    // covariance terms
    assign p22_upd_value    = (op_product[OP_P22B] - op_product[OP_P22A]) >>> 11;
    assign p22_sq_product   = spacing_square * p22_upd + 24'd128;
    assign p22_lin_product  = spacing * p22_upd + 20'd8;
    assign p12_lin_product  = $signed({1'b0, spacing, 1'b0}) * $signed(p12_upd_i) + 22'sd8;
    assign p12_next_i_value = $signed(p12_upd_i) + $signed({2'b00, pred_p22_lin});
    assign p11_next_value   = $signed({4'd0, p11_upd}) + pred_p12 + $signed({4'd0, pred_p22_sq}) + $signed({4'd0, q_h});
    assign p22_next_value   = $signed({2'b00, p22_upd}) + $signed({2'b00, q_dh});

    // stage registers
    always @(posedge clk) begin
        if (stage_valid[11]) begin
            p22_upd <= context_init[3] ? p_dh : usat16(p22_upd_value);
            h_new_c <= h_new;
        end
        if (stage_valid[12]) begin
            p12_upd_i    <= context_init[4] ? 16'd0 : sat16(op_product[OP_P12I] >>> 11);
            p12_upd_q    <= context_init[4] ? 16'd0 : sat16(op_product[OP_P12Q] >>> 11);
            pred_p22_sq  <= p22_sq_product[23:8];
            pred_p22_lin <= p22_lin_product[19:4];
        end
        if (stage_valid[13]) begin
            p11_upd  <= context_init[4] ? noise : usat16(op_product[OP_P11] >>> 16);
            pred_p12 <= p12_lin_product[20:4];
            dh_new_c <= dh_new;
        end
        if (stage_valid[14]) begin
            p11_next   <= usat16(p11_next_value);
            p22_next   <= usat16(p22_next_value);
            p12_next_i <= sat16(p12_next_i_value);
            p12_next_q <= p12_upd_q;
            h_new_d    <= h_new_c;
            dh_new_d   <= dh_new_c;
        end
    end

    // state write data
    assign state_wdata = {h_new_d, dh_new_d, p11_next, p22_next, p12_next_i, p12_next_q};

    // ========================================================================
    // Operands
    // ========================================================================
    // gains K1 = p11 * rec and K2 = p12 * rec
    // K1 gets no rounding constant for n = 15, because its shift 15 - n is
    // zero then.
    assign op_a[OP_K1]  = {1'b0, state_p11};
    assign op_b[OP_K1]  = {1'b0, recip_value};
    assign op_c[OP_K1]  = (norm_shift == 4'd15) ? 34'sd0 : (34'sd1 <<< round_k1_bit);
    assign op_a[OP_K2I] = state_p12_i;
    assign op_b[OP_K2I] = {1'b0, recip_reg};
    assign op_c[OP_K2I] = 34'sd1 <<< round_k2_bit;
    assign op_a[OP_K2Q] = -$signed(state_b[15:0]);
    assign op_b[OP_K2Q] = {1'b0, recip_reg};
    assign op_c[OP_K2Q] = 34'sd1 <<< round_k2_bit;

    // h' = hp + rnd(K1 * e, 16)
    assign op_a[OP_HI] = {1'b0, gain_post};
    assign op_b[OP_HI] = $signed(innov_a[31:16]);
    assign op_c[OP_HI] = $signed({h_base_b[31:16], 16'h8000});
    assign op_a[OP_HQ] = {1'b0, gain_post};
    assign op_b[OP_HQ] = $signed(innov_a[15:0]);
    assign op_c[OP_HQ] = $signed({h_base_b[15:0], 16'h8000});

    // dh' = dh + rnd(K2 * e, 15)
    assign op_a[OP_D1] = $signed(gain_post);
    assign op_b[OP_D1] = $signed(innov_b[31:16]);
    assign op_c[OP_D1] = $signed({state_c[79:64], 15'h4000});
    assign op_a[OP_D3] = $signed(gain_post);
    assign op_b[OP_D3] = $signed(innov_b[15:0]);
    assign op_c[OP_D3] = $signed({state_c[63:48], 15'h4000});
    assign op_a[OP_D2] = $signed(gain_post);
    assign op_b[OP_D2] = $signed(innov_b[15:0]);
    assign op_c[OP_D2] = 34'sd0;
    assign op_a[OP_D4] = $signed(gain_post);
    assign op_b[OP_D4] = $signed(innov_b[31:16]);
    assign op_c[OP_D4] = 34'sd0;

    // p22u = p22 - rnd(K2I * p12I - K2Q * p12Q, 11)
    // The addend carries 1023 rather than 1024, because the rounded product
    // is subtracted.
    assign op_a[OP_P22A] = $signed(gain_k2_i);
    assign op_b[OP_P22A] = $signed(state_c[31:16]);
    assign op_c[OP_P22A] = 34'sd0;
    assign op_a[OP_P22B] = $signed(gain_k2_q);
    assign op_b[OP_P22B] = $signed(state_c[15:0]);
    assign op_c[OP_P22B] = $signed({7'd0, p22_d, 11'd1023});

    // p12u = rnd(K2 * R, 11), p11u = rnd(K1 * R, 16)
    assign op_a[OP_P12I] = $signed(gain_k2_i);
    assign op_b[OP_P12I] = {1'b0, noise};
    assign op_c[OP_P12I] = 34'sd1024;
    assign op_a[OP_P12Q] = $signed(gain_k2_q);
    assign op_b[OP_P12Q] = noise_negative;
    assign op_c[OP_P12Q] = 34'sd1024;
    assign op_a[OP_P11]  = {1'b0, gain_k1_c};
    assign op_b[OP_P11]  = {1'b0, noise};
    assign op_c[OP_P11]  = 34'sd32768;

    // ========================================================================
    // Weight request
    // ========================================================================
    assign update_valid = stage_valid[11];
    assign update_next  = stage_valid[10];
    assign update_h     = h_new;
    assign update_dh    = dh_new;
    assign update_m     = context_m[3];
    assign update_track = context_track[3];
    assign update_bank  = context_bank[3];

    // A symbol start after the issue drops the weight write, because the
    // weights of the started symbol must not see a snapshot accepted after
    // its first beat. The sweep of the next symbol writes that weight.
    assign update_drop  = context_started[3] | start;

endmodule
