// ============================================================================
// ulc_axi_regs.v    AXI4-Lite slave and control registers
// ============================================================================
module ulc_axi_regs (
    input              clk_ctrl,
    input              control_rst_n,
    input      [12:0]  s_axi_awaddr,
    input              s_axi_awvalid,
    output             s_axi_awready,
    input      [31:0]  s_axi_wdata,
    input      [3:0]   s_axi_wstrb,
    input              s_axi_wvalid,
    output             s_axi_wready,
    output reg [1:0]   s_axi_bresp,
    output             s_axi_bvalid,
    input              s_axi_bready,
    input      [12:0]  s_axi_araddr,
    input              s_axi_arvalid,
    output             s_axi_arready,
    output reg [31:0]  s_axi_rdata,
    output reg [1:0]   s_axi_rresp,
    output             s_axi_rvalid,
    input              s_axi_rready,
    output reg         power_on,
    output reg         fail_clear,
    output reg         bist_start,
    output reg         table_write,
    output reg [5:0]   table_entry,
    output     [3:0]   cfg_spacing,
    output reg [1:0]   cfg_shift,
    output reg [15:0]  cfg_noise,
    output reg [15:0]  cfg_q_h,
    output reg [15:0]  cfg_q_dh,
    output reg [15:0]  cfg_p_dh,
    output reg [319:0] beam_pending,
    input      [3:0]   power_state,
    input              power_fail,
    input              power_good,
    input      [31:0]  bist_status,
    input      [31:0]  symbols,
    output reg         snapshot_request,
    output reg [9:0]   snapshot_address,
    input              snapshot_done,
    input      [31:0]  snapshot_data
);

    localparam [31:0] BLOCK_ID = 32'h554C_4301;

    localparam [1:0]  OKAY   = 2'b00;
    localparam [1:0]  SLVERR = 2'b10;

    localparam [2:0]  IDLE           = 3'd0;
    localparam [2:0]  WRITE_ADDRESS  = 3'd1;
    localparam [2:0]  WRITE_EXECUTE  = 3'd2;
    localparam [2:0]  WRITE_RESPONSE = 3'd3;
    localparam [2:0]  READ_ADDRESS   = 3'd4;
    localparam [2:0]  READ_EXECUTE   = 3'd5;
    localparam [2:0]  READ_WAIT      = 3'd6;
    localparam [2:0]  READ_RESPONSE  = 3'd7;

    localparam [10:0] WORD_ID          = 11'h000;
    localparam [10:0] WORD_PWR_CTRL    = 11'h001;
    localparam [10:0] WORD_PWR_STATUS  = 11'h002;
    localparam [10:0] WORD_TRK_CFG     = 11'h003;
    localparam [10:0] WORD_NOISE       = 11'h004;
    localparam [10:0] WORD_PROC_NOISE  = 11'h005;
    localparam [10:0] WORD_INIT_COV    = 11'h006;
    localparam [10:0] WORD_BIST_CTRL   = 11'h008;
    localparam [10:0] WORD_BIST_STATUS = 11'h009;
    localparam [10:0] WORD_SYMBOLS     = 11'h00A;

    reg  [12:2] awaddr_q;
    reg  [31:0] wdata_q;
    reg  [3:0]  wstrb_q;
    reg  [12:2] araddr_q;
    reg         awvalid_q;
    reg         wvalid_q;
    reg         arvalid_q;

    reg  [2:0]  bus_state;
    reg         awready_reg;
    reg         wready_reg;
    reg         arready_reg;
    reg         bvalid_reg;
    reg         rvalid_reg;
    reg  [3:0]  spacing;

    reg  [31:0] read_value;
    reg         read_mapped;

    wire [10:0] write_word;
    wire [10:0] read_word;
    wire [5:0]  write_entry;
    wire [5:0]  read_entry;
    wire        write_beam;
    wire        read_beam;
    wire        read_snapshot;
    wire        write_execute;
    wire        writable;

    // port registers
    always @(posedge clk_ctrl) begin
        awaddr_q <= s_axi_awaddr[12:2];
        wdata_q  <= s_axi_wdata;
        wstrb_q  <= s_axi_wstrb;
        araddr_q <= s_axi_araddr[12:2];
    end

    always @(posedge clk_ctrl) begin
        if (!control_rst_n) begin
            awvalid_q <= 1'b0;
            wvalid_q  <= 1'b0;
            arvalid_q <= 1'b0;
        end else begin
            awvalid_q <= s_axi_awvalid;
            wvalid_q  <= s_axi_wvalid;
            arvalid_q <= s_axi_arvalid;
        end
    end

    // beam table
    genvar entry;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : gen_entry
            localparam integer RESET_BEAM = (2 * (entry / 4) + entry % 4) % 32;

            always @(posedge clk_ctrl) begin
                if (!control_rst_n) begin
                    beam_pending[5*entry +: 5] <= RESET_BEAM[4:0];
                end else if (write_execute && write_beam && wstrb_q[0] && write_entry == entry) begin
                    beam_pending[5*entry +: 5] <= wdata_q[4:0];
                end
            end
        end
    endgenerate

    // decode
    assign write_word    = awaddr_q[12:2];
    assign read_word     = araddr_q[12:2];
    assign write_entry   = awaddr_q[7:2];
    assign read_entry    = araddr_q[7:2];
    assign write_beam    = awaddr_q[12:8] == 5'b00001;
    assign read_beam     = araddr_q[12:8] == 5'b00001;
    assign read_snapshot = araddr_q[12];
    assign write_execute = bus_state == WRITE_EXECUTE;

    assign writable = write_beam
                   || write_word == WORD_PWR_CTRL
                   || write_word == WORD_PWR_STATUS
                   || write_word == WORD_TRK_CFG
                   || write_word == WORD_NOISE
                   || write_word == WORD_PROC_NOISE
                   || write_word == WORD_INIT_COV
                   || write_word == WORD_BIST_CTRL;

    // Ready and valid handshakes are one transaction at a time. The valid
    // inputs are taken from the port registers, so ready rises one cycle
    // after valid. The write goes first when both could be accepted.
    always @(posedge clk_ctrl) begin
        if (!control_rst_n) begin
            bus_state        <= IDLE;
            awready_reg      <= 1'b0;
            wready_reg       <= 1'b0;
            arready_reg      <= 1'b0;
            bvalid_reg       <= 1'b0;
            rvalid_reg       <= 1'b0;
            snapshot_request <= 1'b0;
        end else begin
            case (bus_state)
                IDLE: begin
                    if (awvalid_q && wvalid_q) begin
                        awready_reg <= 1'b1;
                        wready_reg  <= 1'b1;
                        bus_state   <= WRITE_ADDRESS;
                    end else if (arvalid_q) begin
                        arready_reg <= 1'b1;
                        bus_state   <= READ_ADDRESS;
                    end
                end
                WRITE_ADDRESS: begin
                    awready_reg <= 1'b0;
                    wready_reg  <= 1'b0;
                    bus_state   <= WRITE_EXECUTE;
                end
                WRITE_EXECUTE: begin
                    bvalid_reg <= 1'b1;
                    bus_state  <= WRITE_RESPONSE;
                end
                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        bvalid_reg <= 1'b0;
                        bus_state  <= IDLE;
                    end
                end
                READ_ADDRESS: begin
                    arready_reg <= 1'b0;
                    bus_state   <= READ_EXECUTE;
                end
                READ_EXECUTE: begin
                    if (read_snapshot && !bist_status[0]) begin
                        snapshot_request <= 1'b1;
                        bus_state        <= READ_WAIT;
                    end else begin
                        rvalid_reg <= 1'b1;
                        bus_state  <= READ_RESPONSE;
                    end
                end
                READ_WAIT: begin
                    if (snapshot_done) begin
                        snapshot_request <= 1'b0;
                        rvalid_reg       <= 1'b1;
                        bus_state        <= READ_RESPONSE;
                    end
                end
                default: begin
                    if (s_axi_rready) begin
                        rvalid_reg <= 1'b0;
                        bus_state  <= IDLE;
                    end
                end
            endcase
        end
    end

    // write
    always @(posedge clk_ctrl) begin
        if (!control_rst_n) begin
            power_on     <= 1'b0;
            fail_clear   <= 1'b0;
            bist_start   <= 1'b0;
            table_write  <= 1'b0;
            spacing      <= 4'd4;
            cfg_shift    <= 2'd2;
            cfg_noise    <= 16'h0100;
            cfg_q_h      <= 16'h0010;
            cfg_q_dh     <= 16'h0010;
            cfg_p_dh     <= 16'h1000;
            s_axi_bresp  <= OKAY;
        end else begin
            fail_clear  <= write_execute && write_word == WORD_PWR_STATUS && wstrb_q[1] && wdata_q[8];
            bist_start  <= write_execute && write_word == WORD_BIST_CTRL && wstrb_q[0] && wdata_q[0];
            table_write <= write_execute && write_beam;
            if (write_execute) begin
                s_axi_bresp <= writable ? OKAY : SLVERR;
                table_entry <= write_entry;
                if (write_word == WORD_PWR_CTRL && wstrb_q[0]) begin
                    power_on <= wdata_q[0];
                end
                if (write_word == WORD_TRK_CFG && wstrb_q[0]) begin
                    spacing <= wdata_q[3:0];
                end
                if (write_word == WORD_TRK_CFG && wstrb_q[1]) begin
                    cfg_shift <= wdata_q[9:8];
                end
                if (write_word == WORD_NOISE && wstrb_q[0]) begin
                    cfg_noise[7:0] <= wdata_q[7:0];
                end
                if (write_word == WORD_NOISE && wstrb_q[1]) begin
                    cfg_noise[15:8] <= wdata_q[15:8];
                end
                if (write_word == WORD_PROC_NOISE && wstrb_q[0]) begin
                    cfg_q_h[7:0] <= wdata_q[7:0];
                end
                if (write_word == WORD_PROC_NOISE && wstrb_q[1]) begin
                    cfg_q_h[15:8] <= wdata_q[15:8];
                end
                if (write_word == WORD_PROC_NOISE && wstrb_q[2]) begin
                    cfg_q_dh[7:0] <= wdata_q[23:16];
                end
                if (write_word == WORD_PROC_NOISE && wstrb_q[3]) begin
                    cfg_q_dh[15:8] <= wdata_q[31:24];
                end
                if (write_word == WORD_INIT_COV && wstrb_q[0]) begin
                    cfg_p_dh[7:0] <= wdata_q[7:0];
                end
                if (write_word == WORD_INIT_COV && wstrb_q[1]) begin
                    cfg_p_dh[15:8] <= wdata_q[15:8];
                end
            end
        end
    end

    assign cfg_spacing = spacing == 4'd0 ? 4'd1 : spacing;

    // read
    always @(*) begin
        read_mapped = 1'b1;
        read_value  = 32'd0;
        if (read_beam) begin
            read_value[4:0] = beam_pending[5*read_entry +: 5];
        end else begin
            case (read_word)
                WORD_ID: begin
                    read_value = BLOCK_ID;
                end
                WORD_PWR_CTRL: begin
                    read_value[0] = power_on;
                end
                WORD_PWR_STATUS: begin
                    read_value[3:0] = power_state;
                    read_value[8]   = power_fail;
                    read_value[9]   = power_good;
                end
                WORD_TRK_CFG: begin
                    read_value[3:0] = spacing;
                    read_value[9:8] = cfg_shift;
                end
                WORD_NOISE: begin
                    read_value[15:0] = cfg_noise;
                end
                WORD_PROC_NOISE: begin
                    read_value = {cfg_q_dh, cfg_q_h};
                end
                WORD_INIT_COV: begin
                    read_value[15:0] = cfg_p_dh;
                end
                WORD_BIST_CTRL: begin
                    read_value = 32'd0;
                end
                WORD_BIST_STATUS: begin
                    read_value = bist_status;
                end
                WORD_SYMBOLS: begin
                    read_value = symbols;
                end
                default: begin
                    read_mapped = 1'b0;
                end
            endcase
        end
    end

    always @(posedge clk_ctrl) begin
        if (!control_rst_n) begin
            s_axi_rdata      <= 32'd0;
            s_axi_rresp      <= OKAY;
            snapshot_address <= 10'd0;
        end else if (bus_state == READ_EXECUTE) begin
            snapshot_address <= araddr_q[11:2];
            if (read_snapshot) begin
                s_axi_rdata <= 32'd0;
                s_axi_rresp <= bist_status[0] ? SLVERR : OKAY;
            end else begin
                s_axi_rdata <= read_value;
                s_axi_rresp <= read_mapped ? OKAY : SLVERR;
            end
        end else if (bus_state == READ_WAIT && snapshot_done) begin
            s_axi_rdata <= snapshot_data;
        end
    end

    // Every ready and valid output is held low while the control domain is
    // in reset, because clk_ctrl is stopped during the core reset.
    assign s_axi_awready = awready_reg && control_rst_n;
    assign s_axi_wready  = wready_reg && control_rst_n;
    assign s_axi_arready = arready_reg && control_rst_n;
    assign s_axi_bvalid  = bvalid_reg && control_rst_n;
    assign s_axi_rvalid  = rvalid_reg && control_rst_n;

endmodule
