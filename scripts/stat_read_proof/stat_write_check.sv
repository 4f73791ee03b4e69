// Block-end write, block count and answer checks around the statistics unit of the statistics-memory derivative.
module stat_write_check (
    input          clk,
    input          settled,         // first core reset applied
    input          rst_core_n,      // raw core reset
    input          core_rst_n,
    input          core_srst_n,
    input          blk_write,
    input          blk_excluded,
    input  [143:0] blk_yy,
    input  [151:0] blk_yd,
    input          mreq_valid,
    input          mreq_write,
    input  [2:0]   mreq_sel,
    input  [7:0]   mreq_addr,
    input          stat_done,
    input          stat_err,
    input  [63:0]  stat_rdata,
    input  [15:0]  st_blocks,
    input          macro_men,
    input          macro_wen,
    input          macro_ren,
    input  [9:0]   macro_addr,
    input  [63:0]  macro_din,
    input  [63:0]  macro_bm,
    input  [63:0]  macro_dout
);

    // TIMING
    // As in the read checks, the values of cycle t are those of its low
    // step, which the flops and the memory take at the edge ending it. A
    // posedge register below therefore holds cycle t-1 throughout cycle t.
    // Every check is made in the low step.
    wire write_pins = macro_men & macro_wen;
    wire read_pins  = macro_men & macro_ren & ~macro_wen;
    wire window     = mreq_sel[2] ^ mreq_sel[1];

    // CORE STATE
    // The core runs in a cycle when neither copy of the core reset is
    // asserted in either of its steps.
    reg reset_in_high_step;         // core_rst_n low in this cycle's high step

    always @($global_clock)
        if (clk)
            reset_in_high_step <= !core_rst_n;

    wire running = core_rst_n & !reset_in_high_step & core_srst_n;

    // ENVIRONMENT
    // The checks hold for the inputs that the chip gives the unit, and a
    // trace that leaves them is not judged from then on. The raw core reset
    // stays low for at least four clk_core edges. blk_write is low while the
    // estimator is in reset, and two block ends are at least eight cycles
    // apart, where the chip has 1,024. The power-up reset of the read checks
    // is three edges long and counts as complete.
    reg       raw_before;           // raw core reset in the previous step
    reg [2:0] reset_edges = 3'd4;   // edges that took the raw reset low, up to four
    reg [3:0] block_gap = 4'd8;     // cycles since the last blk_write, up to eight
    reg       inputs_legal = 1'b1;

    always @($global_clock) begin
        raw_before <= rst_core_n;
        if (rst_core_n)
            reset_edges <= 3'd0;
        else if (!clk && reset_edges < 3'd4)
            reset_edges <= reset_edges + 3'd1;
    end

    always @(posedge clk)
        if (blk_write)
            block_gap <= 4'd0;
        else if (block_gap < 4'd8)
            block_gap <= block_gap + 4'd1;

    wire reset_short = rst_core_n & !raw_before & reset_edges < 3'd4;
    wire block_early = !clk & blk_write & (!core_rst_n | block_gap < 4'd7);
    wire inputs_good = inputs_legal & !reset_short & !block_early;

    always @($global_clock)
        if (!inputs_good)
            inputs_legal <= 1'b0;

    // BRIDGE
    // The bridge holds one request at a time and keeps its fields while
    // mreq_valid is high. It drops a statistics request only in the cycle
    // after stat_done or after the synchronous core reset, drops any request
    // after its answer, and leaves mreq_valid low for at least two cycles
    // before the next one. A cancel on a cfg reset is outside this model.
    reg        valid_before;        // mreq_valid in cycle t-1
    reg        valid_two_before;    // mreq_valid in cycle t-2
    reg [11:0] fields_before;
    reg        window_before;
    reg        done_before;
    reg        srst_before;
    reg        bridge_legal = 1'b1;

    always @(posedge clk) begin
        valid_before <= mreq_valid;
        valid_two_before <= valid_before;
        fields_before <= {mreq_write, mreq_sel, mreq_addr};
        window_before <= window;
        done_before <= stat_done;
        srst_before <= core_srst_n;
    end

    wire fields_changed  = mreq_valid & valid_before & {mreq_write, mreq_sel, mreq_addr} != fields_before;
    wire dropped         = valid_before & !mreq_valid & window_before & !done_before & srst_before;
    wire held_after_done = valid_before & done_before & mreq_valid;
    wire rise_early      = mreq_valid & !valid_before & valid_two_before;
    wire bridge_good     = bridge_legal & !fields_changed & !dropped & !held_after_done & !rise_early;

    always @(posedge clk)
        if (!bridge_good)
            bridge_legal <= 1'b0;

    // BLOCK-END SEQUENCE
    // A block end in cycle b with the core running is followed from cycle
    // b+1. The words of channels 0 to 3 are written in cycles b+1 to b+4, so
    // at edges 2 to 5, or one cycle later when the memory took a read in
    // cycle b. The sequence is left at the first edge with core_srst_n low.
    reg         sequence_on;
    reg [2:0]   sequence_age;       // this cycle minus b
    reg         sequence_read;      // read taken in cycle b
    reg         sequence_calm;      // no core reset since cycle b
    reg [7:0]   sequence_block;
    reg         sequence_excluded;
    reg [143:0] sequence_yy;
    reg [151:0] sequence_yd;

    wire       block_start = settled & inputs_good & blk_write & running;
    wire [2:0] first_age   = sequence_read ? 3'd2 : 3'd1;
    wire [2:0] last_age    = first_age + 3'd3;
    wire       in_slot     = sequence_on & sequence_age >= first_age & sequence_age <= last_age;
    wire [1:0] slot        = sequence_age - first_age;

    always @(posedge clk) begin
        if (block_start) begin
            sequence_on <= 1'b1;
            sequence_age <= 3'd1;
            sequence_read <= read_pins;
            sequence_calm <= 1'b1;
            sequence_block <= st_blocks[7:0];
            sequence_excluded <= blk_excluded;
            sequence_yy <= blk_yy;
            sequence_yd <= blk_yd;
        end else if (sequence_on) begin
            if (!core_srst_n || sequence_age == last_age)
                sequence_on <= 1'b0;
            sequence_age <= sequence_age + 3'd1;
            sequence_calm <= sequence_calm & running;
        end
    end

    // Expected word
    // Only the parts of the layout that hold for signed and for unsigned
    // saturation are checked: a field whose value is non-negative and fits
    // is stored as it is with bit 62 clear, and a positive value beyond 30
    // or 32 bits sets bit 62.
    wire [35:0] yy_value = sequence_yy[36 * slot +: 36];
    wire [37:0] yd_value = sequence_yd[38 * slot +: 38];
    wire        yy_fits  = yy_value[35:29] == 7'd0;
    wire        yd_fits  = yd_value[37:31] == 7'd0;
    wire        yy_over  = !yy_value[35] & yy_value[34:30] != 5'd0;
    wire        yd_over  = !yd_value[37] & yd_value[36:32] != 5'd0;

    // RESET HISTORY
    // quiet is set by an edge with core_srst_n low and cleared by the next
    // block end.
    reg        quiet;
    reg        srst_low_before;     // core_srst_n low at the edge that began this cycle
    reg        running_before;
    reg        block_before;
    reg [15:0] blocks_before;

    always @(posedge clk) begin
        if (!core_srst_n)
            quiet <= 1'b1;
        else if (blk_write)
            quiet <= 1'b0;
        srst_low_before <= !core_srst_n;
        running_before <= running;
        block_before <= blk_write;
        blocks_before <= st_blocks;
    end

    // STATISTICS REQUEST
    // A statistics request is followed from the cycle r in which mreq_valid
    // rises. A read is granted in cycle r, or in the cycle after the last
    // word when it rises while block-end words remain, and is answered three
    // cycles after its grant.
    reg       request_on;
    reg [3:0] request_age;          // this cycle minus r
    reg [2:0] request_grant;        // grant cycle minus r
    reg       request_write;
    reg [63:0] dout_before;

    wire       request_rise     = settled & mreq_valid & !valid_before & window & running;
    wire [2:0] wait_cycles      = sequence_on && !mreq_write ? last_age + 3'd1 - sequence_age : 3'd0;
    wire       request_now      = request_rise | request_on;
    wire [3:0] age_now          = request_rise ? 4'd0 : request_age;
    wire [2:0] grant_now        = request_rise ? wait_cycles : request_grant;
    wire       request_is_write = request_rise ? mreq_write : request_write;

    always @(posedge clk) begin
        request_on <= request_now & mreq_valid & !stat_done & running;
        request_age <= age_now == 4'd15 ? age_now : age_now + 4'd1;
        request_grant <= grant_now;
        request_write <= request_is_write;
        dout_before <= macro_dout;
    end

    // CHECKS
    wire judged = settled & !clk & inputs_good;
    wire served = judged & bridge_good & running & request_now;

    always @* begin
        // Four words in channel order at their edges
        if (judged && sequence_on && sequence_calm && running)
            write_sequence: assert (write_pins == in_slot);
        if (judged && in_slot && write_pins) begin
            write_address: assert (macro_addr == {slot, sequence_block});
            write_word: assert (macro_bm == {64{1'b1}} && macro_din[63] == sequence_excluded
                                && (!(yy_fits && yd_fits) || (!macro_din[62]
                                    && macro_din[61:32] == yy_value[29:0] && macro_din[31:0] == yd_value[31:0]))
                                && (!(yy_over || yd_over) || macro_din[62]));
        end
        if (judged && write_pins)
            write_only_at_block_end: assert (in_slot);
        // No read enable while words remain
        if (judged && sequence_on)
            no_read_during_words: assert (!(macro_men && macro_ren));

        // Core reset
        // The word whose pins were set before core_srst_n fell is still taken
        // at the first edge that samples it low; none after that edge.
        if (judged && write_pins)
            no_write_after_reset: assert (!quiet);

        // Block count
        if (judged && running_before && core_rst_n && !reset_in_high_step && blocks_before != 16'hffff)
            blocks_count: assert (st_blocks == blocks_before + {15'd0, block_before});
        if (judged && srst_low_before)
            blocks_restart: assert (st_blocks == 16'd0);

        // Reads at the memory
        if (judged && read_pins)
            read_address: assert (macro_addr == {mreq_sel[2], mreq_sel[0], mreq_addr});

        // Answers
        if (served && !request_is_write) begin
            read_grant_cycle: assert (read_pins == (age_now == {1'b0, grant_now}));
            read_answer_cycle: assert (stat_done == (age_now == {1'b0, grant_now} + 4'd3));
            if (age_now >= 4'd7)
                read_wait_limit: assert (stat_done);
            if (stat_done)
                read_answer_word: assert (!stat_err && stat_rdata == dout_before);
        end
        if (served && request_is_write && stat_done)
            write_request_refused: assert (stat_err);
        if (judged && bridge_good && stat_done)
            answer_only_when_asked: assert (mreq_valid && window);
    end

    // COVER POINTS
    // A read that waits for a block end's words, and a sequence behind a read
    always @*
        if (judged && bridge_good) begin
            if (served && !request_is_write && grant_now != 3'd0)
                answer_after_wait: cover (stat_done);
            if (in_slot && sequence_read && slot == 2'd3)
                words_after_read: cover (write_pins);
        end

endmodule
