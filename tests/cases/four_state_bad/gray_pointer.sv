// Deliberate test case: rtl/gray_pointer.sv with its reset removed, which the four-state check must reject.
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

    always_ff @(posedge clk) begin
        binary <= binary_next;
        gray <= binary_next ^ (binary_next >> 1);
    end

endmodule
