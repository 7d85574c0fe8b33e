// FIFO pointer kept in binary and Gray code, both registered.
module gray_pointer #(
    parameter int WIDTH = 5
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             advance,
    output logic [WIDTH-1:0] binary,
    output logic [WIDTH-1:0] gray
);

    logic [WIDTH-1:0] binary_next;

    assign binary_next = clear ? '0 : binary + WIDTH'(advance);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            binary <= '0;
            gray <= '0;
        end else begin
            binary <= binary_next;
            gray <= binary_next ^ (binary_next >> 1);
        end
    end

endmodule
