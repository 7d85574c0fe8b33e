// Clock root mux that hands the domain to clk_scan in test mode.
module cpt_clock_mux (
    input  logic clk_func,
    input  logic clk_scan,
    input  logic test_mode,
    output logic clk_out
);

    // The kit has no clock mux, so the plain mux2 serves
    sg13g2_mux2_1 u_mux (
        .A0 (clk_func),
        .A1 (clk_scan),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
