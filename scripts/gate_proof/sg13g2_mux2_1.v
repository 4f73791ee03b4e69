// Behavioral two-input mux standing in for the kit cell in the equivalence proof.
module sg13g2_mux2_1 (
    output X,
    input  A0,
    input  A1,
    input  S
);

    assign X = S ? A1 : A0;

endmodule
