// Background skew estimator with one channel per valid cycle and the LMS step per block.
module tsc_estimator (
    input              clk,
    input              core_rst_n,
    input              core_srst_n,
    input              scan_en,

    // STAGE 12
    input              y_valid,
    input              y_boundary,
    input              y_last,
    input      [55:0]  y_data,
    input      [71:0]  y_slope,

    // COMMITTED SET
    input      [6:0]   set_tag,
    input              set_lms_en,
    input      [4:0]   set_lms_shift,

    // BLOCK END
    output reg         blk_write,
    output             blk_excluded,
    output     [143:0] blk_yy,     // bits 39:4 of each sum
    output     [151:0] blk_yd,     // bits 43:6 of each sum

    // LMS UPDATE
    output reg         lms_valid,
    output reg [67:0]  lms_step,   // 17 bits a channel
    output reg [6:0]   lms_tag
);

    // CHANNEL ORDER

    reg [15:0] lfsr;
    reg [1:0]  group_index;    // position mod 4 of the next valid cycle

    wire [1:0] position_mod4 = y_boundary ? 2'd0 : group_index;
    wire [1:0] order_base = lfsr[2] ? (2'd3 - position_mod4) : position_mod4;
    wire [1:0] channel = order_base + lfsr[1:0];
    wire [1:0] neighbour_channel = channel + 2'd1;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lfsr <= 16'hace1;
            group_index <= 2'd0;
        end else begin
            if (y_valid)
                group_index <= position_mod4 + 2'd1;
            else if (y_boundary)
                group_index <= 2'd0;
            if (y_valid && position_mod4 == 2'd3)
                lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
    end

    // SAMPLE SELECT

    reg               valid_before;    // valid bit of the previous cycle
    reg               select_valid;
    reg               select_window;
    reg               select_first;
    reg               select_last;
    reg [1:0]         select_channel;
    reg signed [13:0] select_y;
    reg signed [13:0] select_neighbour;
    reg signed [17:0] select_slope;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            valid_before <= 1'b0;
            select_valid <= 1'b0;
            select_window <= 1'b0;
            select_first <= 1'b0;
            select_last <= 1'b0;
            select_channel <= 2'd0;
            select_y <= 14'sd0;
            select_neighbour <= 14'sd0;
            select_slope <= 18'sd0;
        end else begin
            valid_before <= y_valid;
            select_valid <= y_valid;
            select_window <= y_valid & valid_before;
            select_first <= y_valid & y_boundary;
            select_last <= y_valid & y_last;
            select_channel <= channel;
            select_y <= y_data[14*channel +: 14];
            select_neighbour <= y_data[14*neighbour_channel +: 14];
            select_slope <= y_slope[18*channel +: 18];
        end
    end

    // MULTIPLY

    // Channel 3 pairs with lane 0 of the next cycle, which is on y_data now.
    reg               operand_valid;
    reg               operand_window;
    reg               operand_first;
    reg               operand_last;
    reg [1:0]         operand_channel;
    reg signed [13:0] operand_y;
    reg signed [13:0] operand_neighbour;
    reg signed [17:0] operand_slope;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            operand_valid <= 1'b0;
            operand_window <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            operand_channel <= 2'd0;
            operand_y <= 14'sd0;
            operand_neighbour <= 14'sd0;
            operand_slope <= 18'sd0;
        end else begin
            operand_valid <= select_valid;
            operand_window <= select_window & y_valid;
            operand_first <= select_first;
            operand_last <= select_last;
            operand_channel <= select_channel;
            operand_y <= select_y;
            operand_neighbour <= (select_channel == 2'd3) ? y_data[13:0] : select_neighbour;
            operand_slope <= select_slope;
        end
    end

    wire signed [27:0] product_yy;
    wire signed [31:0] product_yd;

    tsc_mult #(
        .A_WIDTH (14),
        .B_WIDTH (14)
    ) u_mult_yy (
        .clk     (clk),
        .a       (operand_y),
        .b       (operand_neighbour),
        .product (product_yy)
    );

    tsc_mult #(
        .A_WIDTH (14),
        .B_WIDTH (18)
    ) u_mult_yd (
        .clk     (clk),
        .a       (operand_y),
        .b       (operand_slope),
        .product (product_yd)
    );

    // The window's last cycle (n + 2) is on y_valid while the product is in
    // the multiplier, so the count decision travels beside it.
    reg       multiply_valid;
    reg       multiply_counted;
    reg       multiply_first;
    reg       multiply_last;
    reg [1:0] multiply_channel;
    reg       product_valid;
    reg       product_counted;
    reg       product_first;
    reg       product_last;
    reg [1:0] product_channel;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            multiply_valid <= 1'b0;
            multiply_counted <= 1'b0;
            multiply_first <= 1'b0;
            multiply_last <= 1'b0;
            multiply_channel <= 2'd0;
            product_valid <= 1'b0;
            product_counted <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_channel <= 2'd0;
        end else begin
            multiply_valid <= operand_valid;
            multiply_counted <= operand_valid & operand_window & y_valid;
            multiply_first <= operand_first;
            multiply_last <= operand_last;
            multiply_channel <= operand_channel;
            product_valid <= multiply_valid;
            product_counted <= multiply_counted;
            product_first <= multiply_first;
            product_last <= multiply_last;
            product_channel <= multiply_channel;
        end
    end

    // ACCUMULATORS

    wire [159:0] full_yy;

    // The first sample of a block clears all four sets, which also discards
    // a block cut short by an idle boundary. The sums reset on a clock edge,
    // with their gate opened for it, because they reach the statistics
    // memories' data pins.
    wire [39:0] product_yy_wide = {{12{product_yy[27]}}, product_yy};
    wire [43:0] product_yd_wide = {{12{product_yd[31]}}, product_yd};

    genvar set;
    generate
        for (set = 0; set < 4; set = set + 1) begin : accumulators
            reg  [39:0] sum_yy;
            reg  [43:0] sum_yd;
            wire        mine = (product_channel == set);
            wire        enable = (product_valid & (product_first | mine)) | ~core_srst_n;
            wire        add = mine & product_counted;
            wire        sum_clock;

            tsc_clock_gate u_sum_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (sum_clock)
            );

            always @(posedge sum_clock) begin
                if (!core_srst_n) begin
                    sum_yy <= 40'd0;
                    sum_yd <= 44'd0;
                end else begin
                    sum_yy <= (product_first ? 40'd0 : sum_yy) + (add ? product_yy_wide : 40'd0);
                    sum_yd <= (product_first ? 44'd0 : sum_yd) + (add ? product_yd_wide : 44'd0);
                end
            end

            assign blk_yy[36*set+35:36*set] = sum_yy[39:4];
            assign blk_yd[38*set+37:38*set] = sum_yd[43:6];
            assign full_yy[40*set+39:40*set] = sum_yy;
        end
    endgenerate

    // BLOCK END

    reg       excluded;
    reg [6:0] next_tag;
    reg       next_lms_en;
    reg [4:0] next_lms_shift;
    reg [6:0] block_tag;
    reg       block_lms_en;
    reg [4:0] block_lms_shift;

    // The set of a block is sampled at its boundary and kept from its first product on.
    // This block resets on a clock edge because blk_write and excluded reach
    // the statistics memories' pins.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            excluded <= 1'b0;
            blk_write <= 1'b0;
            next_tag <= 7'd0;
            next_lms_en <= 1'b0;
            next_lms_shift <= 5'd0;
            block_tag <= 7'd0;
            block_lms_en <= 1'b0;
            block_lms_shift <= 5'd0;
        end else begin
            blk_write <= product_valid & product_last;
            if (product_valid)
                excluded <= (excluded & ~product_first) | ~product_counted;
            if (y_valid && y_boundary) begin
                next_tag <= set_tag;
                next_lms_en <= set_lms_en;
                next_lms_shift <= set_lms_shift;
            end
            if (product_valid && product_first) begin
                block_tag <= next_tag;
                block_lms_en <= next_lms_en;
                block_lms_shift <= next_lms_shift;
            end
        end
    end

    assign blk_excluded = excluded;

    // LMS STEP

    reg               gradient_valid;
    reg [4:0]         gradient_shift;
    reg [6:0]         gradient_tag;
    reg signed [40:0] gradient0;
    reg signed [40:0] gradient1;
    reg signed [40:0] gradient2;
    reg signed [40:0] gradient3;

    wire signed [40:0] sum0 = {full_yy[39], full_yy[39:0]};
    wire signed [40:0] sum1 = {full_yy[79], full_yy[79:40]};
    wire signed [40:0] sum2 = {full_yy[119], full_yy[119:80]};
    wire signed [40:0] sum3 = {full_yy[159], full_yy[159:120]};

    wire gradient_clock;
    wire step_clock;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            gradient_valid <= 1'b0;
        else
            gradient_valid <= blk_write & ~excluded & block_lms_en;
    end

    // The gradients load at a block end, the step when a gradient is valid.
    tsc_clock_gate u_gradient_gate (
        .clk         (clk),
        .enable      (blk_write),
        .test_enable (scan_en),
        .gated_clk   (gradient_clock)
    );

    always @(posedge gradient_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gradient_shift <= 5'd0;
            gradient_tag <= 7'd0;
            gradient0 <= 41'sd0;
            gradient1 <= 41'sd0;
            gradient2 <= 41'sd0;
            gradient3 <= 41'sd0;
        end else if (blk_write) begin
            gradient_shift <= block_lms_shift;
            gradient_tag <= block_tag;
            gradient0 <= sum0 - sum3;
            gradient1 <= sum1 - sum0;
            gradient2 <= sum2 - sum1;
            gradient3 <= sum3 - sum2;
        end
    end

    // STEP ROUNDING

    // Because the gradients sum to zero, the quotients sum to -k with k in
    // 0..3, and the k channels with the largest remainders round up. The
    // remainders are compared on masked gradient bits, in parallel with the shift.
    wire signed [40:0] quotient0 = gradient0 >>> gradient_shift;
    wire signed [40:0] quotient1 = gradient1 >>> gradient_shift;
    wire signed [40:0] quotient2 = gradient2 >>> gradient_shift;
    wire signed [40:0] quotient3 = gradient3 >>> gradient_shift;

    wire [30:0] remainder_mask = ~({31{1'b1}} << gradient_shift);
    wire [30:0] remainder0 = gradient0[30:0] & remainder_mask;
    wire [30:0] remainder1 = gradient1[30:0] & remainder_mask;
    wire [30:0] remainder2 = gradient2[30:0] & remainder_mask;
    wire [30:0] remainder3 = gradient3[30:0] & remainder_mask;

    wire [1:0] quotient_sum = quotient0[1:0] + quotient1[1:0] + quotient2[1:0] + quotient3[1:0];
    wire [1:0] round_up_count = 2'd0 - quotient_sum;

    // rank, lower channel first on a tie
    wire first01 = remainder0 >= remainder1;
    wire first02 = remainder0 >= remainder2;
    wire first03 = remainder0 >= remainder3;
    wire first12 = remainder1 >= remainder2;
    wire first13 = remainder1 >= remainder3;
    wire first23 = remainder2 >= remainder3;

    wire [1:0] rank0 = {1'b0, ~first01} + {1'b0, ~first02} + {1'b0, ~first03};
    wire [1:0] rank1 = {1'b0, first01} + {1'b0, ~first12} + {1'b0, ~first13};
    wire [1:0] rank2 = {1'b0, first02} + {1'b0, first12} + {1'b0, ~first23};
    wire [1:0] rank3 = {1'b0, first03} + {1'b0, first13} + {1'b0, first23};

    wire [3:0] round_up;

    assign round_up[0] = rank0 < round_up_count;
    assign round_up[1] = rank1 < round_up_count;
    assign round_up[2] = rank2 < round_up_count;
    assign round_up[3] = rank3 < round_up_count;

    // Rounding up changes a step only where q lies inside the 17-bit range and
    // below its top. A 17-bit increment therefore serves, and the range check
    // runs in parallel with it.
    wire in_range0 = quotient0[40:16] == {25{quotient0[40]}};
    wire in_range1 = quotient1[40:16] == {25{quotient1[40]}};
    wire in_range2 = quotient2[40:16] == {25{quotient2[40]}};
    wire in_range3 = quotient3[40:16] == {25{quotient3[40]}};

    wire [16:0] step_down0 = in_range0 ? quotient0[16:0] : {quotient0[40], {16{~quotient0[40]}}};
    wire [16:0] step_down1 = in_range1 ? quotient1[16:0] : {quotient1[40], {16{~quotient1[40]}}};
    wire [16:0] step_down2 = in_range2 ? quotient2[16:0] : {quotient2[40], {16{~quotient2[40]}}};
    wire [16:0] step_down3 = in_range3 ? quotient3[16:0] : {quotient3[40], {16{~quotient3[40]}}};

    wire raise0 = round_up[0] & in_range0 & (quotient0[16:0] != 17'h0ffff);
    wire raise1 = round_up[1] & in_range1 & (quotient1[16:0] != 17'h0ffff);
    wire raise2 = round_up[2] & in_range2 & (quotient2[16:0] != 17'h0ffff);
    wire raise3 = round_up[3] & in_range3 & (quotient3[16:0] != 17'h0ffff);

    wire [67:0] step;

    assign step[16:0] = raise0 ? quotient0[16:0] + 17'd1 : step_down0;
    assign step[33:17] = raise1 ? quotient1[16:0] + 17'd1 : step_down1;
    assign step[50:34] = raise2 ? quotient2[16:0] + 17'd1 : step_down2;
    assign step[67:51] = raise3 ? quotient3[16:0] + 17'd1 : step_down3;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            lms_valid <= 1'b0;
        else
            lms_valid <= gradient_valid;
    end

    tsc_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (gradient_valid),
        .test_enable (scan_en),
        .gated_clk   (step_clock)
    );

    always @(posedge step_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lms_step <= 68'd0;
            lms_tag <= 7'd0;
        end else if (gradient_valid) begin
            lms_step <= step;
            lms_tag <= gradient_tag;
        end
    end

endmodule
