// AXI4-Lite slave and register file on clk_cfg.
module tsc_axi #(
    parameter TAPS = 5,
    parameter TAP_BITS = 16 * ((TAPS - 1) / 2)    // h1 to hJ, 16 bits each
) (
    input             clk_cfg,
    input             cfg_rst_n,
    input             cfg_srst_n,
    input             scan_en,

    input      [15:2] s_axi_awaddr,
    input             s_axi_awvalid,
    output reg        s_axi_awready,
    input      [31:0] s_axi_wdata,
    input             s_axi_wvalid,
    output reg        s_axi_wready,
    output reg [1:0]  s_axi_bresp,
    output reg        s_axi_bvalid,
    input             s_axi_bready,
    input      [15:2] s_axi_araddr,
    input             s_axi_arvalid,
    output reg        s_axi_arready,
    output reg [31:0] s_axi_rdata,
    output reg [1:0]  s_axi_rresp,
    output reg        s_axi_rvalid,
    input             s_axi_rready,
    input      [3:0]  temp_bin,

    output reg [1:0]  cfg_zone,
    output reg        cfg_bank,
    output reg        cfg_lms_en,
    output reg [4:0]  cfg_lms_shift,
    output reg [TAP_BITS-1:0] cfg_taps,
    output reg        cfg_apply_toggle,
    output reg [3:0]  cfg_temp_bin,
    output reg        cfg_snap_toggle,

    input             cfg_sees_core_reset,
    input             core_srst_n,
    input             st_core_ready,
    input             st_pending,
    input      [1:0]  st_zone,
    input             st_bank,
    input      [3:0]  st_temp,
    input      [15:0] st_blocks,
    input             st_sat_toggle,
    input             st_snap_busy,
    input             st_snap_done,

    output            bridge_start,
    output            bridge_abort,
    output            bridge_write,
    output     [2:0]  bridge_sel,
    output     [7:0]  bridge_addr,
    output            bridge_high,
    output     [63:0] bridge_wdata,
    input             bridge_done,
    input             bridge_err,
    input      [31:0] bridge_rdata,
    input             bridge_idle
);

    localparam STATE_IDLE  = 3'd0;
    localparam STATE_WRITE = 3'd1;
    localparam STATE_READ  = 3'd2;
    localparam STATE_WAIT  = 3'd3;
    localparam STATE_BRESP = 3'd4;
    localparam STATE_RRESP = 3'd5;

    localparam RESP_OKAY   = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    localparam [23:0] ID_CODE = 24'h545343;

    localparam REG_ID     = 3'd0;
    localparam REG_CTRL   = 3'd1;
    localparam REG_TAP_A  = 3'd2;
    localparam REG_TAP_B  = 3'd3;
    localparam REG_APPLY  = 3'd4;
    localparam REG_SNAP   = 3'd5;
    localparam REG_STATUS = 3'd6;
    localparam REG_BLOCKS = 3'd7;

    reg [2:0]  state;
    reg        access_write;    // the transfer in progress is a write
    reg [15:2] access_addr;
    reg [31:0] access_wdata;

    reg [8:0]  ctrl_stage;      // {lms_shift, lms_en, bank, zone}
    reg [TAP_BITS-1:0] tap_stage;
    reg [31:0] low_half;        // low half of the next coefficient word

    reg        stat_sat;
    reg        sat_toggle_seen;

    // ADDRESS DECODE

    wire [2:0] reg_index   = access_addr[4:2];
    wire [4:0] window      = access_addr[15:11];
    wire       reg_access  = access_addr[15:5] == 11'd0;
    wire       win_access  = (window != 5'd0) & (window <= 5'd8);
    wire [2:0] win_sel     = window[2:0] - 3'd1;
    wire       win_high    = access_addr[2];
    wire       coef_window = ~win_sel[2] & ~win_sel[1];

    wire executing = (state == STATE_WRITE) | (state == STATE_READ);
    wire reg_write = (state == STATE_WRITE) & reg_access;

    wire low_half_write = (state == STATE_WRITE) & win_access & coef_window & ~win_high & ~cfg_sees_core_reset;

    // Low coefficient halves stay in the clk_cfg domain, every other window
    // access goes through the bridge.
    wire win_forward = executing & win_access & ~cfg_sees_core_reset & ~(access_write & coef_window & ~win_high);

    assign bridge_start = win_forward;
    assign bridge_abort = (state == STATE_WAIT) & cfg_sees_core_reset & ~bridge_done;
    assign bridge_write = access_write;
    assign bridge_sel   = win_sel;
    assign bridge_addr  = access_addr[10:3];
    assign bridge_high  = win_high;
    assign bridge_wdata = {access_wdata, low_half};

    // TAP FIELDS

    // Only the taps that the FIR uses are stored; the other fields of TAP_A
    // and TAP_B read as zero and ignore writes.
    wire [63:0] tap_word;

    generate
        if (TAP_BITS < 64) begin : tap_pad
            assign tap_word = {{(64 - TAP_BITS){1'b0}}, tap_stage};
        end else begin : tap_full
            assign tap_word = tap_stage;
        end
    endgenerate

    wire        tap_write = reg_write & ((reg_index == REG_TAP_A) | (reg_index == REG_TAP_B));
    wire [63:0] tap_written = (reg_index == REG_TAP_A) ? {tap_word[63:32], access_wdata} : {access_wdata, tap_word[31:0]};

    // REGISTER READ MUX

    wire [31:0] status_word = {20'd0, st_snap_done, stat_sat, st_temp, st_bank, st_zone, st_pending, cfg_sees_core_reset, st_core_ready};

    reg [31:0] reg_rdata;

    always @(*) begin
        case (reg_index)
            REG_ID:     reg_rdata = {ID_CODE, TAPS[7:0]};
            REG_CTRL:   reg_rdata = {23'd0, ctrl_stage};
            REG_TAP_A:  reg_rdata = tap_word[31:0];
            REG_TAP_B:  reg_rdata = tap_word[63:32];
            REG_SNAP:   reg_rdata = {30'd0, st_snap_done, st_snap_busy};
            REG_STATUS: reg_rdata = status_word;
            REG_BLOCKS: reg_rdata = {16'd0, st_blocks};
            default:    reg_rdata = 32'd0;
        endcase
    end

    // TRANSFER CONTROL

    // A write is taken only with both address and data present, and goes
    // ahead of a read presented in the same cycle.
    wire take_write = bridge_idle & s_axi_awvalid & s_axi_wvalid;
    wire take_read  = bridge_idle & s_axi_arvalid & ~take_write;

    wire [1:0] access_resp = win_forward | reg_access | low_half_write ? RESP_OKAY : RESP_SLVERR;

    // A write to ID or BLOCKS is answered with SLVERR and changes nothing,
    // and so is a write to SNAP while the core is in reset.
    wire read_only_write = reg_write & ((reg_index == REG_ID) | (reg_index == REG_BLOCKS));
    wire snap_refused = reg_write & (reg_index == REG_SNAP) & cfg_sees_core_reset;
    wire reg_refused = read_only_write | snap_refused;

    wire [1:0] window_resp = bridge_done & ~bridge_err ? RESP_OKAY : RESP_SLVERR;
    wire       window_end = bridge_done | cfg_sees_core_reset;

    // Transfer state and the access registers take the cfg reset
    // synchronously, because the applied settings and the bridge request
    // load from them. The port's ready, valid and response registers keep
    // the asynchronous reset, so the port is quiet from the fall of rst_cfg_n.
    always @(posedge clk_cfg) begin
        if (!cfg_srst_n) begin
            state        <= STATE_IDLE;
            access_write <= 1'b0;
            access_addr  <= 14'd0;
            access_wdata <= 32'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take_write) begin
                        access_write <= 1'b1;
                        access_addr  <= s_axi_awaddr;
                        access_wdata <= s_axi_wdata;
                        state        <= STATE_WRITE;
                    end else if (take_read) begin
                        access_write <= 1'b0;
                        access_addr  <= s_axi_araddr;
                        state        <= STATE_READ;
                    end
                end

                STATE_WRITE: begin
                    state <= win_forward ? STATE_WAIT : STATE_BRESP;
                end

                STATE_READ: begin
                    state <= win_forward ? STATE_WAIT : STATE_RRESP;
                end

                STATE_WAIT: begin
                    if (window_end)
                        state <= access_write ? STATE_BRESP : STATE_RRESP;
                end

                STATE_BRESP: begin
                    if (s_axi_bready)
                        state <= STATE_IDLE;
                end

                STATE_RRESP: begin
                    if (s_axi_rready)
                        state <= STATE_IDLE;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // PORT HANDSHAKE AND RESPONSES

    always @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_bresp   <= RESP_OKAY;
            s_axi_rvalid  <= 1'b0;
            s_axi_rresp   <= RESP_OKAY;
            s_axi_rdata   <= 32'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take_write) begin
                        s_axi_awready <= 1'b1;
                        s_axi_wready  <= 1'b1;
                    end else if (take_read) begin
                        s_axi_arready <= 1'b1;
                    end
                end

                STATE_WRITE: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready  <= 1'b0;
                    if (!win_forward) begin
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp  <= reg_refused ? RESP_SLVERR : access_resp;
                    end
                end

                STATE_READ: begin
                    s_axi_arready <= 1'b0;
                    if (!win_forward) begin
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp  <= access_resp;
                        s_axi_rdata  <= reg_access ? reg_rdata : 32'd0;
                    end
                end

                STATE_WAIT: begin
                    if (window_end & access_write) begin
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp  <= window_resp;
                    end
                    if (window_end & ~access_write) begin
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp  <= window_resp;
                        s_axi_rdata  <= bridge_done & ~bridge_err ? bridge_rdata : 32'd0;
                    end
                end

                STATE_BRESP: begin
                    if (s_axi_bready)
                        s_axi_bvalid <= 1'b0;
                end

                STATE_RRESP: begin
                    if (s_axi_rready)
                        s_axi_rvalid <= 1'b0;
                end

                default: begin
                end
            endcase
        end
    end

    // STAGING AND HOLDING REGISTERS

    wire regfile_clk;

    tsc_clock_gate u_regfile_gate (
        .clk         (clk_cfg),
        .enable      (reg_write | low_half_write | ~cfg_srst_n),
        .test_enable (scan_en),
        .gated_clk   (regfile_clk)
    );

    always @(posedge regfile_clk) begin
        if (!cfg_srst_n) begin
            ctrl_stage  <= 9'd0;
            tap_stage   <= {TAP_BITS{1'b0}};
            low_half    <= 32'd0;
        end else begin
            if (reg_write & (reg_index == REG_CTRL)) begin
                ctrl_stage <= access_wdata[8:0];
            end
            if (tap_write) begin
                tap_stage <= tap_written[TAP_BITS-1:0];
            end
            if (low_half_write) begin
                low_half <= access_wdata;
            end
        end
    end

    // APPLIED SETTINGS AND EVENTS

    always @(posedge clk_cfg) begin
        if (!cfg_srst_n) begin
            cfg_zone         <= 2'd0;
            cfg_bank         <= 1'b0;
            cfg_lms_en       <= 1'b0;
            cfg_lms_shift    <= 5'd0;
            cfg_taps         <= {TAP_BITS{1'b0}};
            cfg_apply_toggle <= 1'b0;
            cfg_snap_toggle  <= 1'b0;
            cfg_temp_bin     <= 4'd0;
        end else begin
            if (reg_write & (reg_index == REG_APPLY)) begin
                cfg_zone         <= ctrl_stage[1:0];
                cfg_bank         <= ctrl_stage[2];
                cfg_lms_en       <= ctrl_stage[3];
                cfg_lms_shift    <= ctrl_stage[8:4];
                cfg_taps         <= tap_stage;
                cfg_apply_toggle <= ~cfg_apply_toggle;
            end
            if (reg_write & (reg_index == REG_SNAP) & access_wdata[0] & ~cfg_sees_core_reset) begin
                cfg_snap_toggle <= ~cfg_snap_toggle;
            end
            cfg_temp_bin <= temp_bin;
        end
    end

    // SATURATION FLAG

    // The seen copy follows the toggle in every cycle, so neither reset can
    // leave a difference behind. A change is ignored while the core's
    // synchronous reset is low, because that reset clears the toggle.
    always @(posedge clk_cfg) begin
        sat_toggle_seen <= st_sat_toggle;
    end

    wire sat_event = (st_sat_toggle != sat_toggle_seen) & core_srst_n;
    wire sat_clear = reg_write & (reg_index == REG_STATUS) & access_wdata[10];

    always @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            stat_sat <= 1'b0;
        end else if (sat_event) begin
            stat_sat <= 1'b1;
        end else if (sat_clear) begin
            stat_sat <= 1'b0;
        end
    end

endmodule
