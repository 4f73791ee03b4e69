// Read timing checks around the statistics unit of the statistics-memory derivative.
module stat_read_check (
    input          rst_core_n,
    input          request_valid,   // the bridge's next mreq_valid
    input          mreq_write,
    input  [2:0]   mreq_sel,
    input  [7:0]   mreq_addr,
    input          blk_write,
    input          blk_excluded,
    input  [143:0] blk_yy,
    input  [151:0] blk_yd,
    input  [63:0]  macro_dout
);

    // CLOCK
    // One solver step is half a clk_core cycle. Cycle t is the rising step
    // in which clk rises and the flops take their cycle-t values, then the
    // low step. The flops and the memory capture the low step's values at
    // the next rising edge, which is the edge that ends cycle t and begins
    // cycle t+1. Every edge named below is a rising edge of clk.
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // RESETS
    // Both core resets come from the one raw core reset through the top
    // level's own two synchronizers. The raw reset is low in the first three
    // cycles and free in every step after that, so it can also fall or rise
    // between edges.
    wire core_rst_n;
    wire core_srst_n;
    reg  [1:0] edges = 2'd0;        // rising edges seen, up to three

    always @(posedge clk)
        if (edges != 2'd3)
            edges <= edges + 2'd1;

    always @*
        if (edges != 2'd3)
            assume (!rst_core_n);

    tsc_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    tsc_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_core_sreset_sync (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_srst_n)
    );

    // INPUTS
    // mreq_valid is a flop of the bridge that the synchronous core reset
    // clears, gated by the request's cancel, so it is modelled low in every
    // cycle after one with core_srst_n low and free otherwise. A request
    // held through a core reset would otherwise be granted in every cycle of
    // it, with reads back to back. The other inputs and the memory read data
    // are free in every step.
    reg mreq_valid;

    always @(posedge clk)
        mreq_valid <= request_valid & core_srst_n;

    // UNIT
    wire        stat_done;
    wire        stat_err;
    wire [63:0] stat_rdata;
    wire [15:0] st_blocks;
    wire        st_sat_toggle;
    wire        macro_men;
    wire        macro_wen;
    wire        macro_ren;
    wire [9:0]  macro_addr;
    wire [63:0] macro_din;
    wire [63:0] macro_bm;
    wire        read_clock;
    wire [63:0] read_data;

    tsc_stats u_stats (
        .clk                      (clk),
        .core_srst_n              (core_srst_n),
        .scan_mode                (1'b0),
        .scan_en                  (1'b0),
        .blk_write                (blk_write),
        .blk_excluded             (blk_excluded),
        .blk_yy                   (blk_yy),
        .blk_yd                   (blk_yd),
        .mreq_valid               (mreq_valid),
        .mreq_write               (mreq_write),
        .mreq_sel                 (mreq_sel),
        .mreq_addr                (mreq_addr),
        .stat_done                (stat_done),
        .stat_err                 (stat_err),
        .stat_rdata               (stat_rdata),
        .st_blocks                (st_blocks),
        .st_sat_toggle            (st_sat_toggle),
        .\u_stat.u_macro.A_MEN    (macro_men),
        .\u_stat.u_macro.A_WEN    (macro_wen),
        .\u_stat.u_macro.A_REN    (macro_ren),
        .\u_stat.u_macro.A_ADDR   (macro_addr),
        .\u_stat.u_macro.A_DIN    (macro_din),
        .\u_stat.u_macro.A_BM     (macro_bm),
        .\u_stat.u_macro.A_DOUT   (macro_dout),
        .read_clock               (read_clock),
        .read_data                (read_data)
    );

    // HISTORY
    // A read is a cycle whose memory pins carry A_MEN=1, A_REN=1 and A_WEN=0
    // in its low step, so that the memory takes the read at the edge ending
    // it. An access is a cycle with A_MEN=1. Entries are taken in the low
    // step, so at the edge ending cycle t entry 0 holds cycle t, entry 1
    // cycle t-1 and entry 2 cycle t-2.
    wire       read_pins = macro_men & macro_ren & ~macro_wen;
    reg  [2:0] reads;
    reg  [1:0] accesses;
    reg [63:0] dout_captured;
    reg        loaded;              // read_data loaded at the edge beginning this cycle

    always @($global_clock) begin
        if (!clk) begin
            reads <= {reads[1:0], read_pins};
            accesses <= {accesses[0], macro_men};
            dout_captured <= macro_dout;
        end
        if (clk)
            loaded <= read_clock;
    end

    // read_data loads at the edge ending cycle t exactly when its gated
    // clock rises there, which u_read_gate allows when its enable is high in
    // the low step of cycle t.
    wire load = clk & read_clock;

    // CHECKS
    // The newest history entry holds a real cycle from the first edge on.
    // The read register's enable follows a real read from the third edge,
    // because read_issued and read_waited have no reset.
    always @* begin
        // Read in cycle t, no access at the edge ending t+1
        if (edges != 2'd0 && !clk && reads[0])
            idle_after_read: assert (!macro_men);

        if (edges == 2'd3) begin
            // Read in cycle t-2, load at the edge ending t, and the converse
            if (clk && reads[2])
                load_after_read: assert (read_clock);
            if (load)
                load_only_after_read: assert (reads[2]);

            // No access at the edge before a load, as the multicycle path assumes
            if (load)
                idle_before_load: assert (!accesses[1]);

            // Loaded value
            if (load)
                load_value: assert (read_data == dout_captured);

            // Answers
            if (!clk && stat_done && !stat_err)
                answer_after_load: assert (loaded);
            if (!(stat_done && !stat_err))
                rdata_zero_without_answer: assert (stat_rdata == 64'd0);
        end
    end

    // COVER POINTS
    // An answer with data, and a block-end write two cycles after a read
    always @*
        if (edges == 2'd3 && core_srst_n) begin
            if (!clk && stat_done && !stat_err)
                answer_given: cover (stat_rdata != 64'd0);
            if (!clk && reads[1])
                write_after_gap: cover (macro_men && macro_wen);
        end

    // BLOCK-END WRITES, BLOCK COUNT AND ANSWERS
    stat_write_check u_write_check (
        .clk           (clk),
        .settled       (edges == 2'd3),
        .rst_core_n    (rst_core_n),
        .core_rst_n    (core_rst_n),
        .core_srst_n   (core_srst_n),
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
        .macro_men     (macro_men),
        .macro_wen     (macro_wen),
        .macro_ren     (macro_ren),
        .macro_addr    (macro_addr),
        .macro_din     (macro_din),
        .macro_bm      (macro_bm),
        .macro_dout    (macro_dout)
    );

endmodule
