// ============================================================================
// ulc_scan_tb.sv    Scan shift through a gate-level netlist
// ============================================================================
`timescale 1ns/1ps

module ulc_scan_tb;

`ifdef ULC_SCAN_TOP
    localparam integer CHAINS = 20;
`else
    localparam integer CHAINS = 4;
`endif
    localparam integer MAX_CYCLES = 16384;

    reg               clk     = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Shift clock, 100 MHz
    always #5 clk = ~clk;

    // ========================================================================
    // Design
    // ========================================================================
    // Every other input floats. In shift each SDFH takes SI whatever its D,
    // and scan_en or test_mode holds every clock gate and clamp open.

`ifdef ULC_SCAN_TOP
    ulc_top dut (
        .clk       (clk),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    ulc_part dut (
        .clk      (clk),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // ========================================================================
    // Shift and compare
    // ========================================================================

    integer          length       [0:CHAINS-1];
    integer          chain_errors [0:CHAINS-1];
    integer          first_error  [0:CHAINS-1];
    integer          compared     [0:CHAINS-1];
    reg [CHAINS-1:0] sent         [0:MAX_CYCLES-1];
    reg [1023:0]     lengths_file;
    reg [1023:0]     header;
    reg              expected;
    integer          file;
    integer          status;
    integer          seed;
    integer          margin;
    integer          longest;
    integer          cycles;
    integer          cycle;
    integer          chain;
    integer          errors;
    integer          bits;

    initial begin
        // Chain lengths, one line a chain
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL no +lengths file");
            $finish;
        end
        file = $fopen(lengths_file, "r");
        if (file == 0) begin
            $display("SCAN FAIL cannot open %0s", lengths_file);
            $finish;
        end
        status = $fgets(header, file);
        if (status == 0 || header[8*status-1 -: 8] != "#") begin
            $display("SCAN FAIL %0s does not start with its generator line", lengths_file);
            $finish;
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            status = $fscanf(file, "%d\n", length[chain]);
            if (status != 1 || length[chain] < 1) begin
                $display("SCAN FAIL no length for chain %0d in %0s", chain, lengths_file);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
            chain_errors[chain] = 0;
            first_error[chain]  = -1;
            compared[chain]     = 0;
        end
        $fclose(file);

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("margin=%d", margin))
            margin = 512;
        cycles = longest + margin;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
            $finish;
        end

        // The bit sent in cycle n leaves a chain of L flops L cycles later,
        // inverted once for each flop, because SDFH has only a QN output.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = sent[cycle - length[chain]][chain] ^ length[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (first_error[chain] < 0) begin
                            first_error[chain] = cycle;
                            $display("scan_out[%0d] is %b in cycle %0d, %b expected",
                                     chain, scan_out[chain], cycle, expected);
                        end
                        chain_errors[chain] = chain_errors[chain] + 1;
                    end
                end
            end
            sent[cycle] = $random(seed);
            scan_in     = sent[cycle];
        end

        // Verdict
        errors = 0;
        bits   = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("CHAIN %2d  length %5d  compared %5d  errors %5d", chain, length[chain],
                     compared[chain], chain_errors[chain]);
            errors = errors + chain_errors[chain];
            bits   = bits + compared[chain];
        end
        if (errors == 0)
            $display("SCAN PASS %0d chains, %0d bits compared in %0d cycles", CHAINS, bits, cycles);
        else
            $display("SCAN FAIL %0d of %0d bits wrong", errors, bits);
        $finish;
    end

endmodule
