// Shared 17 x 17 signed multiplier of the loop engine, registered at both ends.
module engine_mult (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               issue,
    input  logic signed [16:0] a,
    input  logic signed [16:0] b,
    output logic signed [31:0] product
);

    localparam int ROWS = 17;
    localparam int LEVELS = 6;

    // Rows left after each level of 3:2 compression
    function automatic int rows_after(input int level);
        int count;
        count = ROWS;
        for (int i = 0; i < level; i++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    logic signed [16:0] a_q;
    logic signed [16:0] b_q;
    logic        [31:0] row [LEVELS + 1][ROWS];
    logic        [31:0] a_wide;
    logic        [31:0] sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_q <= 17'sd0;
            b_q <= 17'sd0;
        end else if (issue) begin
            a_q <= a;
            b_q <= b;
        end
    end

    // PARTIAL PRODUCTS
    // The sign bit of b has weight -2^16, so its row is inverted and the
    // missing +1 enters as the carry of the final add.
    assign a_wide = 32'(a_q);

    for (genvar i = 0; i < ROWS - 1; i++) begin : g_rows
        assign row[0][i] = b_q[i] ? (a_wide << i) : 32'd0;
    end
    assign row[0][ROWS - 1] = b_q[16] ? ~(a_wide << 16) : 32'd0;

    // CARRY-SAVE TREE
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(level);
        localparam int GROUPS = COUNT / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [31:0] x;
            logic [31:0] y;
            logic [31:0] z;

            assign x = row[level][3 * g];
            assign y = row[level][3 * g + 1];
            assign z = row[level][3 * g + 2];
            assign row[level + 1][2 * g] = x ^ y ^ z;
            assign row[level + 1][2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : g_pass
            assign row[level + 1][k - GROUPS] = row[level][k];
        end

        for (genvar k = rows_after(level + 1); k < ROWS; k++) begin : g_unused
            assign row[level + 1][k] = 32'd0;
        end
    end

    // FINAL ADD
    engine_adder #(.WIDTH(32)) u_adder (
        .a        (row[LEVELS][0]),
        .b        (row[LEVELS][1]),
        .carry_in (b_q[16]),
        .sum      (sum)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 32'sd0;
        end else begin
            product <= sum;
        end
    end

endmodule
