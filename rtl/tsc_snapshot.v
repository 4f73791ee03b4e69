// Snapshot capture of 256 raw and corrected input cycles into the two snapshot banks.
module tsc_snapshot (
    input             clk,
    input             core_srst_n,
    input             scan_mode,
    input             scan_en,

    // REQUEST FROM CLK_CFG
    input             cfg_snap_toggle,
    input             core_sees_cfg_reset,

    // STAGE 1
    input             s1_valid,
    input             s1_boundary,
    input      [47:0] s1_data,

    // STAGE 12
    input             y_valid,
    input             y_boundary,
    input      [55:0] y_data,

    // MEMORY WINDOW REQUESTS
    input             mreq_valid,
    input             mreq_write,
    input      [2:0]  mreq_sel,
    input      [7:0]  mreq_addr,
    output            snap_done_pulse,
    output            snap_err,
    output     [63:0] snap_rdata,

    // STATUS
    output reg        st_snap_busy,
    output reg        st_snap_done
);

    // REQUEST

    reg snap_fresh;    // first cycle after the core reset
    reg snap_seen;
    reg armed;
    reg raw_active;
    reg corrected_armed;
    reg corrected_active;
    reg finished;

    wire busy = armed | raw_active | corrected_armed | corrected_active;
    wire request = ~snap_fresh & ~core_sees_cfg_reset & (cfg_snap_toggle ^ snap_seen);

    // CAPTURE

    reg [7:0] raw_count;
    reg [7:0] corrected_count;

    wire raw_start = armed & s1_boundary;
    wire raw_write = s1_valid & (raw_active | raw_start);
    wire raw_end = raw_write & (raw_count == 8'd255);
    wire corrected_start = corrected_armed & y_boundary;
    wire corrected_write = y_valid & (corrected_active | corrected_start);
    wire corrected_end = corrected_write & (corrected_count == 8'd255);

    // A request while busy is ignored. The corrected capture starts at the
    // first boundary bit at stage 12 after the raw start. An older boundary
    // still in the pipeline can only be an idle one, with no valid cycle
    // before the raw start, so both captures hold the same cycles.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            snap_fresh <= 1'b1;
            snap_seen <= 1'b0;
            armed <= 1'b0;
            raw_active <= 1'b0;
            corrected_armed <= 1'b0;
            corrected_active <= 1'b0;
            finished <= 1'b0;
        end else begin
            snap_fresh <= 1'b0;
            snap_seen <= cfg_snap_toggle;
            if (request && !busy) begin
                armed <= 1'b1;
                finished <= 1'b0;
            end
            if (raw_start) begin
                armed <= 1'b0;
                raw_active <= 1'b1;
                corrected_armed <= 1'b1;
            end
            if (raw_end)
                raw_active <= 1'b0;
            if (corrected_start) begin
                corrected_armed <= 1'b0;
                corrected_active <= 1'b1;
            end
            if (corrected_end) begin
                corrected_active <= 1'b0;
                finished <= 1'b1;
            end
        end
    end

    // CAPTURE COUNTERS

    wire raw_count_clock;
    wire corrected_count_clock;

    tsc_clock_gate u_raw_count_gate (
        .clk         (clk),
        .enable      (raw_write | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (raw_count_clock)
    );

    tsc_clock_gate u_corrected_count_gate (
        .clk         (clk),
        .enable      (corrected_write | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (corrected_count_clock)
    );

    always @(posedge raw_count_clock) begin
        if (!core_srst_n)
            raw_count <= 8'd0;
        else
            raw_count <= raw_count + 8'd1;
    end

    always @(posedge corrected_count_clock) begin
        if (!core_srst_n)
            corrected_count <= 8'd0;
        else
            corrected_count <= corrected_count + 8'd1;
    end

    // MEMORY WINDOW ACCESS

    reg axi_busy;
    reg axi_wait_low;
    reg axi_bank;
    reg axi_track1;
    reg axi_track2;
    reg axi_track3;
    reg axi_refused;

    wire axi_request = mreq_valid & ~axi_busy & ~axi_wait_low & (mreq_sel[2:1] == 2'b11);
    wire axi_request_bank = mreq_sel[0];
    wire axi_bank_taken = axi_request_bank ? corrected_write : raw_write;
    wire axi_grant = axi_request & ~mreq_write & ~axi_bank_taken;
    wire axi_reject = axi_request & mreq_write;
    wire axi_answer = axi_track3 & mreq_valid;
    wire raw_read = axi_grant & ~axi_request_bank;
    wire corrected_read = axi_grant & axi_request_bank;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            axi_busy <= 1'b0;
            axi_wait_low <= 1'b0;
            axi_bank <= 1'b0;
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
            else if (snap_done_pulse)
                axi_wait_low <= 1'b1;
            if (!mreq_valid || snap_done_pulse)
                axi_busy <= 1'b0;
            else if (axi_grant || axi_reject)
                axi_busy <= 1'b1;
        end
    end

    // SNAPSHOT BANKS

    reg        raw_men;
    reg        raw_wen;
    reg        raw_ren;
    reg [7:0]  raw_addr;
    reg [47:0] raw_din;
    reg [47:0] raw_q;
    reg        corrected_men;
    reg        corrected_wen;
    reg        corrected_ren;
    reg [7:0]  corrected_addr;
    reg [63:0] corrected_din;
    reg [63:0] corrected_q;

    wire [47:0] raw_dout;
    wire [63:0] corrected_dout;
    reg         raw_read_done;          // read data on the bank output
    reg         corrected_read_done;
    wire        raw_write_clock;
    wire        corrected_write_clock;
    wire        raw_read_clock;
    wire        corrected_read_clock;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            raw_men <= 1'b0;
            raw_wen <= 1'b0;
            raw_ren <= 1'b0;
            raw_addr <= 8'd0;
            corrected_men <= 1'b0;
            corrected_wen <= 1'b0;
            corrected_ren <= 1'b0;
            corrected_addr <= 8'd0;
        end else begin
            raw_men <= raw_write | raw_read;
            raw_wen <= raw_write;
            raw_ren <= raw_read;
            if (raw_write)
                raw_addr <= raw_count;
            else if (raw_read)
                raw_addr <= mreq_addr;
            corrected_men <= corrected_write | corrected_read;
            corrected_wen <= corrected_write;
            corrected_ren <= corrected_read;
            if (corrected_write)
                corrected_addr <= corrected_count;
            else if (corrected_read)
                corrected_addr <= mreq_addr;
        end
    end

    // No reset, so that a read in the first cycle of a core reset still
    // reaches its read register.
    always @(posedge clk) begin
        raw_read_done <= raw_ren;
        corrected_read_done <= corrected_ren;
    end

    // BANK DATA CLOCKS

    tsc_clock_gate u_raw_write_gate (
        .clk         (clk),
        .enable      (raw_write | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (raw_write_clock)
    );

    tsc_clock_gate u_corrected_write_gate (
        .clk         (clk),
        .enable      (corrected_write | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (corrected_write_clock)
    );

    always @(posedge raw_write_clock) begin
        if (!core_srst_n)
            raw_din <= 48'd0;
        else if (raw_write)
            raw_din <= s1_data;
    end

    always @(posedge corrected_write_clock) begin
        if (!core_srst_n)
            corrected_din <= 64'd0;
        else if (corrected_write)
            corrected_din <= {8'd0, y_data};
    end

    tsc_sram_256x48 u_snap_raw (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (raw_men),
        .wen       (raw_wen),
        .ren       (raw_ren),
        .addr      (raw_addr),
        .din       (raw_din),
        .dout      (raw_dout)
    );

    tsc_sram_256x64 u_snap_cor (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (corrected_men),
        .wen       (corrected_wen),
        .ren       (corrected_ren),
        .addr      (corrected_addr),
        .din       (corrected_din),
        .dout      (corrected_dout)
    );

    // A bank output changes only after a read, so its read register loads
    // in the cycle after the read and holds otherwise.
    tsc_clock_gate u_raw_read_gate (
        .clk         (clk),
        .enable      (raw_read_done),
        .test_enable (scan_en),
        .gated_clk   (raw_read_clock)
    );

    tsc_clock_gate u_corrected_read_gate (
        .clk         (clk),
        .enable      (corrected_read_done),
        .test_enable (scan_en),
        .gated_clk   (corrected_read_clock)
    );

    always @(posedge raw_read_clock)
        raw_q <= raw_dout;

    always @(posedge corrected_read_clock)
        corrected_q <= corrected_dout;

    assign snap_done_pulse = axi_answer | (axi_refused & mreq_valid);
    assign snap_err = axi_refused & mreq_valid;
    assign snap_rdata = (axi_bank ? corrected_q : {16'd0, raw_q}) & {64{axi_answer}};

    // STATUS

    always @(posedge clk) begin
        if (!core_srst_n) begin
            st_snap_busy <= 1'b0;
            st_snap_done <= 1'b0;
        end else begin
            st_snap_busy <= busy;
            st_snap_done <= finished;
        end
    end

endmodule
