// Sequential multiply-accumulate of the interpolator, four multiplier bits per cycle.
module interp_mult (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        load_product,
    input  logic [47:0] operand_a,      // multiplicand, sign-extended
    input  logic [19:0] operand_b,      // multiplier, consumed four bits per cycle from the bottom
    input  logic        load_group,
    input  logic [47:0] addend,
    input  logic        accumulate,
    input  logic        top_signed,     // the current four bits are the signed top of the multiplier
    input  logic        resolve_low,
    output logic [47:0] result          // valid in the cycle after resolve_low
);

    // Every sum is modulo 2^48. The accumulator stays in carry-save form while
    // partial products go in, so no carry chain is longer than 24 bits per cycle.

    logic [47:0] a_shift;
    logic [19:0] b_shift;
    logic [47:0] acc_sum;
    logic [47:0] acc_carry;
    logic        low_carry;

    // PARTIAL PRODUCT ROWS
    logic [47:0] row0;
    logic [47:0] row1;
    logic [47:0] row2;
    logic [47:0] row3;
    logic        negate;

    always_comb begin
        row0 = b_shift[0] ? a_shift : 48'd0;
        row1 = b_shift[1] ? a_shift << 1 : 48'd0;
        row2 = b_shift[2] ? a_shift << 2 : 48'd0;
        negate = b_shift[3] & top_signed;
        if (!b_shift[3]) begin
            row3 = 48'd0;
        end else if (top_signed) begin
            row3 = ~(a_shift << 3);
        end else begin
            row3 = a_shift << 3;
        end
    end

    // CARRY-SAVE TREE
    // The top bit of a signed multiplier has weight -8, so its row is inverted
    // and the +1 of the two's complement enters at bit 0 of the first carry row,
    // which is always free.
    logic [47:0] sum1;
    logic [47:0] carry1;
    logic [47:0] sum2;
    logic [47:0] carry2;
    logic [47:0] sum3;
    logic [47:0] carry3;
    logic [47:0] sum4;
    logic [47:0] carry4;

    always_comb begin
        sum1 = acc_sum ^ acc_carry ^ row0;
        carry1 = ((acc_sum & acc_carry) | (acc_sum & row0) | (acc_carry & row0)) << 1;
        carry1[0] = negate;

        sum2 = row1 ^ row2 ^ row3;
        carry2 = ((row1 & row2) | (row1 & row3) | (row2 & row3)) << 1;

        sum3 = sum1 ^ carry1 ^ sum2;
        carry3 = ((sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2)) << 1;

        sum4 = sum3 ^ carry3 ^ carry2;
        carry4 = ((sum3 & carry3) | (sum3 & carry2) | (carry3 & carry2)) << 1;
    end

    // OPERANDS
    // Every load is followed at once by the product's first accumulate, so the
    // operands need no hold state and shift in every other cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_shift <= '0;
            b_shift <= '0;
        end else if (load_product) begin
            a_shift <= operand_a;
            b_shift <= operand_b;
        end else begin
            a_shift <= a_shift << 4;
            b_shift <= b_shift >> 4;
        end
    end

    // ACCUMULATOR
    // The carry-propagate add is split in two: resolve_low adds the low halves
    // into acc_sum, and the high halves are added in the next cycle.
    logic [24:0] low_total;

    assign low_total = {1'b0, acc_sum[23:0]} + {1'b0, acc_carry[23:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_sum <= '0;
            acc_carry <= '0;
            low_carry <= 1'b0;
        end else if (load_group) begin
            acc_sum <= addend;
            acc_carry <= '0;
        end else if (accumulate) begin
            acc_sum <= sum4;
            acc_carry <= carry4;
        end else if (resolve_low) begin
            acc_sum[23:0] <= low_total[23:0];
            low_carry <= low_total[24];
        end
    end

    // RESULT
    logic [23:0] high_total;

    assign high_total = acc_sum[47:24] + acc_carry[47:24] + 24'(low_carry);
    assign result = {high_total, acc_sum[23:0]};

endmodule
