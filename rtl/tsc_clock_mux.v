// Scan clock selection at the root of a clock tree.
module tsc_clock_mux (
    input  clk_func,
    input  clk_test,
    input  test_mode,
    output clk_out
);

    // Kit cell instance so that synthesis keeps the mux as the tree root
    sg13g2_mux2_2 u_mux (
        .X  (clk_out),
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (test_mode)
    );

endmodule
