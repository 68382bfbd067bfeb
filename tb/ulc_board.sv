// ============================================================================
// ulc_board.sv    VDD_TRK supply and pwr_good responder
// ============================================================================
`timescale 1ns/1ps

module ulc_board (
    input      clk,
    input      pwr_req,
    output reg pwr_good
);

    real    rise_ns;
    real    fall_ns;
    real    change_ns;
    reg     request;
    reg     collapsed;
    reg     request_before;
    integer low_cycles;
    integer cycle;
    reg     failed;
    integer fall_cycle;
    integer sessions;
    integer dip_cycles;

    initial begin
        pwr_good = 1'b0;
        rise_ns = 200.0;
        fall_ns = 1000.0;
        change_ns = 0.0;
        request = 1'b0;
        collapsed = 1'b0;
        request_before = 1'b0;
        low_cycles = 1000;
        cycle = 0;
        failed = 1'b0;
        fall_cycle = 0;
        sessions = 0;
        dip_cycles = 0;
    end

    task automatic set_delays(input real rise, input real fall);
        rise_ns = rise;
        fall_ns = fall;
    endtask

    // The supply leaves its range at once and stays off until the request
    // has been withdrawn, as after a real brown-out.
    task automatic collapse();
        collapsed = 1'b1;
        pwr_good = 1'b0;
        fall_cycle = cycle;
    endtask

    // The monitor drops pwr_good for a few cycles and then finds the supply
    // in range again, although the block may already have let it go.
    task automatic dip(input integer cycles);
        dip_cycles = cycles;
        pwr_good = 1'b0;
    endtask

    // supply ramps
    always @(negedge clk) begin
        if (pwr_req !== request) begin
            request = pwr_req;
            change_ns = $realtime;
        end
        if (dip_cycles > 0) begin
            dip_cycles = dip_cycles - 1;
            if (dip_cycles == 0) pwr_good = 1'b1;
        end else if (collapsed) begin
            if (!request) begin
                collapsed = 1'b0;
            end
        end else if (request && !pwr_good && ($realtime - change_ns >= rise_ns)) begin
            pwr_good = 1'b1;
            sessions = sessions + 1;
        end else if (!request && pwr_good && ($realtime - change_ns >= fall_ns)) begin
            pwr_good = 1'b0;
            fall_cycle = cycle;
        end
    end

    // A new request must find the supply off. The controller sees pwr_good
    // through two flip-flops on clk_ctrl, so the pin must have been low for
    // at least two core cycles before pwr_req rises.
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (pwr_req && !request_before && (pwr_good || low_cycles < 2)) begin
            $display("BENCH FAIL pwr_req rose while pwr_good had not been seen low (pwr_good %0b, low for %0d cycles, cycle %0d, %0.3f ns)",
                     pwr_good, low_cycles, cycle, $realtime);
            failed = 1'b1;
            $finish;
        end
        request_before = pwr_req;
        if (pwr_good) begin
            low_cycles = 0;
        end else if (low_cycles < 1000000) begin
            low_cycles = low_cycles + 1;
        end
    end

endmodule
