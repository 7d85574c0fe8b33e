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

    // Carry-save step: three vectors to a sum and a carry vector
    function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
        csa_sum = a ^ b ^ c;
    endfunction

    function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
        csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // LEVEL 1
    for (genvar g = 0; g < 4; g++) begin : g_level1
        assign level1[2 * g] = csa_sum(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
        assign level1[2 * g + 1] = csa_carry(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
    end

    assign level1[8] = ROW_CONSTANT;

    // LEVEL 2
    for (genvar g = 0; g < 3; g++) begin : g_level2
        assign level2[2 * g] = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
        assign level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    // LEVEL 3
    for (genvar g = 0; g < 2; g++) begin : g_level3
        assign level3[2 * g] = csa_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
        assign level3[2 * g + 1] = csa_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    // LEVEL 4
    assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];

    // LEVEL 5
    assign sum = csa_sum(level4[0], level4[1], level4[2]);
    assign carry = csa_carry(level4[0], level4[1], level4[2]);

endmodule
