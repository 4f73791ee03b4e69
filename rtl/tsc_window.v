// Sample window over three cycles for the slope and second difference.
module tsc_window #(
    parameter TAPS = 5
) (
    input                          clk,
    input                          core_rst_n,
    input                          x_valid,
    input                          x_boundary,
    input                          x_last,
    input      [63:0]              x_data,
    output reg                     window_valid,
    output reg                     window_boundary,
    output reg                     window_last,
    output     [16*(TAPS+3)-1:0]   window_data
);

    localparam J = (TAPS - 1) / 2;

    // CONTROL BITS, STAGE 5
    always @(posedge clk or negedge core_rst_n)
        if (!core_rst_n) begin
            window_valid <= 1'b0;
            window_boundary <= 1'b0;
            window_last <= 1'b0;
        end else begin
            window_valid <= x_valid;
            window_boundary <= x_boundary;
            window_last <= x_last;
        end

    // CURRENT AND PREVIOUS CYCLE
    // Only lanes 4 - J to 3 of the previous cycle reach a tap, so the rest
    // are not kept.
    reg [63:0]       current;
    reg [16*J-1:0]   previous;

    always @(posedge clk) begin
        current <= x_data;
        previous <= current[63:64-16*J];
    end

    // Window samples run from lane 4 - J of the previous cycle to lane J - 1
    // of the next one, which is still in stage 4.
    assign window_data = {x_data[16*J-1:0], current, previous};

endmodule
