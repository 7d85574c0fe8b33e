// Kogge-Stone adder with carry in and carry out.
module prefix_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    // The carry in enters as bit 0, a generate with no propagate
    localparam int BITS = WIDTH + 1;
    localparam int LEVELS = $clog2(BITS);

    logic [LEVELS:0][BITS-1:0]   generate_bits;
    logic [LEVELS-1:0][BITS-1:0] propagate_bits;
    logic [BITS-1:0]           half_sum;

    assign half_sum = {a ^ b, 1'b0};
    assign generate_bits[0] = {a & b, carry_in};
    assign propagate_bits[0] = half_sum;

    // PREFIX TREE
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;

        for (genvar i = 0; i < BITS; i++) begin : g_bit
            if (i >= SPAN) begin : g_merge
                assign generate_bits[level + 1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i - SPAN]);
            end else begin : g_pass
                assign generate_bits[level + 1][i] = generate_bits[level][i];
            end
        end

        if (level + 1 < LEVELS) begin : g_propagate
            for (genvar i = 0; i < BITS; i++) begin : g_bit
                if (i >= SPAN) begin : g_merge
                    assign propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - SPAN];
                end else begin : g_pass
                    assign propagate_bits[level + 1][i] = propagate_bits[level][i];
                end
            end
        end
    end

    // SUM
    assign sum = half_sum[BITS-1:1] ^ generate_bits[LEVELS][BITS-2:0];
    assign carry_out = generate_bits[LEVELS][BITS-1];

endmodule
