// Carry-save sum of two signed 8 x 6 products.
module wipeoff_tree #(
    parameter int WIDTH = 16
) (
    input  logic [7:0]       sample_a,
    input  logic [5:0]       coeff_a,
    input  logic [7:0]       sample_b,
    input  logic [5:0]       coeff_b,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    // Each row carries an inverted sign bit instead of its sign extension.
    // The constant row collects the offsets of all twelve rows, -8032 per product.
    localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(-16064);

    logic [WIDTH-1:0] row [12];
    logic [WIDTH-1:0] level1 [9];
    logic [WIDTH-1:0] level2 [6];
    logic [WIDTH-1:0] level3 [4];
    logic [WIDTH-1:0] level4 [3];

    // PARTIAL PRODUCTS
    for (genvar j = 0; j < 5; j++) begin : g_rows
        assign row[j] = WIDTH'({~(coeff_a[j] & sample_a[7]), sample_a[6:0] & {7{coeff_a[j]}}}) << j;
        assign row[j + 6] = WIDTH'({~(coeff_b[j] & sample_b[7]), sample_b[6:0] & {7{coeff_b[j]}}}) << j;
    end

    // The coefficient sign bit weighs -32, so its row is negated as inverse plus one
    assign row[5] = WIDTH'({coeff_a[5] & sample_a[7], ~(sample_a[6:0] & {7{coeff_a[5]}})}) << 5;
    assign row[11] = WIDTH'({coeff_b[5] & sample_b[7], ~(sample_b[6:0] & {7{coeff_b[5]}})}) << 5;

    // LEVEL 1
    for (genvar g = 0; g < 4; g++) begin : g_level1
        carry_save_adder #(.WIDTH(WIDTH)) u_csa (
            .a     (row[3 * g]),
            .b     (row[3 * g + 1]),
            .c     (row[3 * g + 2]),
            .sum   (level1[2 * g]),
            .carry (level1[2 * g + 1])
        );
    end

    assign level1[8] = ROW_CONSTANT;

    // LEVEL 2
    for (genvar g = 0; g < 3; g++) begin : g_level2
        carry_save_adder #(.WIDTH(WIDTH)) u_csa (
            .a     (level1[3 * g]),
            .b     (level1[3 * g + 1]),
            .c     (level1[3 * g + 2]),
            .sum   (level2[2 * g]),
            .carry (level2[2 * g + 1])
        );
    end

    // LEVEL 3
    for (genvar g = 0; g < 2; g++) begin : g_level3
        carry_save_adder #(.WIDTH(WIDTH)) u_csa (
            .a     (level2[3 * g]),
            .b     (level2[3 * g + 1]),
            .c     (level2[3 * g + 2]),
            .sum   (level3[2 * g]),
            .carry (level3[2 * g + 1])
        );
    end

    // LEVEL 4
    carry_save_adder #(.WIDTH(WIDTH)) u_level4 (
        .a     (level3[0]),
        .b     (level3[1]),
        .c     (level3[2]),
        .sum   (level4[0]),
        .carry (level4[1])
    );

    assign level4[2] = level3[3];

    // LEVEL 5
    carry_save_adder #(.WIDTH(WIDTH)) u_level5 (
        .a     (level4[0]),
        .b     (level4[1]),
        .c     (level4[2]),
        .sum   (sum),
        .carry (carry)
    );

endmodule
