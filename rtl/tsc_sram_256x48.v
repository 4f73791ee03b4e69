// Single-port 256 x 48 SRAM macro with the test ports tied off.
module tsc_sram_256x48 (
    input         clk,
    input         scan_mode,
    input         men,
    input         wen,
    input         ren,
    input  [7:0]  addr,
    input  [47:0] din,
    output [47:0] dout
);

    // Macro held disabled during scan shift and capture
    wire macro_enable = men & ~scan_mode;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({48{1'b0}}),
        .A_BIST_BM   ({48{1'b0}})
    );

endmodule
