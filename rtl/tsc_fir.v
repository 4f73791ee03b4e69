// Antisymmetric slope filter and second difference on the sample window.
module tsc_fir #(
    parameter TAPS = 5
) (
    input                          clk,
    input                          core_rst_n,
    input                          scan_en,
    input                          window_valid,
    input                          window_boundary,
    input                          window_last,
    input      [16*(TAPS+3)-1:0]   window_data,
    input      [8*(TAPS-1)-1:0]    set_taps,    // h1 to hJ
    output reg                     d_valid,
    output reg                     d_boundary,
    output reg                     d_last,
    output reg                     stage8_boundary,
    output reg [71:0]              d_data,
    output reg [71:0]              e_data,
    output reg [63:0]              sample_data
);

    localparam J = (TAPS - 1) / 2;

    // CONTROL BITS, STAGES 6 TO 9
    reg s6_valid;
    reg s6_boundary;
    reg s6_last;
    reg s7_valid;
    reg s7_boundary;
    reg s7_last;
    reg s8_valid;
    reg s8_last;

    always @(posedge clk or negedge core_rst_n)
        if (!core_rst_n) begin
            s6_valid <= 1'b0;
            s6_boundary <= 1'b0;
            s6_last <= 1'b0;
            s7_valid <= 1'b0;
            s7_boundary <= 1'b0;
            s7_last <= 1'b0;
            s8_valid <= 1'b0;
            stage8_boundary <= 1'b0;
            s8_last <= 1'b0;
            d_valid <= 1'b0;
            d_boundary <= 1'b0;
            d_last <= 1'b0;
        end else begin
            s6_valid <= window_valid;
            s6_boundary <= window_boundary;
            s6_last <= window_last;
            s7_valid <= s6_valid;
            s7_boundary <= s6_boundary;
            s7_last <= s6_last;
            s8_valid <= s7_valid;
            stage8_boundary <= s7_boundary;
            s8_last <= s7_last;
            d_valid <= s8_valid;
            d_boundary <= stage8_boundary;
            d_last <= s8_last;
        end

    // TAP REGISTERS
    wire tap_clk;

    tsc_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (window_boundary),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    reg [16*J-1:0] taps;    // h1 in the low half-word

    always @(posedge tap_clk)
        taps <= set_taps;

    // LANES
    genvar lane;
    genvar tap;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : fir_lane
            wire signed [15:0] center;
            wire signed [15:0] earlier;
            wire signed [15:0] later;
            reg  signed [17:0] s6_difference;
            reg  signed [17:0] s7_difference;
            reg  signed [17:0] s8_difference;
            reg         [15:0] s6_sample;
            reg         [15:0] s7_sample;
            reg         [15:0] s8_sample;
            wire signed [35:0] tap_sum [0:J];
            wire signed [21:0] quotient;
            wire               in_range;

            assign center = window_data[16*(J+lane)+15:16*(J+lane)];
            assign earlier = window_data[16*(J+lane-1)+15:16*(J+lane-1)];
            assign later = window_data[16*(J+lane+1)+15:16*(J+lane+1)];

            // stage 6: second difference and sample delay
            always @(posedge clk) begin
                s6_difference <= {{2{later[15]}}, later} - {center[15], center, 1'b0} + {{2{earlier[15]}}, earlier};
                s6_sample <= center;
            end

            // stages 7 and 8: delay beside the tap multipliers
            always @(posedge clk) begin
                s7_difference <= s6_difference;
                s7_sample <= s6_sample;
                s8_difference <= s7_difference;
                s8_sample <= s7_sample;
            end

            assign tap_sum[0] = 36'sd8192;

            for (tap = 1; tap <= J; tap = tap + 1) begin : fir_tap
                wire signed [15:0] newer;
                wire signed [15:0] older;
                reg  signed [16:0] s6_pair;
                wire signed [32:0] product;

                assign newer = window_data[16*(J+lane+tap)+15:16*(J+lane+tap)];
                assign older = window_data[16*(J+lane-tap)+15:16*(J+lane-tap)];

                // stage 6: pre-add
                always @(posedge clk)
                    s6_pair <= {newer[15], newer} - {older[15], older};

                // stages 7 and 8: tap multiply
                tsc_mult #(
                    .A_WIDTH (17),
                    .B_WIDTH (16)
                ) u_tap_mult (
                    .clk     (clk),
                    .a       (s6_pair),
                    .b       (taps[16*tap-1:16*tap-16]),
                    .product (product)
                );

                assign tap_sum[tap] = tap_sum[tap-1] + {{3{product[32]}}, product};
            end

            // stage 9: round and saturate the slope
            assign quotient = tap_sum[J][35:14];
            assign in_range = (quotient[21:17] == 5'b00000) | (quotient[21:17] == 5'b11111);

            always @(posedge clk) begin
                d_data[18*lane+17:18*lane] <= in_range ? quotient[17:0] : {quotient[21], {17{~quotient[21]}}};
                e_data[18*lane+17:18*lane] <= s8_difference;
                sample_data[16*lane+15:16*lane] <= s8_sample;
            end
        end
    endgenerate

endmodule
