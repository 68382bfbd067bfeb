// ============================================================================
// ulc_sample_in.v    Sample port register and staging banks
// ============================================================================
module ulc_sample_in (
    input              clk,
    input              core_rst_n,
    input              smp_valid,
    input              smp_sos,
    input              smp_dmrs,
    input      [95:0]  smp_data,
    output             sos_beat,
    output             sos_dmrs,
    output             subcarrier_done,
    output reg [767:0] read_bank
);

    reg         port_valid;
    reg         port_sos;
    reg         port_dmrs;
    reg  [95:0] port_data;

    reg         aligned;
    reg  [2:0]  beat_count;
    reg [671:0] fill_bank;

    wire        beat_accept;
    wire [2:0]  beat_index;

    // port register
    always @(posedge clk) begin
        if (!core_rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= smp_valid;
        end
    end

    always @(posedge clk) begin
        port_sos  <= smp_sos;
        port_dmrs <= smp_dmrs;
        port_data <= smp_data;
    end

    // beat count
    assign beat_accept     = port_valid && (port_sos || aligned);
    assign beat_index      = port_sos ? 3'd0 : beat_count;
    assign subcarrier_done = beat_accept && beat_index == 3'd7;
    assign sos_beat        = port_valid && port_sos;
    assign sos_dmrs        = port_dmrs;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            aligned    <= 1'b0;
            beat_count <= 3'd0;
        end else if (beat_accept) begin
            aligned    <= 1'b1;
            beat_count <= beat_index + 3'd1;
        end
    end

    // Beats 0 to 6 wait in the fill bank. Beat 7 goes straight from the port
    // register into the read bank, which is loaded whole in that cycle.
    genvar beat;

    generate
        for (beat = 0; beat < 7; beat = beat + 1) begin : gen_fill
            always @(posedge clk) begin
                if (beat_accept && beat_index == beat) begin
                    fill_bank[96*beat +: 96] <= port_data;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (subcarrier_done) begin
            read_bank <= {port_data, fill_bank};
        end
    end

endmodule
