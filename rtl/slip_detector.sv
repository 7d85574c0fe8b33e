// Measured phase, history predictor and whole-cycle slip repair of the loop engine.
module slip_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [47:0] history_word,
    input  logic [47:0] phase,
    input  logic [15:0] phase_error,
    input  logic [15:0] state_offset,
    input  logic        use_state,
    input  logic        history_ok,

    input  logic        upper,            // second step of a split add
    input  logic        predict_triple,
    input  logic        predict_subtract,
    input  logic        predict_subtract_double,
    input  logic        predict_add,
    input  logic        offset_load,
    input  logic        measure_load,
    input  logic        measure_offset,
    input  logic        residual_load,
    input  logic        test,
    input  logic        repair,

    output logic [47:0] measured,
    output logic [15:0] offset,
    output logic        slip
);

    logic [47:0] predicted;       // holds the residual after the compare step
    logic [47:0] operand_a;
    logic [47:0] operand_b;
    logic        carry_in;
    logic        carry;
    logic [24:0] low_sum;
    logic [23:0] high_sum;
    logic        inside_low;
    logic        inside_high;
    logic [15:0] offset_repaired;

    // OPERANDS
    // pred = 3 h1 - h2 - 2 h2 + h3, so a shifted operand always comes from
    // the history capture and never from the half-written predictor.
    // m - (n << 32) with n = r[47:32] + r[31] is m + ~r[47:32] << 32 plus
    // 2^32 when r[31] is clear, so the repair needs no separate add for n.
    always_comb begin
        operand_a = 48'd0;
        operand_b = 48'd0;
        carry_in = 1'b0;
        if (predict_triple) begin
            operand_a = history_word;
            operand_b = {history_word[46:0], 1'b0};
        end else if (predict_subtract) begin
            operand_a = predicted;
            operand_b = ~history_word;
            carry_in = 1'b1;
        end else if (predict_subtract_double) begin
            operand_a = predicted;
            operand_b = ~{history_word[46:0], 1'b0};
            carry_in = 1'b1;
        end else if (predict_add) begin
            operand_a = predicted;
            operand_b = history_word;
        end else if (measure_load) begin
            operand_a = phase;
            operand_b = {{16{phase_error[15]}}, phase_error, 16'd0};
        end else if (measure_offset) begin
            operand_a = measured;
            operand_b = {offset, 32'd0};
        end else if (residual_load) begin
            operand_a = measured;
            operand_b = ~predicted;
            carry_in = 1'b1;
        end else if (repair) begin
            operand_a = measured;
            operand_b = {~predicted[47:32], {32{~predicted[31]}}};
            carry_in = ~predicted[31];
        end
    end

    // SPLIT ADDER
    // Every 48-bit sum takes two steps, the low half first with its carry
    // registered for the high half. An operation holds its operands for
    // both steps, and each step writes only its own half of the result.
    engine_adder #(.WIDTH(25)) u_low_adder (
        .a        ({1'b0, operand_a[23:0]}),
        .b        ({1'b0, operand_b[23:0]}),
        .carry_in (carry_in),
        .sum      (low_sum)
    );

    engine_adder #(.WIDTH(24)) u_high_adder (
        .a        (operand_a[47:24]),
        .b        (operand_b[47:24]),
        .carry_in (carry),
        .sum      (high_sum)
    );

    assign offset_repaired = offset + ~predicted[47:32] + {15'd0, ~predicted[31]};

    // RESIDUAL LIMITS
    // A residual of exactly +2^31 is inside the limit.
    assign inside_low = (predicted[47:32] == 16'hFFFF) & predicted[31];
    assign inside_high = (predicted[47:32] == 16'h0000) & (~predicted[31] | (predicted[30:0] == 31'd0));

    // PREDICTOR, MEASURED PHASE AND REPAIR
    logic predict_write;
    logic measure_write;

    assign predict_write = predict_triple | predict_subtract | predict_subtract_double | predict_add | residual_load;
    assign measure_write = measure_load | measure_offset | (repair & slip);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry <= 1'b0;
            predicted <= 48'd0;
            measured <= 48'd0;
            offset <= 16'd0;
            slip <= 1'b0;
        end else begin
            carry <= low_sum[24];

            if (predict_write && !upper) begin
                predicted[23:0] <= low_sum[23:0];
            end
            if (predict_write && upper) begin
                predicted[47:24] <= high_sum;
            end

            if (measure_write && !upper) begin
                measured[23:0] <= low_sum[23:0];
            end
            if (measure_write && upper) begin
                measured[47:24] <= high_sum;
            end

            if (offset_load) begin
                offset <= use_state ? state_offset : 16'd0;
            end else if (repair && upper && slip) begin
                offset <= offset_repaired;
            end

            if (test) begin
                slip <= history_ok & ~inside_low & ~inside_high;
            end
        end
    end

endmodule
