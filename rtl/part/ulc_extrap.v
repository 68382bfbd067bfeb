// ============================================================================
// ulc_extrap.v    Track sweep and weight extrapolation
// ============================================================================
module ulc_extrap (
    input         clk,
    input         rst_n,
    // symbol events
    input         start,
    input  [3:0]  symbol_k,
    input  [3:0]  spacing,
    input         idle_bank,
    input         clear_busy,
    // state port and sweep
    input         state_port_free,
    input  [63:0] state_rdata,
    output        sweep_read,
    output [7:0]  sweep_track,
    input         sweep_in_flight,
    input         sweep_valid_bit,
    input         sweep_updated_bit,
    input         issue,
    input  [7:0]  issue_track,
    // tracker updates
    input         update_valid,
    input         update_next,
    input  [31:0] update_h,
    input  [31:0] update_dh,
    input  [4:0]  update_m,
    input  [7:0]  update_track,
    input         update_bank,
    input         update_drop,
    // weight bank requests
    output        request_valid,
    output [6:0]  request_word,
    output        request_lane,
    output        request_bank,
    output [19:0] write_weight
);

    // ========================================================================
    // Sweep
    // ========================================================================
    reg         sweep_active;
    reg  [7:0]  sweep_pointer;
    reg         read_pending;
    reg  [7:0]  read_track;
    reg         read_valid_bit;
    reg         read_updated_bit;
    reg         held_valid;
    reg         held_stale;
    reg  [7:0]  held_track;
    reg  [31:0] held_h;
    reg  [31:0] held_dh;
    reg  [4:0]  held_m;
    reg         weight_busy;

    wire        held_grant;
    wire        held_leave;
    wire        read_stale;
    wire [4:0]  step_updated;

    // sweep control
    // Updates enter the weight unit at a fixed stage and cannot wait. A held
    // track is granted only when no update comes in this cycle or the next,
    // because a request holds its bank's port for two cycles.
    assign held_grant   = held_valid & !held_stale & !update_valid & !update_next & !weight_busy & !clear_busy;
    assign held_leave   = held_grant | (held_valid & held_stale);
    assign sweep_read   = sweep_active & state_port_free & !sweep_in_flight & !read_pending & (!held_valid | held_leave) & !clear_busy;
    assign sweep_track  = sweep_pointer;
    assign read_stale   = issue & (issue_track == read_track);
    assign step_updated = {1'b0, symbol_k} + 5'd1;

    // sweep never reads in flight
    always @(posedge clk) begin
        if (rst_n && sweep_read) begin
            assert (!sweep_in_flight);
        end
    end

    // sweep pointer
    // The sweep of the next symbol's weights begins at each symbol start.
    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_active  <= 1'b0;
            sweep_pointer <= 8'd0;
            read_pending  <= 1'b0;
            held_valid    <= 1'b0;
        end else if (start) begin
            sweep_active  <= 1'b1;
            sweep_pointer <= 8'd0;
            read_pending  <= 1'b0;
            held_valid    <= 1'b0;
        end else begin
            if (sweep_read) begin
                sweep_pointer <= sweep_pointer + 8'd1;
                if (sweep_pointer == 8'd255) begin
                    sweep_active <= 1'b0;
                end
            end
            read_pending <= sweep_read;
            if (read_pending) begin
                held_valid <= 1'b1;
            end else if (held_leave) begin
                held_valid <= 1'b0;
            end
        end
    end

    // read and held track
    // A held track that is issued again goes stale and is dropped, because
    // its update writes the weight.
    always @(posedge clk) begin
        if (sweep_read) begin
            read_track       <= sweep_pointer;
            read_valid_bit   <= sweep_valid_bit;
            read_updated_bit <= sweep_updated_bit;
        end
        if (read_pending) begin
            held_track <= read_track;
            held_stale <= read_stale;
            held_h     <= read_valid_bit ? state_rdata[63:32] : 32'd0;
            held_dh    <= read_valid_bit ? state_rdata[31:0] : 32'd0;
            held_m     <= read_updated_bit ? step_updated : step_updated + {1'b0, spacing};
        end else begin
            held_stale <= held_stale | (issue & (issue_track == held_track));
        end
    end

    // ========================================================================
    // Weight extrapolation and bank read
    // ========================================================================
    reg  signed [15:0] weight_i;
    reg  signed [15:0] weight_q;

    wire        [31:0] unit_h;
    wire        [31:0] unit_dh;
    wire        [4:0]  unit_m;
    wire        [7:0]  unit_track;
    wire signed [5:0]  unit_factor;
    wire signed [21:0] sum_i;
    wire signed [21:0] sum_q;

    // unit operands
    assign unit_h      = update_valid ? update_h : held_h;
    assign unit_dh     = update_valid ? update_dh : held_dh;
    assign unit_m      = update_valid ? update_m : held_m;
    assign unit_track  = update_valid ? update_track : held_track;
    assign unit_factor = {1'b0, unit_m};

    // unit busy
    always @(posedge clk) begin
        if (!rst_n) begin
            weight_busy <= 1'b0;
        end else begin
            weight_busy <= update_valid | held_grant;
        end
    end

    // x = h + m * dh, rounded
    // The Q sum starts from 31 rather than 32, so that the shift gives
    // -rnd(x_q, 6) for the conjugate.
    assign sum_i = $signed(unit_h[31:16]) + unit_factor * $signed(unit_dh[31:16]) + 22'sd32;
    assign sum_q = 22'sd31 - $signed(unit_h[15:0]) - unit_factor * $signed(unit_dh[15:0]);

    // weight register
    always @(posedge clk) begin
        weight_i <= sum_i[21:6];
        weight_q <= sum_q[21:6];
    end

    // bank request
    assign request_valid = (update_valid & !update_drop) | held_grant;
    assign request_word  = {unit_track[3:0], unit_track[7], unit_track[5:4]};
    assign request_lane  = unit_track[6];
    assign request_bank  = update_valid ? update_bank : idle_bank;

    // ========================================================================
    // Weight saturation and bank write
    // ========================================================================
    // saturation to 10 bits
    function automatic [9:0] sat10;
        input signed [15:0] value;
        begin
            if (value > 16'sd511) begin
                sat10 = 10'h1ff;
            end else if (value < -16'sd512) begin
                sat10 = 10'h200;
            end else begin
                sat10 = value[9:0];
            end
        end
    endfunction

    assign write_weight = {sat10(weight_i), sat10(weight_q)};

endmodule
