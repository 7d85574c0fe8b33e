// Two-flop synchroniser for a single bit from a foreign clock domain.
module cpt_sync_bit #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic meta;

    // Keep the two flops adjacent with no logic between them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= RESET_VALUE;
            q <= RESET_VALUE;
        end else begin
            meta <= d;
            q <= meta;
        end
    end

endmodule
