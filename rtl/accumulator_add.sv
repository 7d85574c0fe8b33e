// Saturating 30-bit accumulate of a signed product with a chip sign.
module accumulator_add (
    input  logic [29:0] accumulator,
    input  logic [15:0] product,
    input  logic        negate,
    output logic [29:0] result,
    output logic        saturated
);

    logic [15:0] term;
    logic [30:0] full;

    // CHIP SIGN
    // The product is inverted here and the adder carry in completes the negation
    assign term = product ^ {16{negate}};

    prefix_adder #(.WIDTH(31)) u_adder (
        .a         ({accumulator[29], accumulator}),
        .b         ({{15{term[15]}}, term}),
        .carry_in  (negate),
        .sum       (full),
        .carry_out ()
    );

    // SATURATION
    assign saturated = full[30] ^ full[29];
    assign result = saturated ? {full[30], {29{~full[30]}}} : full[29:0];

endmodule
