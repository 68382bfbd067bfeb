// ============================================================================
// ulc_power_ctrl.v    Power sequencer of the tracker partitions
// ============================================================================
module ulc_power_ctrl (
    input            clk,
    input            clk_ctrl,
    input            core_rst_n,
    input            control_rst_n,
    input            ctrl_edge,
    input            test_mode,
    input            pwr_good,
    output           pwr_req,
    input            power_on,
    input            fail_clear,
    input            bist_request,
    input            bist_complete,
    input            parts_ready,
    input            credits_idle,
    output reg [3:0] power_state,
    output reg       power_fail,
    output           power_good,
    output reg       part_clock_enable,
    output reg       part_rst_n,
    output           result_enable,
    output           status_enable,
    output           snapshot_enable
);

    localparam [3:0] OFF   = 4'd0;
    localparam [3:0] REQ   = 4'd1;
    localparam [3:0] RESET = 4'd2;
    localparam [3:0] CLEAR = 4'd3;
    localparam [3:0] ON    = 4'd4;
    localparam [3:0] DRAIN = 4'd5;
    localparam [3:0] DOWN  = 4'd6;
    localparam [3:0] BIST  = 4'd7;
    localparam [3:0] FAIL  = 4'd8;

    localparam [2:0] RESET_LAST = 3'd7;

    wire       good;
    wire       powered;
    wire       supply_off;
    wire       release_state;

    reg  [3:0] state_next;
    reg  [2:0] reset_count;
    reg        bist_pending;
    reg        supply_seen_low;
    reg        request;
    reg        result_open;
    reg        status_open;

    ulc_sync u_good_sync (
        .clk (clk_ctrl),
        .d   (pwr_good),
        .q   (good)
    );

    assign powered    = power_state == RESET || power_state == CLEAR || power_state == ON
                     || power_state == DRAIN || power_state == BIST;
    assign supply_off = power_state == OFF || power_state == DOWN || power_state == FAIL;

    // next state
    always @(*) begin
        state_next = power_state;
        case (power_state)
            OFF: begin
                if (power_on && !power_fail && supply_seen_low) begin
                    state_next = REQ;
                end
            end
            REQ: begin
                if (good) begin
                    state_next = RESET;
                end
            end
            RESET: begin
                if (reset_count == RESET_LAST) begin
                    state_next = CLEAR;
                end
            end
            CLEAR: begin
                if (parts_ready) begin
                    state_next = ON;
                end
            end
            ON: begin
                if (bist_request || !power_on) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (credits_idle) begin
                    state_next = bist_pending ? BIST : DOWN;
                end
            end
            DOWN: begin
                if (!good) begin
                    state_next = OFF;
                end
            end
            BIST: begin
                if (bist_complete) begin
                    state_next = RESET;
                end
            end
            FAIL: begin
                if (!good) begin
                    state_next = OFF;
                end
            end
            default: begin
                state_next = OFF;
            end
        endcase
        if (powered && !good) begin
            state_next = FAIL;
        end
    end

    // state and registered outputs
    always @(posedge clk_ctrl) begin
        if (!control_rst_n) begin
            power_state       <= OFF;
            reset_count       <= 3'd0;
            bist_pending      <= 1'b0;
            supply_seen_low   <= 1'b0;
            power_fail        <= 1'b0;
            request           <= 1'b0;
            part_clock_enable <= 1'b0;
            result_open       <= 1'b0;
            status_open       <= 1'b0;
        end else begin
            power_state <= state_next;

            if (power_state == RESET) begin
                reset_count <= reset_count + 3'd1;
            end else begin
                reset_count <= 3'd0;
            end

            if (power_state == ON && bist_request) begin
                bist_pending <= 1'b1;
            end else if (power_state != DRAIN) begin
                bist_pending <= 1'b0;
            end

            if (state_next == REQ) begin
                supply_seen_low <= 1'b0;
            end else if (supply_off && !good) begin
                supply_seen_low <= 1'b1;
            end

            if (state_next == FAIL && power_state != FAIL) begin
                power_fail <= 1'b1;
            end else if (fail_clear) begin
                power_fail <= 1'b0;
            end

            request           <= state_next != OFF && state_next != DOWN && state_next != FAIL;
            part_clock_enable <= state_next != OFF && state_next != REQ && state_next != DOWN
                              && state_next != FAIL;
            result_open       <= state_next == ON || state_next == DRAIN;
            status_open       <= state_next == CLEAR || state_next == ON || state_next == DRAIN
                              || state_next == BIST;
        end
    end

    // partition reset
    assign release_state = power_state == CLEAR || power_state == ON || power_state == DRAIN
                        || power_state == BIST;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            part_rst_n <= 1'b0;
        end else begin
            part_rst_n <= release_state && control_rst_n;
        end
    end

    // The core-domain snp_ready register looks at the next state on the core
    // edge that is also a control edge, so it falls together with state ON.
    assign snapshot_enable = control_rst_n && (ctrl_edge ? state_next == ON : power_state == ON);

    // forced isolation and request
    assign pwr_req       = request && control_rst_n;
    assign result_enable = (result_open && control_rst_n) || test_mode;
    assign status_enable = (status_open && control_rst_n) || test_mode;
    assign power_good    = good;

endmodule
