// Signed multiplier with two register stages, split on the halves of b.
module tsc_mult #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16
) (
    input                                       clk,
    input      signed [A_WIDTH-1:0]             a,
    input      signed [B_WIDTH-1:0]             b,
    output reg signed [A_WIDTH+B_WIDTH-1:0]     product
);

    localparam LOW_WIDTH = B_WIDTH / 2;
    localparam HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
    localparam PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    // OPERAND HALVES
    wire signed [LOW_WIDTH:0]    b_low;    // zero-extended, so unsigned in value
    wire signed [HIGH_WIDTH-1:0] b_high;

    assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
    assign b_high = b[B_WIDTH-1:LOW_WIDTH];

    // FIRST STAGE: PARTIAL PRODUCTS
    reg signed [A_WIDTH+LOW_WIDTH:0]    partial_low;
    reg signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;

    always @(posedge clk) begin
        partial_low <= a * b_low;
        partial_high <= a * b_high;
    end

    // SECOND STAGE: ALIGN AND ADD
    wire signed [PRODUCT_WIDTH-1:0] high_aligned;
    wire signed [PRODUCT_WIDTH-1:0] low_extended;

    assign high_aligned = {partial_high, {LOW_WIDTH{1'b0}}};
    assign low_extended = {{(HIGH_WIDTH-1){partial_low[A_WIDTH+LOW_WIDTH]}}, partial_low};

    always @(posedge clk)
        product <= high_aligned + low_extended;

endmodule
