// Top level of the four-way interleaved ADC gain, offset and skew corrector.
module delaware_tsc #(
    parameter TAPS = 5
) (
    // WEST
    input         clk_core,
    /* verilator lint_off SYNCASYNCNET */
    input         rst_core_n,
    /* verilator lint_on SYNCASYNCNET */
    input         adc_valid,
    input  [47:0] adc_data,

    // EAST
    output        cor_valid,
    output [55:0] cor_data,

    // NORTH
    input         clk_cfg,
    /* verilator lint_off SYNCASYNCNET */
    input         rst_cfg_n,
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0] s_axi_awaddr,     // bits 1:0 ignored
    input  [2:0]  s_axi_awprot,     // ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [3:0]  s_axi_wstrb,      // ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0] s_axi_araddr,     // bits 1:0 ignored
    input  [2:0]  s_axi_arprot,     // ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,
    input  [3:0]  temp_bin,

    // SOUTH
    input         clk_scan,
    input         scan_mode,
    input         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]  scan_in,          // chains are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]  scan_out
);

    assign scan_out = 8'd0;

    // CLOCK TREE ROOTS

    wire core_clk;
    wire cfg_clk;

    tsc_clock_mux u_core_clock_mux (
        .clk_func  (clk_core),
        .clk_test  (clk_scan),
        .test_mode (scan_mode),
        .clk_out   (core_clk)
    );

    tsc_clock_mux u_cfg_clock_mux (
        .clk_func  (clk_cfg),
        .clk_test  (clk_scan),
        .test_mode (scan_mode),
        .clk_out   (cfg_clk)
    );

    // RESETS

    // Each raw reset feeds both an asynchronous and a synchronous-assertion
    // copy, and each synchronized reset is also sampled by the other domain.
    /* verilator lint_off SYNCASYNCNET */
    wire core_rst_n;        // asynchronous assertion
    wire core_srst_n;       // synchronous assertion, for macro pins and crossing flops
    wire cfg_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    wire cfg_srst_n;
    wire core_running;      // core reset state as seen in clk_cfg
    wire cfg_running;       // cfg reset state as seen in clk_core

    tsc_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    tsc_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_core_sreset_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (scan_mode),
        .rst_out_n (core_srst_n)
    );

    tsc_reset_sync u_cfg_reset_sync (
        .clk       (cfg_clk),
        .rst_in_n  (rst_cfg_n),
        .test_mode (scan_mode),
        .rst_out_n (cfg_rst_n)
    );

    tsc_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_cfg_sreset_sync (
        .clk       (cfg_clk),
        .rst_in_n  (rst_cfg_n),
        .test_mode (scan_mode),
        .rst_out_n (cfg_srst_n)
    );

    // Reset state of each domain into the other
    tsc_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_core_state_sync (
        .clk       (cfg_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (scan_mode),
        .rst_out_n (core_running)
    );

    tsc_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_cfg_state_sync (
        .clk       (core_clk),
        .rst_in_n  (cfg_rst_n),
        .test_mode (scan_mode),
        .rst_out_n (cfg_running)
    );

    wire cfg_sees_core_reset = ~core_running;
    wire core_sees_cfg_reset = ~cfg_running;

    // SETTINGS AND STATUS BETWEEN THE DOMAINS

    localparam TAP_BITS = 16 * ((TAPS - 1) / 2);

    wire [1:0]  cfg_zone;
    wire        cfg_bank;
    wire        cfg_lms_en;
    wire [4:0]  cfg_lms_shift;
    wire [TAP_BITS-1:0] cfg_taps;
    wire        cfg_apply_toggle;
    wire [3:0]  cfg_temp_bin;
    wire        cfg_snap_toggle;

    wire        st_core_ready;
    wire        st_pending;
    wire [1:0]  st_zone;
    wire        st_bank;
    wire [3:0]  st_temp;
    wire [15:0] st_blocks;
    wire        st_sat_toggle;
    wire        st_snap_busy;
    wire        st_snap_done;

    // MEMORY WINDOW REQUESTS

    wire        bridge_start;
    wire        bridge_abort;
    wire        bridge_write;
    wire [2:0]  bridge_sel;
    wire [7:0]  bridge_addr;
    wire        bridge_high;
    wire [63:0] bridge_wdata;
    wire        bridge_done;
    wire        bridge_err;
    wire [31:0] bridge_rdata;
    wire        bridge_idle;

    wire        mreq_valid;
    wire        mreq_write;
    wire [2:0]  mreq_sel;
    wire [7:0]  mreq_addr;
    wire [63:0] mreq_wdata;

    wire        coef_done;
    wire        coef_err;
    wire [63:0] coef_rdata;
    wire        stat_done;
    wire        stat_err;
    wire [63:0] stat_rdata;
    wire        snap_done_pulse;
    wire        snap_err;
    wire [63:0] snap_rdata;

    // Owners answer only their own windows and drive zeros otherwise
    wire        mrsp_done  = coef_done | stat_done | snap_done_pulse;
    wire        mrsp_err   = coef_err | stat_err | snap_err;
    wire [63:0] mrsp_rdata = coef_rdata | stat_rdata | snap_rdata;

    // CONFIGURATION PORT

    tsc_axi #(
        .TAPS (TAPS)
    ) u_axi (
        .clk_cfg             (cfg_clk),
        .cfg_rst_n           (cfg_rst_n),
        .cfg_srst_n          (cfg_srst_n),
        .scan_en             (scan_en),
        .s_axi_awaddr        (s_axi_awaddr[15:2]),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_araddr        (s_axi_araddr[15:2]),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .temp_bin            (temp_bin),
        .cfg_zone            (cfg_zone),
        .cfg_bank            (cfg_bank),
        .cfg_lms_en          (cfg_lms_en),
        .cfg_lms_shift       (cfg_lms_shift),
        .cfg_taps            (cfg_taps),
        .cfg_apply_toggle    (cfg_apply_toggle),
        .cfg_temp_bin        (cfg_temp_bin),
        .cfg_snap_toggle     (cfg_snap_toggle),
        .cfg_sees_core_reset (cfg_sees_core_reset),
        .core_srst_n         (core_srst_n),
        .st_core_ready       (st_core_ready),
        .st_pending          (st_pending),
        .st_zone             (st_zone),
        .st_bank             (st_bank),
        .st_temp             (st_temp),
        .st_blocks           (st_blocks),
        .st_sat_toggle       (st_sat_toggle),
        .st_snap_busy        (st_snap_busy),
        .st_snap_done        (st_snap_done),
        .bridge_start        (bridge_start),
        .bridge_abort        (bridge_abort),
        .bridge_write        (bridge_write),
        .bridge_sel          (bridge_sel),
        .bridge_addr         (bridge_addr),
        .bridge_high         (bridge_high),
        .bridge_wdata        (bridge_wdata),
        .bridge_done         (bridge_done),
        .bridge_err          (bridge_err),
        .bridge_rdata        (bridge_rdata),
        .bridge_idle         (bridge_idle)
    );

    tsc_bridge u_bridge (
        .clk_cfg             (cfg_clk),
        .cfg_srst_n          (cfg_srst_n),
        .clk_core            (core_clk),
        .core_srst_n         (core_srst_n),
        .core_sees_cfg_reset (core_sees_cfg_reset),
        .cfg_start           (bridge_start),
        .cfg_abort           (bridge_abort),
        .cfg_write           (bridge_write),
        .cfg_sel             (bridge_sel),
        .cfg_addr            (bridge_addr),
        .cfg_high            (bridge_high),
        .cfg_wdata           (bridge_wdata),
        .cfg_done            (bridge_done),
        .cfg_err             (bridge_err),
        .cfg_rdata           (bridge_rdata),
        .cfg_idle            (bridge_idle),
        .mreq_valid          (mreq_valid),
        .mreq_write          (mreq_write),
        .mreq_sel            (mreq_sel),
        .mreq_addr           (mreq_addr),
        .mreq_wdata          (mreq_wdata),
        .mrsp_done           (mrsp_done),
        .mrsp_err            (mrsp_err),
        .mrsp_rdata          (mrsp_rdata)
    );

    // COEFFICIENT CONTROLLER

    wire        sample_enable;
    wire        s1_boundary;
    wire        s1_last;
    // Lane 0 gain and offset are not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] set_gain;
    wire [63:0] set_offset;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [TAP_BITS-1:0] set_taps;
    wire [63:0] set_tau_eff;
    wire [63:0] set_sigma;
    wire [6:0]  set_tag;
    wire        set_lms_en;
    wire [4:0]  set_lms_shift;

    wire        lms_valid;
    wire [67:0] lms_step;
    wire [6:0]  lms_tag;

    tsc_coef #(
        .TAP_BITS (TAP_BITS)
    ) u_coef (
        .clk                 (core_clk),
        .core_srst_n         (core_srst_n),
        .scan_mode           (scan_mode),
        .scan_en             (scan_en),
        .cfg_zone            (cfg_zone),
        .cfg_bank            (cfg_bank),
        .cfg_lms_en          (cfg_lms_en),
        .cfg_lms_shift       (cfg_lms_shift),
        .cfg_taps            (cfg_taps),
        .cfg_apply_toggle    (cfg_apply_toggle),
        .cfg_temp_bin        (cfg_temp_bin),
        .core_sees_cfg_reset (core_sees_cfg_reset),
        .adc_valid           (adc_valid),
        .sample_enable       (sample_enable),
        .s1_boundary         (s1_boundary),
        .s1_last             (s1_last),
        .set_gain            (set_gain),
        .set_offset          (set_offset),
        .set_tau_eff         (set_tau_eff),
        .set_sigma           (set_sigma),
        .set_taps            (set_taps),
        .set_tag             (set_tag),
        .set_lms_en          (set_lms_en),
        .set_lms_shift       (set_lms_shift),
        .lms_valid           (lms_valid),
        .lms_step            (lms_step),
        .lms_tag             (lms_tag),
        .mreq_valid          (mreq_valid),
        .mreq_write          (mreq_write),
        .mreq_sel            (mreq_sel),
        .mreq_addr           (mreq_addr),
        .mreq_wdata          (mreq_wdata),
        .coef_done           (coef_done),
        .coef_err            (coef_err),
        .coef_rdata          (coef_rdata),
        .st_core_ready       (st_core_ready),
        .st_pending          (st_pending),
        .st_zone             (st_zone),
        .st_bank             (st_bank),
        .st_temp             (st_temp)
    );

    // DATAPATH

    wire        s1_valid;
    wire [47:0] s1_data;
    wire        x_valid;
    wire        x_boundary;
    wire        x_last;
    wire [63:0] x_data;

    tsc_trim u_trim (
        .clk           (core_clk),
        .core_rst_n    (core_rst_n),
        .core_srst_n   (core_srst_n),
        .scan_en       (scan_en),
        .sample_enable (sample_enable),
        .adc_valid     (adc_valid),
        .adc_data      (adc_data),
        .s1_boundary   (s1_boundary),
        .s1_last       (s1_last),
        .set_gain      (set_gain[63:16]),
        .set_offset    (set_offset[63:16]),
        .s1_valid      (s1_valid),
        .s1_data       (s1_data),
        .x_valid       (x_valid),
        .x_boundary    (x_boundary),
        .x_last        (x_last),
        .x_data        (x_data)
    );

    wire                    window_valid;
    wire                    window_boundary;
    wire                    window_last;
    wire [16*(TAPS+3)-1:0]  window_data;

    tsc_window #(
        .TAPS (TAPS)
    ) u_window (
        .clk             (core_clk),
        .core_rst_n      (core_rst_n),
        .x_valid         (x_valid),
        .x_boundary      (x_boundary),
        .x_last          (x_last),
        .x_data          (x_data),
        .window_valid    (window_valid),
        .window_boundary (window_boundary),
        .window_last     (window_last),
        .window_data     (window_data)
    );

    wire        d_valid;
    wire        d_boundary;
    wire        d_last;
    wire        stage8_boundary;
    wire [71:0] d_data;
    wire [71:0] e_data;
    wire [63:0] sample_data;

    tsc_fir #(
        .TAPS (TAPS)
    ) u_fir (
        .clk             (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .window_valid    (window_valid),
        .window_boundary (window_boundary),
        .window_last     (window_last),
        .window_data     (window_data),
        .set_taps        (set_taps),
        .d_valid         (d_valid),
        .d_boundary      (d_boundary),
        .d_last          (d_last),
        .stage8_boundary (stage8_boundary),
        .d_data          (d_data),
        .e_data          (e_data),
        .sample_data     (sample_data)
    );

    wire        y_valid;
    wire        y_boundary;
    wire        y_last;
    wire [55:0] y_data;
    wire [71:0] y_slope;

    tsc_corrector u_corrector (
        .clk             (core_clk),
        .core_rst_n      (core_rst_n),
        .core_srst_n     (core_srst_n),
        .scan_en         (scan_en),
        .d_valid         (d_valid),
        .d_boundary      (d_boundary),
        .d_last          (d_last),
        .stage8_boundary (stage8_boundary),
        .d_data          (d_data),
        .e_data          (e_data),
        .sample_data     (sample_data),
        .set_tau_eff     (set_tau_eff),
        .set_sigma       (set_sigma),
        .y_valid         (y_valid),
        .y_boundary      (y_boundary),
        .y_last          (y_last),
        .y_data          (y_data),
        .y_slope         (y_slope),
        .cor_valid       (cor_valid),
        .cor_data        (cor_data)
    );

    // ESTIMATOR AND STATISTICS

    wire         blk_write;
    wire         blk_excluded;
    wire [143:0] blk_yy;
    wire [151:0] blk_yd;

    tsc_estimator u_estimator (
        .clk           (core_clk),
        .core_rst_n    (core_rst_n),
        .core_srst_n   (core_srst_n),
        .scan_en       (scan_en),
        .y_valid       (y_valid),
        .y_boundary    (y_boundary),
        .y_last        (y_last),
        .y_data        (y_data),
        .y_slope       (y_slope),
        .set_tag       (set_tag),
        .set_lms_en    (set_lms_en),
        .set_lms_shift (set_lms_shift),
        .blk_write     (blk_write),
        .blk_excluded  (blk_excluded),
        .blk_yy        (blk_yy),
        .blk_yd        (blk_yd),
        .lms_valid     (lms_valid),
        .lms_step      (lms_step),
        .lms_tag       (lms_tag)
    );

    tsc_stats u_stats (
        .clk           (core_clk),
        .core_srst_n   (core_srst_n),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .blk_write     (blk_write),
        .blk_excluded  (blk_excluded),
        .blk_yy        (blk_yy),
        .blk_yd        (blk_yd),
        .mreq_valid    (mreq_valid),
        .mreq_write    (mreq_write),
        .mreq_sel      (mreq_sel),
        .mreq_addr     (mreq_addr),
        .stat_done     (stat_done),
        .stat_err      (stat_err),
        .stat_rdata    (stat_rdata),
        .st_blocks     (st_blocks),
        .st_sat_toggle (st_sat_toggle)
    );

    // SNAPSHOT

    tsc_snapshot u_snapshot (
        .clk                 (core_clk),
        .core_srst_n         (core_srst_n),
        .scan_mode           (scan_mode),
        .scan_en             (scan_en),
        .cfg_snap_toggle     (cfg_snap_toggle),
        .core_sees_cfg_reset (core_sees_cfg_reset),
        .s1_valid            (s1_valid),
        .s1_boundary         (s1_boundary),
        .s1_data             (s1_data),
        .y_valid             (y_valid),
        .y_boundary          (y_boundary),
        .y_data              (y_data),
        .mreq_valid          (mreq_valid),
        .mreq_write          (mreq_write),
        .mreq_sel            (mreq_sel),
        .mreq_addr           (mreq_addr),
        .snap_done_pulse     (snap_done_pulse),
        .snap_err            (snap_err),
        .snap_rdata          (snap_rdata),
        .st_snap_busy        (st_snap_busy),
        .st_snap_done        (st_snap_done)
    );

endmodule
