// Coefficient controller with the settings copy, loader, commit, LMS write-back and coefficient banks.
module tsc_coef #(
    parameter TAP_BITS = 32
) (
    input             clk,
    input             core_srst_n,
    input             scan_mode,
    input             scan_en,

    // APPLIED SETTINGS FROM CLK_CFG
    input      [1:0]  cfg_zone,
    input             cfg_bank,
    input             cfg_lms_en,
    input      [4:0]  cfg_lms_shift,
    input      [TAP_BITS-1:0] cfg_taps,
    input             cfg_apply_toggle,
    input      [3:0]  cfg_temp_bin,
    input             core_sees_cfg_reset,

    // STAGE 1
    input             adc_valid,
    output            sample_enable,
    output reg        s1_boundary,
    output reg        s1_last,

    // COMMITTED SET
    output reg [63:0] set_gain,
    output reg [63:0] set_offset,
    output reg [63:0] set_tau_eff,
    output reg [63:0] set_sigma,
    output reg [TAP_BITS-1:0] set_taps,
    output reg [6:0]  set_tag,
    output reg        set_lms_en,
    output reg [4:0]  set_lms_shift,

    // LMS UPDATE
    input             lms_valid,
    input      [67:0] lms_step,
    input      [6:0]  lms_tag,

    // MEMORY WINDOW REQUESTS
    input             mreq_valid,
    input             mreq_write,
    input      [2:0]  mreq_sel,
    input      [7:0]  mreq_addr,
    input      [63:0] mreq_wdata,
    output            coef_done,
    output            coef_err,
    output     [63:0] coef_rdata,

    // STATUS
    output reg        st_core_ready,
    output reg        st_pending,
    output reg [1:0]  st_zone,
    output reg        st_bank,
    output reg [3:0]  st_temp
);

    // SETTINGS COPY

    reg        settings_fresh;     // first cycle after the core reset
    reg        apply_seen;
    reg [1:0]  core_zone;
    reg        core_bank;
    reg        core_lms_en;
    reg [4:0]  core_lms_shift;
    reg [TAP_BITS-1:0] core_taps;
    reg [3:0]  core_temp;

    wire cfg_live = ~core_sees_cfg_reset;
    wire apply_event = cfg_live & (cfg_apply_toggle ^ apply_seen);
    wire take_settings = settings_fresh | apply_event;

    // While the cfg reset is seen, the reset values are copied instead.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            settings_fresh <= 1'b1;
            apply_seen <= 1'b0;
            core_zone <= 2'd0;
            core_bank <= 1'b0;
            core_lms_en <= 1'b0;
            core_lms_shift <= 5'd0;
            core_taps <= {TAP_BITS{1'b0}};
            core_temp <= 4'd0;
        end else begin
            settings_fresh <= 1'b0;
            apply_seen <= cfg_apply_toggle;
            if (take_settings) begin
                core_zone <= cfg_zone & {2{cfg_live}};
                core_bank <= cfg_bank & cfg_live;
                core_lms_en <= cfg_lms_en & cfg_live;
                core_lms_shift <= cfg_lms_shift & {5{cfg_live}};
                core_taps <= cfg_taps & {TAP_BITS{cfg_live}};
            end
            if (cfg_live)
                core_temp <= cfg_temp_bin;
        end
    end

    // TARGET SELECTION

    reg committed_valid;

    wire [6:0] target_sel = {core_bank, core_zone, core_temp};
    wire       target_bank = core_bank;
    wire       selection_change = ~committed_valid | (target_sel != set_tag);
    wire       settings_differ = (core_taps != set_taps) | (core_lms_en != set_lms_en) | (core_lms_shift != set_lms_shift);

    // WRITE-BACK STATE

    reg        wb_busy;
    reg [6:0]  wb_tag;
    reg [67:0] wb_step;
    reg [1:0]  wb_channel;
    reg [3:0]  wb_phase;

    wire       wb_bank = wb_tag[6];
    wire       wb_locked = wb_busy & (wb_phase != 4'd0);
    wire [1:0] bank_locked = {wb_locked & wb_bank, wb_locked & ~wb_bank};
    wire       writeback_to_target = wb_busy & (wb_tag == target_sel);

    reg        wb_expected;       // block ended, its LMS step not yet here
    reg        wb_expected_bank;
    reg [5:0]  wb_expected_age;

    // LOADER

    reg [6:0]  load_sel;
    reg        load_live;
    reg [2:0]  load_issued;
    reg [3:0]  load_filled;
    reg        load_read1;
    reg        load_read2;
    reg        load_read3;
    reg [1:0]  load_channel1;
    reg [1:0]  load_channel2;
    reg [1:0]  load_channel3;
    reg        load_bank1;
    reg        load_bank2;
    reg        load_bank3;

    wire load_restart = selection_change & (~load_live | (load_sel != target_sel) | writeback_to_target);
    wire load_want = selection_change & ~load_restart & ~load_issued[2];
    wire load_grant = load_want & ~bank_locked[target_bank];
    wire load_complete = load_live & (load_filled == 4'hf) & (load_sel == target_sel);

    // The macro answers two edges after the address register is loaded.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            load_sel <= 7'd0;
            load_live <= 1'b0;
            load_issued <= 3'd0;
            load_filled <= 4'd0;
            load_read1 <= 1'b0;
            load_read2 <= 1'b0;
            load_read3 <= 1'b0;
            load_channel1 <= 2'd0;
            load_channel2 <= 2'd0;
            load_channel3 <= 2'd0;
            load_bank1 <= 1'b0;
            load_bank2 <= 1'b0;
            load_bank3 <= 1'b0;
        end else begin
            load_channel1 <= load_issued[1:0];
            load_channel2 <= load_channel1;
            load_channel3 <= load_channel2;
            load_bank1 <= target_bank;
            load_bank2 <= load_bank1;
            load_bank3 <= load_bank2;
            if (load_restart) begin
                load_sel <= target_sel;
                load_live <= 1'b1;
                load_issued <= 3'd0;
                load_filled <= 4'd0;
                load_read1 <= 1'b0;
                load_read2 <= 1'b0;
                load_read3 <= 1'b0;
            end else begin
                if (!selection_change)
                    load_live <= 1'b0;
                if (load_grant)
                    load_issued <= load_issued + 3'd1;
                load_read1 <= load_grant;
                load_read2 <= load_read1;
                load_read3 <= load_read2;
                if (load_read3)
                    load_filled[load_channel3] <= 1'b1;
            end
        end
    end

    // COEFFICIENT BANKS

    reg        coef_a_men;
    reg        coef_a_wen;
    reg        coef_a_ren;
    reg [7:0]  coef_a_addr;
    reg [63:0] coef_a_din;
    reg        coef_b_men;
    reg        coef_b_wen;
    reg        coef_b_ren;
    reg [7:0]  coef_b_addr;
    reg [63:0] coef_b_din;
    reg [63:0] coef_a_q;
    reg [63:0] coef_b_q;

    wire [63:0] coef_a_dout;
    wire [63:0] coef_b_dout;

    tsc_sram_256x64 u_coef_a (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (coef_a_men),
        .wen       (coef_a_wen),
        .ren       (coef_a_ren),
        .addr      (coef_a_addr),
        .din       (coef_a_din),
        .dout      (coef_a_dout)
    );

    tsc_sram_256x64 u_coef_b (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (coef_b_men),
        .wen       (coef_b_wen),
        .ren       (coef_b_ren),
        .addr      (coef_b_addr),
        .din       (coef_b_din),
        .dout      (coef_b_dout)
    );

    // A bank output changes only after a read, so its read register loads
    // in the cycle after the read and holds otherwise.
    reg  coef_a_read_done;    // read data on the bank output
    reg  coef_b_read_done;
    wire coef_a_read_clock;
    wire coef_b_read_clock;

    tsc_clock_gate u_coef_a_read_gate (
        .clk         (clk),
        .enable      (coef_a_read_done),
        .test_enable (scan_en),
        .gated_clk   (coef_a_read_clock)
    );

    tsc_clock_gate u_coef_b_read_gate (
        .clk         (clk),
        .enable      (coef_b_read_done),
        .test_enable (scan_en),
        .gated_clk   (coef_b_read_clock)
    );

    always @(posedge coef_a_read_clock)
        coef_a_q <= coef_a_dout;

    always @(posedge coef_b_read_clock)
        coef_b_q <= coef_b_dout;

    // PENDING SET

    reg [63:0] pending_word0;
    reg [63:0] pending_word1;
    reg [63:0] pending_word2;
    reg [63:0] pending_word3;

    wire [63:0] load_data = load_bank3 ? coef_b_q : coef_a_q;
    wire [3:0]  pending_enable;
    wire [3:0]  pending_clock;

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : pending_gates
            assign pending_enable[word] = load_read3 & ~load_restart & (load_channel3 == word);
            tsc_clock_gate u_pending_gate (
                .clk         (clk),
                .enable      (pending_enable[word]),
                .test_enable (scan_en),
                .gated_clk   (pending_clock[word])
            );
        end
    endgenerate

    always @(posedge pending_clock[0])
        pending_word0 <= load_data;

    always @(posedge pending_clock[1])
        pending_word1 <= load_data;

    always @(posedge pending_clock[2])
        pending_word2 <= load_data;

    always @(posedge pending_clock[3])
        pending_word3 <= load_data;

    // LMS WRITE-BACK

    // The read and the write of one word hold the bank between them. The
    // serial square takes four 4-bit digits with the partial product
    // registered, so each word holds its bank for 10 cycles.
    reg [15:0] wb_tau;
    reg [15:0] wb_magnitude;
    reg [15:0] wb_digits;
    reg [19:0] wb_partial;
    reg [31:0] wb_product;
    reg [31:0] wb_low;
    reg [63:0] lms_tau;
    reg [63:0] lms_sigma;
    reg        lms_ready;
    reg [6:0]  lms_ready_tag;

    wire [47:0] wb_data = wb_bank ? coef_b_q[47:0] : coef_a_q[47:0];
    wire [15:0] wb_old_tau = wb_data[47:32];
    wire [16:0] wb_step_now = wb_step[16:0];
    wire [17:0] wb_sum = wb_tag[4] ? ({{2{wb_old_tau[15]}}, wb_old_tau} - {wb_step_now[16], wb_step_now})
                                   : ({{2{wb_old_tau[15]}}, wb_old_tau} + {wb_step_now[16], wb_step_now});
    wire        wb_sum_fits = (wb_sum[17:15] == {3{wb_sum[17]}});
    wire [15:0] wb_new_tau = wb_sum_fits ? wb_sum[15:0] : {wb_sum[17], {15{~wb_sum[17]}}};
    wire [15:0] wb_new_magnitude = wb_new_tau[15] ? (16'd0 - wb_new_tau) : wb_new_tau;
    wire [15:0] wb_new_sigma = {1'b0, wb_product[31:17]};
    wire [63:0] wb_word = {wb_new_sigma, wb_tau, wb_low};
    wire [7:0]  wb_addr = {wb_tag[5:0], wb_channel};
    wire        wb_read_want = wb_busy & (wb_phase == 4'd0);
    wire        wb_read_grant = wb_read_want & ~(load_grant & (target_bank == wb_bank));
    wire        wb_write = wb_busy & (wb_phase == 4'd9);
    wire        wb_last = wb_write & (wb_channel == 2'd3);

    always @(posedge clk) begin
        if (!core_srst_n) begin
            wb_busy <= 1'b0;
            wb_tag <= 7'd0;
            wb_step <= 68'd0;
            wb_channel <= 2'd0;
            wb_phase <= 4'd0;
            wb_tau <= 16'd0;
            wb_magnitude <= 16'd0;
            wb_digits <= 16'd0;
            wb_partial <= 20'd0;
            wb_product <= 32'd0;
            wb_low <= 32'd0;
        end else if (!wb_busy) begin
            if (lms_valid) begin
                wb_busy <= 1'b1;
                wb_tag <= lms_tag;
                wb_step <= lms_step;
                wb_channel <= 2'd0;
                wb_phase <= 4'd0;
            end
        end else begin
            case (wb_phase)
                4'd0: begin
                    if (wb_read_grant)
                        wb_phase <= 4'd1;
                end
                4'd3: begin
                    wb_tau <= wb_new_tau;
                    wb_magnitude <= wb_new_magnitude;
                    wb_digits <= wb_new_magnitude;
                    wb_partial <= 20'd0;
                    wb_product <= 32'd0;
                    wb_low <= wb_data[31:0];
                    wb_phase <= 4'd4;
                end
                4'd4, 4'd5, 4'd6, 4'd7, 4'd8: begin
                    wb_partial <= wb_magnitude * wb_digits[15:12];
                    wb_product <= {wb_product[27:0], 4'd0} + {12'd0, wb_partial};
                    wb_digits <= {wb_digits[11:0], 4'd0};
                    wb_phase <= wb_phase + 4'd1;
                end
                4'd9: begin
                    wb_step <= {17'd0, wb_step[67:17]};
                    wb_channel <= wb_channel + 2'd1;
                    wb_phase <= 4'd0;
                    if (wb_channel == 2'd3)
                        wb_busy <= 1'b0;
                end
                default: begin
                    wb_phase <= wb_phase + 4'd1;
                end
            endcase
        end
    end

    // Collect the four new pairs; they commit together after the last write.
    wire lms_pair_clock;

    tsc_clock_gate u_lms_pair_gate (
        .clk         (clk),
        .enable      (wb_write | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (lms_pair_clock)
    );

    always @(posedge lms_pair_clock) begin
        if (!core_srst_n) begin
            lms_tau <= 64'd0;
            lms_sigma <= 64'd0;
            lms_ready_tag <= 7'd0;
        end else if (wb_write) begin
            lms_tau <= {wb_tau, lms_tau[63:16]};
            lms_sigma <= {wb_new_sigma, lms_sigma[63:16]};
            lms_ready_tag <= wb_tag;
        end
    end

    // MEMORY WINDOW ACCESS

    reg        axi_busy;
    reg        axi_wait_low;
    reg        axi_bank;
    reg        axi_track1;
    reg        axi_track2;
    reg        axi_track3;
    reg        axi_refused;

    wire axi_request = mreq_valid & ~axi_busy & ~axi_wait_low & (mreq_sel[2:1] == 2'b00);
    wire axi_request_bank = mreq_sel[0];
    wire axi_forbidden = mreq_write & ((axi_request_bank == set_tag[6]) | (selection_change & (axi_request_bank == target_bank)));
    wire axi_held = mreq_write & ((wb_busy & (axi_request_bank == wb_bank)) | (wb_expected & (axi_request_bank == wb_expected_bank)));
    wire axi_bank_taken = bank_locked[axi_request_bank]
                        | (load_grant & (target_bank == axi_request_bank))
                        | (wb_read_grant & (wb_bank == axi_request_bank));
    wire axi_grant = axi_request & ~axi_forbidden & ~axi_held & ~axi_bank_taken;
    wire axi_reject = axi_request & axi_forbidden;
    wire axi_answer = axi_track3 & mreq_valid;
    wire axi_written = axi_grant & mreq_write;

    // A request that mreq_valid leaves is dropped, and its answer with it.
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
            axi_track1 <= axi_grant & ~mreq_write;
            axi_track2 <= axi_track1 & mreq_valid;
            axi_track3 <= axi_track2 & mreq_valid;
            axi_refused <= axi_reject;
            if (axi_grant)
                axi_bank <= axi_request_bank;
            if (!mreq_valid)
                axi_wait_low <= 1'b0;
            else if (coef_done)
                axi_wait_low <= 1'b1;
            if (!mreq_valid || coef_done)
                axi_busy <= 1'b0;
            else if (axi_grant || axi_reject)
                axi_busy <= 1'b1;
        end
    end

    // A write is answered at the edge that takes it into the pin registers,
    // so a core reset after that edge cannot part the word from its answer.
    assign coef_done = axi_answer | axi_written | (axi_refused & mreq_valid);
    assign coef_err = axi_refused & mreq_valid;
    assign coef_rdata = (axi_bank ? coef_b_q : coef_a_q) & {64{axi_answer}};

    // BANK PORT REGISTERS

    wire        access_a = (load_grant & ~target_bank) | ((wb_read_grant | wb_write) & ~wb_bank) | (axi_grant & ~axi_request_bank);
    wire        access_b = (load_grant & target_bank) | ((wb_read_grant | wb_write) & wb_bank) | (axi_grant & axi_request_bank);
    wire        write_a = (wb_write & ~wb_bank) | (axi_grant & mreq_write & ~axi_request_bank);
    wire        write_b = (wb_write & wb_bank) | (axi_grant & mreq_write & axi_request_bank);
    wire [7:0]  load_addr = {target_sel[5:0], load_issued[1:0]};
    wire [7:0]  addr_a = (load_grant & ~target_bank) ? load_addr : ((wb_read_grant | wb_write) & ~wb_bank) ? wb_addr : mreq_addr;
    wire [7:0]  addr_b = (load_grant & target_bank) ? load_addr : ((wb_read_grant | wb_write) & wb_bank) ? wb_addr : mreq_addr;
    wire [63:0] write_data_a = (wb_write & ~wb_bank) ? wb_word : mreq_wdata;
    wire [63:0] write_data_b = (wb_write & wb_bank) ? wb_word : mreq_wdata;

    wire coef_a_write_clock;
    wire coef_b_write_clock;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            coef_a_men <= 1'b0;
            coef_a_wen <= 1'b0;
            coef_a_ren <= 1'b0;
            coef_a_addr <= 8'd0;
            coef_b_men <= 1'b0;
            coef_b_wen <= 1'b0;
            coef_b_ren <= 1'b0;
            coef_b_addr <= 8'd0;
        end else begin
            coef_a_men <= access_a;
            coef_a_wen <= write_a;
            coef_a_ren <= access_a & ~write_a;
            if (access_a)
                coef_a_addr <= addr_a;
            coef_b_men <= access_b;
            coef_b_wen <= write_b;
            coef_b_ren <= access_b & ~write_b;
            if (access_b)
                coef_b_addr <= addr_b;
        end
    end

    // No reset, so that a read in the first cycle of a core reset still
    // reaches its read register.
    always @(posedge clk) begin
        coef_a_read_done <= coef_a_ren;
        coef_b_read_done <= coef_b_ren;
    end

    // Write data loads only for a write or in the core reset.
    tsc_clock_gate u_coef_a_write_gate (
        .clk         (clk),
        .enable      (write_a | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (coef_a_write_clock)
    );

    tsc_clock_gate u_coef_b_write_gate (
        .clk         (clk),
        .enable      (write_b | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (coef_b_write_clock)
    );

    always @(posedge coef_a_write_clock) begin
        if (!core_srst_n)
            coef_a_din <= 64'd0;
        else if (write_a)
            coef_a_din <= write_data_a;
    end

    always @(posedge coef_b_write_clock) begin
        if (!core_srst_n)
            coef_b_din <= 64'd0;
        else if (write_b)
            coef_b_din <= write_data_b;
    end

    // BLOCK POSITION AND BOUNDARIES

    reg        core_ready;
    reg [9:0]  block_position;    // position of the next valid cycle
    reg [4:0]  idle_count;
    reg [3:0]  hold_count;

    wire enter_valid = adc_valid & core_ready;
    wire hold_done = (hold_count == 4'd0);
    wire change_complete = selection_change ? load_complete : settings_differ;
    wire idle_boundary = idle_count[4] & ~enter_valid & change_complete & hold_done;
    wire valid_boundary = enter_valid & (block_position == 10'd0);
    wire commit_now = (valid_boundary & hold_done) | idle_boundary;
    wire commit_selection = selection_change & load_complete;
    wire commit_lms = ~commit_selection & lms_ready & (lms_ready_tag == set_tag);

    assign sample_enable = core_ready;

    // Cycles in core reset count as idle, so the first set commits at once.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            core_ready <= 1'b0;
            committed_valid <= 1'b0;
            block_position <= 10'd0;
            idle_count <= 5'd16;
            hold_count <= 4'd0;
            lms_ready <= 1'b0;
            s1_boundary <= 1'b0;
            s1_last <= 1'b0;
        end else begin
            s1_boundary <= valid_boundary | idle_boundary;
            s1_last <= enter_valid & (block_position == 10'd1023);
            if (idle_boundary)
                block_position <= 10'd0;
            else if (enter_valid)
                block_position <= block_position + 10'd1;
            if (enter_valid)
                idle_count <= 5'd0;
            else if (!idle_count[4])
                idle_count <= idle_count + 5'd1;
            if (commit_now)
                hold_count <= 4'd15;
            else if (!hold_done)
                hold_count <= hold_count - 4'd1;
            if (commit_now) begin
                core_ready <= 1'b1;
                lms_ready <= 1'b0;
            end
            if (commit_now && commit_selection)
                committed_valid <= 1'b1;
            if (wb_last)
                lms_ready <= 1'b1;
        end
    end

    // EXPECTED WRITE-BACK

    // The LMS step of a block reaches the write-back some cycles after the
    // block's last sample, by which time the block's bank may already be the
    // shadow bank. AXI writes to that bank are held from the block end, and
    // a step that the estimator drops releases them after 63 cycles.
    wire block_end = enter_valid & (block_position == 10'd1023);

    always @(posedge clk) begin
        if (!core_srst_n) begin
            wb_expected <= 1'b0;
            wb_expected_bank <= 1'b0;
            wb_expected_age <= 6'd0;
        end else if (block_end & set_lms_en) begin
            wb_expected <= 1'b1;
            wb_expected_bank <= set_tag[6];
            wb_expected_age <= 6'd0;
        end else if (wb_expected) begin
            if (lms_valid | (wb_expected_age == 6'd63))
                wb_expected <= 1'b0;
            wb_expected_age <= wb_expected_age + 6'd1;
        end
    end

    // COMMITTED SET REGISTERS

    wire commit_clock;

    tsc_clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit_now | ~core_srst_n),
        .test_enable (scan_en),
        .gated_clk   (commit_clock)
    );

    wire [63:0] pending_gain = {pending_word3[15:0], pending_word2[15:0], pending_word1[15:0], pending_word0[15:0]};
    wire [63:0] pending_offset = {pending_word3[31:16], pending_word2[31:16], pending_word1[31:16], pending_word0[31:16]};
    wire [63:0] pending_tau = {pending_word3[47:32], pending_word2[47:32], pending_word1[47:32], pending_word0[47:32]};
    wire [63:0] pending_sigma = {pending_word3[63:48], pending_word2[63:48], pending_word1[63:48], pending_word0[63:48]};
    wire [63:0] pending_tau_eff;
    wire [63:0] lms_tau_eff;

    // tau is negated in odd zones, and -32768 saturates to 32767. Both
    // candidates are formed before the commit select to keep it short.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : tau_sign
            wire [15:0] pending = pending_tau[16*lane+15:16*lane];
            wire [15:0] update = lms_tau[16*lane+15:16*lane];
            wire [15:0] pending_negated = (pending == 16'h8000) ? 16'h7fff : (16'd0 - pending);
            wire [15:0] update_negated = (update == 16'h8000) ? 16'h7fff : (16'd0 - update);
            assign pending_tau_eff[16*lane+15:16*lane] = load_sel[4] ? pending_negated : pending;
            assign lms_tau_eff[16*lane+15:16*lane] = set_tag[4] ? update_negated : update;
        end
    endgenerate

    always @(posedge commit_clock) begin
        if (!core_srst_n) begin
            set_gain <= 64'd0;
            set_offset <= 64'd0;
            set_tau_eff <= 64'd0;
            set_sigma <= 64'd0;
            set_taps <= {TAP_BITS{1'b0}};
            set_tag <= 7'd0;
            set_lms_en <= 1'b0;
            set_lms_shift <= 5'd0;
        end else begin
            set_gain <= commit_selection ? pending_gain : set_gain;
            set_offset <= commit_selection ? pending_offset : set_offset;
            set_tau_eff <= commit_selection ? pending_tau_eff : (commit_lms ? lms_tau_eff : set_tau_eff);
            set_sigma <= commit_selection ? pending_sigma : (commit_lms ? lms_sigma : set_sigma);
            set_tag <= commit_selection ? load_sel : set_tag;
            set_taps <= core_taps;
            set_lms_en <= core_lms_en;
            set_lms_shift <= core_lms_shift;
        end
    end

    // STATUS

    always @(posedge clk) begin
        if (!core_srst_n) begin
            st_core_ready <= 1'b0;
            st_pending <= 1'b0;
            st_zone <= 2'd0;
            st_bank <= 1'b0;
            st_temp <= 4'd0;
        end else begin
            st_core_ready <= core_ready;
            st_pending <= selection_change | settings_differ;
            st_zone <= set_tag[5:4];
            st_bank <= set_tag[6];
            st_temp <= set_tag[3:0];
        end
    end

endmodule
