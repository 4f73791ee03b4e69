// Behavioral latch-based clock gate standing in for the kit's gating cell in the equivalence proof.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  SCE,
    input  CLK
);

    reg enable_latched;

    // Transparent while the clock is low, so the enable is held through the high phase
    always @*
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
