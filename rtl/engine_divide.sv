// Restoring divider for the normalised early-minus-late code discriminator.
module engine_divide (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [30:0] early_power,
    input  logic [30:0] late_power,
    output logic [15:0] code_error
);

    logic [4:0]  phase;
    logic [31:0] sum;
    logic [32:0] remainder;
    logic [15:0] quotient;        // result once the last phase is done
    logic        negative;
    logic        sum_zero;
    logic [32:0] doubled;
    logic [33:0] operand_a;
    logic [33:0] operand_b;
    logic        carry_in;
    logic [33:0] result;

    // The first quotient bit compares the remainder itself, because the
    // quotient can reach 16384 when one power is zero.
    assign doubled = (phase == 5'd3) ? remainder : {remainder[31:0], 1'b0};

    // SHARED ADDER
    always_comb begin
        operand_a = 34'd0;
        operand_b = 34'd0;
        carry_in = 1'b0;
        case (phase)
            5'd0: begin
                operand_a = {3'd0, early_power};
                operand_b = {3'd0, late_power};
            end
            5'd1: begin
                operand_a = {3'd0, early_power};
                operand_b = ~{3'd0, late_power};
                carry_in = 1'b1;
            end
            5'd2: begin
                operand_b = ~{remainder[32], remainder};
                carry_in = 1'b1;
            end
            5'd18: begin
                operand_b = ~{18'd0, quotient};
                carry_in = 1'b1;
            end
            default: begin
                operand_a = {1'b0, doubled};
                operand_b = ~{2'b00, sum};
                carry_in = 1'b1;
            end
        endcase
    end

    engine_adder #(.WIDTH(34)) u_adder (
        .a        (operand_a),
        .b        (operand_b),
        .carry_in (carry_in),
        .sum      (result)
    );
    assign code_error = quotient;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 5'd0;
            sum <= 32'd0;
            remainder <= 33'd0;
            quotient <= 16'd0;
            negative <= 1'b0;
            sum_zero <= 1'b0;
        end else if (start) begin
            sum <= result[31:0];
            phase <= 5'd1;
        end else begin
            case (phase)
                5'd0: begin
                end

                // DIFFERENCE
                5'd1: begin
                    remainder <= result[32:0];
                    phase <= 5'd2;
                end

                // SIGN AND MAGNITUDE
                5'd2: begin
                    negative <= remainder[32];
                    if (remainder[32]) begin
                        remainder <= result[32:0];
                    end
                    sum_zero <= (sum == 32'd0);
                    quotient <= 16'd0;
                    phase <= 5'd3;
                end

                // RESULT
                5'd18: begin
                    if (sum_zero) begin
                        quotient <= 16'd0;
                    end else if (negative) begin
                        quotient <= result[15:0];
                    end
                    phase <= 5'd0;
                end

                // QUOTIENT BITS 14 TO 0
                default: begin
                    if (result[33]) begin
                        remainder <= doubled;
                        quotient <= {quotient[14:0], 1'b0};
                    end else begin
                        remainder <= result[32:0];
                        quotient <= {quotient[14:0], 1'b1};
                    end
                    phase <= phase + 5'd1;
                end
            endcase
        end
    end

endmodule
