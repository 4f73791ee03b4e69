// Statistics words of each block and the four statistics banks.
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

    // Block count, status and bank write data load only at a block end or
    // in the core reset.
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

    reg       axi_busy;
    reg       axi_wait_low;
    reg [1:0] axi_bank;
    reg       axi_track1;
    reg       axi_track2;
    reg       axi_track3;
    reg       axi_refused;

    wire       axi_request = mreq_valid & ~axi_busy & ~axi_wait_low & (mreq_sel[2] ^ mreq_sel[1]);
    wire [1:0] axi_request_bank = {mreq_sel[2], mreq_sel[0]};
    wire       axi_grant = axi_request & ~mreq_write & ~blk_write;
    wire       axi_reject = axi_request & mreq_write;
    wire       axi_answer = axi_track3 & mreq_valid;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            axi_busy <= 1'b0;
            axi_wait_low <= 1'b0;
            axi_bank <= 2'd0;
            axi_track1 <= 1'b0;
            axi_track2 <= 1'b0;
            axi_track3 <= 1'b0;
            axi_refused <= 1'b0;
        end else begin
            axi_track1 <= axi_grant;
            axi_track2 <= axi_track1 & mreq_valid;
            axi_track3 <= axi_track2 & mreq_valid;
            axi_refused <= axi_reject;
            if (axi_grant)
                axi_bank <= axi_request_bank;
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

    // STATISTICS BANKS

    reg  [3:0]   bank_men;
    reg  [3:0]   bank_wen;
    reg  [3:0]   bank_ren;
    reg  [31:0]  bank_addr;
    reg  [255:0] bank_din;
    wire [255:0] bank_q;
    wire [255:0] bank_dout;
    wire [3:0]   bank_read = {4{axi_grant}} & (4'd1 << axi_request_bank);

    reg  [3:0]   bank_read_done;    // read data on the bank output
    wire         address_clock;
    wire [3:0]   read_clock;

    tsc_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (blk_write | axi_grant | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (address_clock)
    );

    // Every bank is written in the same cycle, at the block number.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            bank_men <= 4'd0;
            bank_wen <= 4'd0;
            bank_ren <= 4'd0;
        end else begin
            bank_men <= {4{blk_write}} | bank_read;
            bank_wen <= {4{blk_write}};
            bank_ren <= bank_read;
        end
    end

    // No reset, so that a read in the first cycle of a core reset still
    // reaches its read register.
    always @(posedge clk)
        bank_read_done <= bank_ren;

    always @(posedge address_clock) begin
        if (!core_srst_n)
            bank_addr <= 32'd0;
        else if (blk_write)
            bank_addr <= {4{st_blocks[7:0]}};
        else if (axi_grant)
            bank_addr <= {4{mreq_addr}};
    end

    always @(posedge block_clock) begin
        if (!core_srst_n)
            bank_din <= 256'd0;
        else if (blk_write)
            bank_din <= {word[3], word[2], word[1], word[0]};
    end

    tsc_sram_256x64 u_stat0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (bank_men[0]),
        .wen       (bank_wen[0]),
        .ren       (bank_ren[0]),
        .addr      (bank_addr[7:0]),
        .din       (bank_din[63:0]),
        .dout      (bank_dout[63:0])
    );

    tsc_sram_256x64 u_stat1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (bank_men[1]),
        .wen       (bank_wen[1]),
        .ren       (bank_ren[1]),
        .addr      (bank_addr[15:8]),
        .din       (bank_din[127:64]),
        .dout      (bank_dout[127:64])
    );

    tsc_sram_256x64 u_stat2 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (bank_men[2]),
        .wen       (bank_wen[2]),
        .ren       (bank_ren[2]),
        .addr      (bank_addr[23:16]),
        .din       (bank_din[191:128]),
        .dout      (bank_dout[191:128])
    );

    tsc_sram_256x64 u_stat3 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (bank_men[3]),
        .wen       (bank_wen[3]),
        .ren       (bank_ren[3]),
        .addr      (bank_addr[31:24]),
        .din       (bank_din[255:192]),
        .dout      (bank_dout[255:192])
    );

    // A bank output changes only after a read, so each read register loads
    // in the cycle after its bank's read and holds otherwise.
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : read_gates
            tsc_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (bank_read_done[bank]),
                .test_enable (scan_en),
                .gated_clk   (read_clock[bank])
            );

            reg [63:0] read_data;

            always @(posedge read_clock[bank])
                read_data <= bank_dout[64*bank+63:64*bank];

            assign bank_q[64*bank+63:64*bank] = read_data;
        end
    endgenerate

    assign stat_done = axi_answer | (axi_refused & mreq_valid);
    assign stat_err = axi_refused & mreq_valid;
    assign stat_rdata = bank_q[64*axi_bank +: 64] & {64{axi_answer}};

endmodule
