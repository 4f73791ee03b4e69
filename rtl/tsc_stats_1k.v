// Statistics words of each block and the one 1024 x 64 statistics memory of
// the statistics-memory derivative (release 1.7). The derivative's file list
// takes this file in place of tsc_stats.v, whose module it replaces with the
// same name and ports; the words, the block count and the port behaviour of
// a read that meets no block end are those of tsc_stats.v.
module tsc_stats (
    input              clk,
    input              core_srst_n,
    input              scan_mode,
    input              scan_en,

    // BLOCK END
    input              blk_write,
    input              blk_excluded,
    input      [143:0] blk_yy,     // bits 39:4 of each sum
    input      [151:0] blk_yd,     // bits 43:6 of each sum

    // MEMORY WINDOW REQUESTS
    input              mreq_valid,
    input              mreq_write,
    input      [2:0]   mreq_sel,
    input      [7:0]   mreq_addr,
    output             stat_done,
    output             stat_err,
    output     [63:0]  stat_rdata,

    // STATUS
    output reg [15:0]  st_blocks,
    output reg         st_sat_toggle
);

    // STATISTICS WORDS

    wire [63:0] word [0:3];
    wire [3:0]  saturated;

    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : words
            wire [39:4] yy = blk_yy[36*channel+35:36*channel];
            wire [43:6] yd = blk_yd[38*channel+37:38*channel];
            wire        yy_fits = (yy[39:33] == {7{yy[39]}});
            wire        yd_fits = (yd[43:37] == {7{yd[43]}});
            wire [29:0] yy_field = yy_fits ? yy[33:4] : {yy[39], {29{~yy[39]}}};
            wire [31:0] yd_field = yd_fits ? yd[37:6] : {yd[43], {31{~yd[43]}}};

            assign saturated[channel] = ~yy_fits | ~yd_fits;
            assign word[channel] = {blk_excluded, saturated[channel], yy_field, yd_field};
        end
    endgenerate

    // BLOCK-END CLOCK

    // Block count, status, write data and write block load only at a block
    // end or in the core reset.
    wire block_clock;

    tsc_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (blk_write | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (block_clock)
    );

    // BLOCK COUNT

    always @(posedge block_clock) begin
        if (!core_srst_n) begin
            st_blocks <= 16'd0;
            st_sat_toggle <= 1'b0;
        end else if (blk_write) begin
            st_blocks <= st_blocks + 16'd1;
            st_sat_toggle <= st_sat_toggle ^ (|saturated);
        end
    end

    // MEMORY WINDOW ACCESS

    // Every register that reaches a memory pin takes the core reset
    // synchronously or none, so that no memory pin changes between clock
    // edges. The answer registers take it asynchronously, as in tsc_stats.v.
    reg       axi_busy;
    reg       axi_wait_low;
    reg       axi_track1;
    reg       axi_track2;
    reg       axi_track3;
    reg       axi_refused;

    reg       write_active;     // block-end words still to write

    wire       axi_request = mreq_valid & ~axi_busy & ~axi_wait_low & (mreq_sel[2] ^ mreq_sel[1]);
    wire [1:0] axi_request_channel = {mreq_sel[2], mreq_sel[0]};
    wire       axi_grant = axi_request & ~mreq_write & ~write_active;
    wire       axi_reject = axi_request & mreq_write;
    wire       axi_answer = axi_track3 & mreq_valid;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            axi_busy <= 1'b0;
            axi_wait_low <= 1'b0;
        end else begin
            if (!mreq_valid)
                axi_wait_low <= 1'b0;
            else if (stat_done)
                axi_wait_low <= 1'b1;
            if (!mreq_valid || stat_done)
                axi_busy <= 1'b0;
            else if (axi_grant || axi_reject)
                axi_busy <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!core_srst_n) begin
            axi_track1 <= 1'b0;
            axi_track2 <= 1'b0;
            axi_track3 <= 1'b0;
            axi_refused <= 1'b0;
        end else begin
            axi_track1 <= axi_grant;
            axi_track2 <= axi_track1 & mreq_valid;
            axi_track3 <= axi_track2 & mreq_valid;
            axi_refused <= axi_reject;
        end
    end

    // READ SEQUENCE
    // The memory's clock-to-output is longer than the clock period, so a read
    // takes two cycles: the memory takes the read at the edge that ends the
    // grant's cycle, is not accessed at the next edge, and the read register
    // loads at the edge after that. constraints/func.sdc gives the path from
    // the memory's clock pin to the read register two cycles for setup.
    // No reset, so that a read in the first cycle of a core reset still
    // reaches its read register.
    reg read_issued;            // the memory took a read at the last edge
    reg read_waited;            // ... at the edge before; the read register loads at the next

    always @(posedge clk) begin
        read_issued <= axi_grant;
        read_waited <= read_issued;
    end

    // WRITE SEQUENCE
    // The four words of a block end are written one a cycle, channel 0 first,
    // word c at address {c, block}, from the cycle after they load. A word
    // waits in the cycle after a read, which keeps the memory idle there. A
    // read waits while words are still to write, so a read that reaches the
    // memory during the sequence returns the new words.
    reg [1:0]  write_channel;
    reg [7:0]  write_block;
    reg [255:0] write_words;
    wire        write_now = write_active & ~read_issued;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            write_active <= 1'b0;
            write_channel <= 2'd0;
        end else if (blk_write) begin
            write_active <= 1'b1;
            write_channel <= 2'd0;
        end else if (write_now) begin
            write_channel <= write_channel + 2'd1;
            if (write_channel == 2'd3)
                write_active <= 1'b0;
        end
    end

    always @(posedge block_clock) begin
        if (!core_srst_n) begin
            write_block <= 8'd0;
            write_words <= 256'd0;
        end else if (blk_write) begin
            write_block <= st_blocks[7:0];
            write_words <= {word[3], word[2], word[1], word[0]};
        end
    end

    // STATISTICS MEMORY

    wire [63:0] stat_dout;

    tsc_sram_1024x64 u_stat (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (axi_grant | write_now),
        .wen       (write_now),
        .ren       (axi_grant),
        .addr      (write_now ? {write_channel, write_block} : {axi_request_channel, mreq_addr}),
        .din       (write_words[64*write_channel +: 64]),
        .dout      (stat_dout)
    );

    // READ REGISTER
    // Loads only in the second cycle after a read, and holds otherwise.
    wire read_clock;

    tsc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_waited),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    reg [63:0] read_data;

    always @(posedge read_clock)
        read_data <= stat_dout;

    assign stat_done = axi_answer | (axi_refused & mreq_valid);
    assign stat_err = axi_refused & mreq_valid;
    assign stat_rdata = read_data & {64{axi_answer}};

endmodule
