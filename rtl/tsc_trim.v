// Input port registers and per-lane gain and offset trim against channel 0.
module tsc_trim (
    input             clk,
    input             core_rst_n,
    input             core_srst_n,
    input             scan_en,
    input             sample_enable,
    input             adc_valid,
    input      [47:0] adc_data,
    input             s1_boundary,
    input             s1_last,
    input      [63:16] set_gain,     // lanes 1 to 3
    input      [63:16] set_offset,
    output reg        s1_valid,
    output reg [47:0] s1_data,
    output reg        x_valid,
    output reg        x_boundary,
    output reg        x_last,
    output     [63:0] x_data
);

    // STAGE 1: PORT REGISTERS
    // s1_valid resets on an edge because it reaches the raw snapshot's pins.
    always @(posedge clk)
        if (!core_srst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= adc_valid & sample_enable;

    always @(posedge clk)
        s1_data <= adc_data;

    // CONTROL BITS, STAGES 2 TO 4
    reg s2_valid;
    reg s2_boundary;
    reg s2_last;
    reg s3_valid;
    reg s3_boundary;
    reg s3_last;

    always @(posedge clk or negedge core_rst_n)
        if (!core_rst_n) begin
            s2_valid <= 1'b0;
            s2_boundary <= 1'b0;
            s2_last <= 1'b0;
            s3_valid <= 1'b0;
            s3_boundary <= 1'b0;
            s3_last <= 1'b0;
            x_valid <= 1'b0;
            x_boundary <= 1'b0;
            x_last <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_boundary <= s1_boundary;
            s2_last <= s1_last;
            s3_valid <= s2_valid;
            s3_boundary <= s2_boundary;
            s3_last <= s2_last;
            x_valid <= s3_valid;
            x_boundary <= s3_boundary;
            x_last <= s3_last;
        end

    // GAIN REGISTERS
    // The offset is taken straight from the set bus, which changes only at the
    // edge where a boundary enters stage 1, so stage 2 needs no copy of it.
    wire gain_clk;

    tsc_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (s1_boundary),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    reg [47:0] gain;    // lanes 1 to 3

    always @(posedge gain_clk)
        gain <= set_gain[63:16];

    // LANE 0 DELAY
    reg [11:0] s2_lane0;
    reg [11:0] s3_lane0;
    reg [11:0] s4_lane0;

    always @(posedge clk) begin
        s2_lane0 <= s1_data[11:0];
        s3_lane0 <= s2_lane0;
        s4_lane0 <= s3_lane0;
    end

    assign x_data[15:0] = x_valid ? {s4_lane0[11], s4_lane0, 3'b000} : 16'd0;

    // LANES 1 TO 3
    genvar lane;
    generate
        for (lane = 1; lane < 4; lane = lane + 1) begin : trim_lane
            wire signed [16:0] scaled;
            wire signed [16:0] offset;
            reg  signed [16:0] s2_offset_removed;
            wire signed [32:0] product;
            wire signed [33:0] rounded;
            wire signed [19:0] quotient;
            wire        [13:0] unused_fraction;
            wire        [15:0] saturated;
            wire               in_range;

            // stage 2: offset subtract
            assign scaled = {{2{s1_data[12*lane+11]}}, s1_data[12*lane+11:12*lane], 3'b000};
            assign offset = {set_offset[16*lane+15], set_offset[16*lane+15:16*lane]};

            always @(posedge clk)
                s2_offset_removed <= scaled - offset;

            // stages 3 and 4: gain multiply
            tsc_mult #(
                .A_WIDTH (17),
                .B_WIDTH (16)
            ) u_gain_mult (
                .clk     (clk),
                .a       (s2_offset_removed),
                .b       (gain[16*lane-1:16*lane-16]),
                .product (product)
            );

            // round, saturate, zero invalid cycles
            assign rounded = {product[32], product} + 34'sd8192;
            assign {quotient, unused_fraction} = rounded;
            assign in_range = (quotient[19:15] == 5'b00000) | (quotient[19:15] == 5'b11111);
            assign saturated = in_range ? quotient[15:0] : {quotient[19], {15{~quotient[19]}}};
            assign x_data[16*lane+15:16*lane] = x_valid ? saturated : 16'd0;
        end
    endgenerate

endmodule
