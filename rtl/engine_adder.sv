// Parallel-prefix adder for the shared sums of the loop engine.
module engine_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    // The carry network is spelled out as a Kogge-Stone tree, because
    // synthesis maps a plain add to a ripple and merges a carry-select pair
    // back into one. Bit 0 of the tree carries carry_in.
    localparam int BITS = WIDTH + 1;
    localparam int LEVELS = $clog2(BITS);

    logic [BITS-1:0] generate_bits [LEVELS + 1];
    logic [BITS-1:0] propagate_bits [LEVELS + 1];

    always_comb begin
        generate_bits[0] = {a & b, carry_in};
        propagate_bits[0] = {a ^ b, 1'b0};
        for (int level = 0; level < LEVELS; level++) begin
            for (int i = 0; i < BITS; i++) begin
                if (i >= (1 << level)) begin
                    generate_bits[level + 1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i - (1 << level)]);
                    propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - (1 << level)];
                end else begin
                    generate_bits[level + 1][i] = generate_bits[level][i];
                    propagate_bits[level + 1][i] = propagate_bits[level][i];
                end
            end
        end
    end

    assign sum = a ^ b ^ generate_bits[LEVELS][WIDTH-1:0];

endmodule
