// Two-flop reset synchronizer, asynchronous or synchronous in assertion.
module tsc_reset_sync #(
    parameter ASYNC_ASSERT = 1
) (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    reg [1:0] stages;

    generate
        if (ASYNC_ASSERT) begin : async_assert
            always @(posedge clk or negedge rst_in_n) begin
                if (!rst_in_n) begin
                    stages <= 2'b00;
                end else begin
                    stages <= {stages[0], 1'b1};
                end
            end
        end else begin : sync_assert
            // Plain flops, so that the output changes only on a clock edge
            always @(posedge clk) begin
                stages <= {stages[0], rst_in_n};
            end
        end
    endgenerate

    // Scan bypass on a kit mux cell, so that synthesis builds no gate-level
    // mux in front of the reset pins
    sg13g2_mux2_1 u_bypass (
        .X  (rst_out_n),
        .A0 (stages[1]),
        .A1 (rst_in_n),
        .S  (test_mode)
    );

endmodule
