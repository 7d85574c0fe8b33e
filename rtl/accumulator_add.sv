// Saturating 30-bit accumulate of a signed product with a chip sign.
module accumulator_add (
    input  logic [29:0] accumulator,
    input  logic [15:0] product,
    input  logic        negate,
    output logic [29:0] result,
    output logic        saturated
);

    logic [15:0] term;
    logic [29:0] total;
    logic [14:0] low_total;
    logic        near_top;
    logic        near_bottom;
    logic        above;
    logic        below;

    // CHIP SIGN
    // The product is inverted here and the adder carry in completes the negation
    assign term = product ^ {16{negate}};

    prefix_adder #(.WIDTH(30)) u_adder (
        .a         (accumulator),
        .b         ({{14{term[15]}}, term}),
        .carry_in  (negate),
        .sum       (total),
        .carry_out ()
    );

    // SATURATION
    // A product is below 2^13 in size, so only a sum within 2^13 of a rail can
    // cross it. The crossing is found from the low 13 bits with a short adder,
    // which sets the clamp before the full sum settles.
    assign near_top = ~accumulator[29] & (&accumulator[28:13]);
    assign near_bottom = accumulator[29] & ~(|accumulator[28:13]);

    prefix_adder #(.WIDTH(15)) u_low_adder (
        .a         ({2'b00, accumulator[12:0]}),
        .b         (term[14:0]),
        .carry_in  (negate),
        .sum       (low_total),
        .carry_out ()
    );

    assign above = near_top & ~low_total[14] & low_total[13];
    assign below = near_bottom & low_total[14];
    assign saturated = above | below;
    assign result = above ? {1'b0, {29{1'b1}}} : (below ? {1'b1, 29'd0} : total);

endmodule
