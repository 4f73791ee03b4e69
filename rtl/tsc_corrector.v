// Skew correction with the slope and second difference, and the output port.
module tsc_corrector (
    input             clk,
    input             core_rst_n,
    input             core_srst_n,
    input             scan_en,
    input             d_valid,
    input             d_boundary,
    input             d_last,
    input             stage8_boundary,
    input      [71:0] d_data,
    input      [71:0] e_data,
    input      [63:0] sample_data,
    input      [63:0] set_tau_eff,
    input      [63:0] set_sigma,
    output reg        y_valid,
    output reg        y_boundary,
    output reg        y_last,
    output reg [55:0] y_data,
    output reg [71:0] y_slope,
    output reg        cor_valid,
    output reg [55:0] cor_data
);

    // CONTROL BITS, STAGES 10 TO 13
    reg s10_valid;
    reg s10_boundary;
    reg s10_last;
    reg s11_valid;
    reg s11_boundary;
    reg s11_last;

    // These reset on an edge because y_valid and y_boundary reach the corrected
    // snapshot's pins.
    always @(posedge clk)
        if (!core_srst_n) begin
            s10_valid <= 1'b0;
            s10_boundary <= 1'b0;
            s10_last <= 1'b0;
            s11_valid <= 1'b0;
            s11_boundary <= 1'b0;
            s11_last <= 1'b0;
            y_valid <= 1'b0;
            y_boundary <= 1'b0;
            y_last <= 1'b0;
        end else begin
            s10_valid <= d_valid;
            s10_boundary <= d_boundary;
            s10_last <= d_last;
            s11_valid <= s10_valid;
            s11_boundary <= s10_boundary;
            s11_last <= s10_last;
            y_valid <= s11_valid;
            y_boundary <= s11_boundary;
            y_last <= s11_last;
        end

    // SKEW REGISTERS
    wire skew_clk;

    tsc_clock_gate u_skew_gate (
        .clk         (clk),
        .enable      (stage8_boundary),
        .test_enable (scan_en),
        .gated_clk   (skew_clk)
    );

    reg [63:0] tau_eff;
    reg [63:0] sigma;

    always @(posedge skew_clk) begin
        tau_eff <= set_tau_eff;
        sigma <= set_sigma;
    end

    // LANES
    wire [55:0] y_next;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : correct_lane
            wire signed [33:0] slope_product;
            wire signed [33:0] curve_product;
            reg         [15:0] s10_sample;
            reg         [15:0] s11_sample;
            reg         [17:0] s10_slope;
            reg         [17:0] s11_slope;
            wire signed [35:0] sum;
            wire signed [18:0] quotient;
            wire        [16:0] unused_fraction;
            wire               in_range;

            // stages 10 and 11: tau_eff * d and sigma * e
            tsc_mult #(
                .A_WIDTH (18),
                .B_WIDTH (16)
            ) u_slope_mult (
                .clk     (clk),
                .a       (d_data[18*lane+17:18*lane]),
                .b       (tau_eff[16*lane+15:16*lane]),
                .product (slope_product)
            );

            tsc_mult #(
                .A_WIDTH (18),
                .B_WIDTH (16)
            ) u_curve_mult (
                .clk     (clk),
                .a       (e_data[18*lane+17:18*lane]),
                .b       (sigma[16*lane+15:16*lane]),
                .product (curve_product)
            );

            always @(posedge clk) begin
                s10_sample <= sample_data[16*lane+15:16*lane];
                s11_sample <= s10_sample;
                s10_slope <= d_data[18*lane+17:18*lane];
                s11_slope <= s10_slope;
            end

            // stage 12: sum, round and saturate
            assign sum = {{4{s11_sample[15]}}, s11_sample, 16'd0} + 36'sd65536 - {{2{slope_product[33]}}, slope_product} + {{2{curve_product[33]}}, curve_product};
            assign {quotient, unused_fraction} = sum;
            assign in_range = (quotient[18:13] == 6'b000000) | (quotient[18:13] == 6'b111111);
            assign y_next[14*lane+13:14*lane] = in_range ? quotient[13:0] : {quotient[18], {13{~quotient[18]}}};

            always @(posedge clk)
                y_slope[18*lane+17:18*lane] <= s11_slope;
        end
    endgenerate

    // STAGE 12 REGISTERS
    always @(posedge clk)
        y_data <= y_next;

    // STAGE 13: OUTPUT PORT
    // The port registers keep the asynchronous reset, so the output reads zero
    // from the start of a reset, before any clock edge.
    always @(posedge clk or negedge core_rst_n)
        if (!core_rst_n)
            cor_valid <= 1'b0;
        else
            cor_valid <= y_valid;

    always @(posedge clk or negedge core_rst_n)
        if (!core_rst_n)
            cor_data <= 56'd0;
        else if (y_valid)
            cor_data <= y_data;
        else
            cor_data <= 56'd0;

endmodule
