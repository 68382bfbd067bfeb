// ============================================================================
// ulc_axi_master.sv    AXI4-Lite master and protocol monitor
// ============================================================================
`timescale 1ns/1ps

module ulc_axi_master (
    input             clk,
    input             ctrl_phase,
    input             abort,
    output reg [12:0] awaddr,
    output reg        awvalid,
    input             awready,
    output reg [31:0] wdata,
    output reg [3:0]  wstrb,
    output reg        wvalid,
    input             wready,
    input      [1:0]  bresp,
    input             bvalid,
    output reg        bready,
    output reg [12:0] araddr,
    output reg        arvalid,
    input             arready,
    input      [31:0] rdata,
    input      [1:0]  rresp,
    input             rvalid,
    output reg        rready
);

    integer    cycle;
    reg        failed;
    integer    ctrl_edges;
    integer    backpressure;

    // handshake counters and captures
    integer    aw_count;
    integer    w_count;
    integer    b_count;
    integer    ar_count;
    integer    r_count;
    integer    b_cycle;
    integer    ar_cycle;
    reg [1:0]  b_resp;
    reg [1:0]  r_resp;
    reg [31:0] r_data;
    integer    transactions;

    // monitor state
    reg        write_open;
    reg        read_open;
    reg        phase_before;
    reg        awready_before;
    reg        wready_before;
    reg        bvalid_before;
    reg        arready_before;
    reg        rvalid_before;
    reg        aw_edge_before;
    reg        b_pending;
    reg        r_pending;
    reg [1:0]  b_held;
    reg [1:0]  r_held_resp;
    reg [31:0] r_held_data;
    reg        abort_before;

    initial begin
        awaddr = 13'd0;
        awvalid = 1'b0;
        wdata = 32'd0;
        wstrb = 4'd0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = 13'd0;
        arvalid = 1'b0;
        rready = 1'b0;
        cycle = 0;
        failed = 1'b0;
        ctrl_edges = 0;
        backpressure = 0;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_cycle = 0;
        ar_cycle = 0;
        b_resp = 2'd0;
        r_resp = 2'd0;
        r_data = 32'd0;
        transactions = 0;
        write_open = 1'b0;
        read_open = 1'b0;
        phase_before = 1'b0;
        awready_before = 1'b0;
        wready_before = 1'b0;
        bvalid_before = 1'b0;
        arready_before = 1'b0;
        rvalid_before = 1'b0;
        aw_edge_before = 1'b0;
        b_pending = 1'b0;
        r_pending = 1'b0;
        b_held = 2'd0;
        r_held_resp = 2'd0;
        r_held_data = 32'd0;
        abort_before = 1'b0;
    end

    task automatic fail(input string why);
        if (!failed) $display("BENCH FAIL AXI %s (cycle %0d, %0.3f ns)", why, cycle, $realtime);
        failed = 1'b1;
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    always @(posedge clk) begin : monitor
        reg aw_hs;
        reg w_hs;
        reg b_hs;
        reg ar_hs;
        reg r_hs;

        cycle = cycle + 1;

        // Outputs are registers on clk_ctrl, so they may rise only just
        // after a control edge. The reset flag may pull them low at any edge.
        // Nothing is judged while a reset is applied, because a netlist that
        // starts from a random state settles only once the reset has acted.
        if (!phase_before && !abort && !abort_before) begin
            if (awready && !awready_before) fail("awready rose after a core-only edge");
            if (wready && !wready_before) fail("wready rose after a core-only edge");
            if (bvalid && !bvalid_before) fail("bvalid rose after a core-only edge");
            if (arready && !arready_before) fail("arready rose after a core-only edge");
            if (rvalid && !rvalid_before) fail("rvalid rose after a core-only edge");
        end

        if (ctrl_phase) begin
            ctrl_edges = ctrl_edges + 1;
        end

        if (abort || abort_before) begin
            write_open = 1'b0;
            read_open = 1'b0;
            b_pending = 1'b0;
            r_pending = 1'b0;
            aw_edge_before = 1'b0;
        end else if (ctrl_phase) begin
            aw_hs = awvalid && awready;
            w_hs = wvalid && wready;
            b_hs = bvalid && bready;
            ar_hs = arvalid && arready;
            r_hs = rvalid && rready;

            // write address and data together
            if (awready !== wready) fail($sformatf("awready %0b and wready %0b differ", awready, wready));
            if (awready && !(awvalid && wvalid)) fail("write accepted without both AW and W valid");
            if (awready && aw_edge_before) fail("awready high for more than one control cycle");
            aw_edge_before = awready;

            // one transaction at a time
            if (aw_hs && (write_open || read_open)) fail("write accepted while another transaction is open");
            if (ar_hs && (write_open || read_open)) fail("read accepted while another transaction is open");

            // responses
            if (bvalid && !write_open && !aw_hs) fail("bvalid without an open write");
            if (rvalid && !read_open && !ar_hs) fail("rvalid without an open read");
            if (b_pending && !bvalid) fail("bvalid dropped before bready");
            if (b_pending && bvalid && bresp !== b_held) fail("bresp changed while bvalid was held");
            if (r_pending && !rvalid) fail("rvalid dropped before rready");
            if (r_pending && rvalid && (rresp !== r_held_resp || rdata !== r_held_data)) fail("rdata or rresp changed while rvalid was held");
            if (bvalid && (bresp == 2'd1 || bresp == 2'd3)) fail($sformatf("bresp %0d is neither OKAY nor SLVERR", bresp));
            if (rvalid && (rresp == 2'd1 || rresp == 2'd3)) fail($sformatf("rresp %0d is neither OKAY nor SLVERR", rresp));
            b_pending = bvalid && !b_hs;
            r_pending = rvalid && !r_hs;
            b_held = bresp;
            r_held_resp = rresp;
            r_held_data = rdata;

            if (aw_hs) begin
                write_open = 1'b1;
                aw_count = aw_count + 1;
            end
            if (w_hs) begin
                w_count = w_count + 1;
            end
            if (b_hs) begin
                write_open = 1'b0;
                b_count = b_count + 1;
                b_cycle = cycle;
                b_resp = bresp;
                transactions = transactions + 1;
            end
            if (ar_hs) begin
                read_open = 1'b1;
                ar_count = ar_count + 1;
                ar_cycle = cycle;
            end
            if (r_hs) begin
                read_open = 1'b0;
                r_count = r_count + 1;
                r_resp = rresp;
                r_data = rdata;
                transactions = transactions + 1;
            end
        end

        abort_before = abort;
        phase_before = ctrl_phase;
        awready_before = awready;
        wready_before = wready;
        bvalid_before = bvalid;
        arready_before = arready;
        rvalid_before = rvalid;
    end

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------

    // Every task is entered at a falling edge of clk and presents its
    // signals at once, so a caller controls the exact cycle of a request.

    function automatic reg ready_draw();
        return ($urandom_range(99) >= backpressure);
    endfunction

    task automatic wait_ctrl_edges(input integer count);
        integer start;
        start = ctrl_edges;
        while (ctrl_edges < start + count && !abort) @(negedge clk);
    endtask

    task automatic drive_aw(input [12:0] addr, input integer delay);
        integer start;
        start = aw_count;
        if (delay > 0) wait_ctrl_edges(delay);
        awaddr = addr;
        awvalid = 1'b1;
        while (aw_count == start && !abort) @(negedge clk);
        awvalid = 1'b0;
        awaddr = 13'($urandom);
    endtask

    task automatic drive_w(input [31:0] data, input [3:0] strb, input integer delay);
        integer start;
        start = w_count;
        if (delay > 0) wait_ctrl_edges(delay);
        wdata = data;
        wstrb = strb;
        wvalid = 1'b1;
        while (w_count == start && !abort) @(negedge clk);
        wvalid = 1'b0;
        wdata = $urandom;
        wstrb = 4'($urandom);
    endtask

    task automatic drive_ar(input [12:0] addr);
        integer start;
        start = ar_count;
        araddr = addr;
        arvalid = 1'b1;
        while (ar_count == start && !abort) @(negedge clk);
        arvalid = 1'b0;
        araddr = 13'($urandom);
    endtask

    task automatic take_b(input integer start, output reg [1:0] resp, output reg ok);
        while (b_count == start && !abort) begin
            bready = ready_draw();
            @(negedge clk);
        end
        bready = 1'b0;
        resp = b_resp;
        ok = !abort && (b_count != start);
    endtask

    task automatic take_r(input integer start, output reg [31:0] data, output reg [1:0] resp,
                          output reg ok);
        while (r_count == start && !abort) begin
            rready = ready_draw();
            @(negedge clk);
        end
        rready = 1'b0;
        data = r_data;
        resp = r_resp;
        ok = !abort && (r_count != start);
    endtask

    // AW and W are each presented after their own delay in control cycles.
    // With a read address, the read is presented in the same cycle as the
    // write request.
    task automatic access(input reg do_write, input reg do_read,
                          input [12:0] waddr, input [31:0] data, input [3:0] strb,
                          input integer aw_delay, input integer w_delay, input [12:0] raddr,
                          output reg [1:0] wresp, output reg wok,
                          output reg [31:0] rdata_out, output reg [1:0] rresp_out, output reg rok,
                          output integer address_cycle, output integer response_cycle);
        integer b_start;
        integer r_start;
        b_start = b_count;
        r_start = r_count;
        wok = 1'b0;
        rok = 1'b0;
        wresp = 2'd0;
        rresp_out = 2'd0;
        rdata_out = 32'd0;
        address_cycle = 0;
        response_cycle = 0;
        fork
            if (do_write) begin
                fork
                    drive_aw(waddr, aw_delay);
                    drive_w(data, strb, w_delay);
                join
                take_b(b_start, wresp, wok);
                response_cycle = b_cycle;
            end
            if (do_read) begin
                drive_ar(raddr);
                address_cycle = ar_cycle;
                take_r(r_start, rdata_out, rresp_out, rok);
            end
        join
    endtask

endmodule
