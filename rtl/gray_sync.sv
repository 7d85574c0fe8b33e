// Bitwise synchroniser for a Gray-coded pointer.
module gray_sync #(
    parameter int WIDTH = 5
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        cpt_sync_bit #(
            .RESET_VALUE(1'b0)
        ) u_sync (
            .clk(clk),
            .rst_n(rst_n),
            .d(d[bit_index]),
            .q(q[bit_index])
        );
    end

endmodule
