// Third-order carrier loop, code loop and staged NCO words of the loop engine.
module loop_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] product,
    input  logic [4:0]  term_shift,
    input  logic [31:0] code_nominal,
    input  logic [63:0] state_word,
    input  logic [63:0] aid_word,
    input  logic        use_state,
    input  logic        aid_ok,
    input  logic        staged,       // staged as a tracking beam
    input  logic        corr_zero,    // beam starts at the next load

    input  logic        state_load,
    input  logic        aid_load,
    input  logic        term_load,
    input  logic        acc2_add_term,
    input  logic        acc1_add_term,
    input  logic        acc1_add_acc2,
    input  logic        corr_load_term,
    input  logic        corr_add_acc1,
    input  logic        freq_update,
    input  logic        code_low,
    input  logic        code_high,
    input  logic        code_term,
    input  logic        code_aid,

    output logic [31:0] acc1,
    output logic [31:0] acc2,
    output logic [31:0] freq,         // staged freq[47:16]
    output logic [19:0] rate,
    output logic [31:0] code_rate
);

    logic [31:0] term;
    logic [31:0] corr;            // also the code aid sum once freq is staged
    logic [31:0] aid_rate;
    logic [19:0] rate_limited;
    logic [31:0] code_aid_term;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] sum;

    assign aid_rate = aid_word[63:32];
    assign code_aid_term = 32'($signed(corr) >>> 14);

    // SAT20 OF THE AID RATE
    always_comb begin
        if ($signed(aid_rate) > $signed(32'h0007_FFFF)) begin
            rate_limited = 20'h7_FFFF;
        end else if ($signed(aid_rate) < $signed(32'hFFF8_0000)) begin
            rate_limited = 20'h8_0000;
        end else begin
            rate_limited = aid_rate[19:0];
        end
    end

    // SHARED ADDER
    // Every sum of the filter, the staged words and the code aid goes
    // through one 32-bit adder, one operation per step.
    always_comb begin
        operand_a = 32'd0;
        operand_b = 32'd0;
        if (acc2_add_term) begin
            operand_a = acc2;
            operand_b = term;
        end else if (acc1_add_term) begin
            operand_a = acc1;
            operand_b = term;
        end else if (acc1_add_acc2) begin
            operand_a = acc1;
            operand_b = acc2;
        end else if (corr_load_term) begin
            operand_b = term;
        end else if (corr_add_acc1) begin
            operand_a = corr;
            operand_b = acc1;
        end else if (freq_update) begin
            operand_a = freq;
            operand_b = corr_zero ? 32'd0 : corr;
        end else if (code_low) begin
            operand_b = {16'd0, product[31:16]};
        end else if (code_high) begin
            operand_a = corr;
            operand_b = product;
        end else if (code_term) begin
            operand_a = code_nominal;
            operand_b = term;
        end else if (code_aid) begin
            operand_a = code_rate;
            operand_b = code_aid_term;
        end
    end

    engine_adder #(.WIDTH(32)) u_adder (
        .a        (operand_a),
        .b        (operand_b),
        .carry_in (1'b0),
        .sum      (sum)
    );

    // GAIN TERM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term <= 32'd0;
        end else if (term_load) begin
            term <= 32'($signed(product) >>> term_shift);
        end
    end

    // INTEGRATORS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc1 <= 32'd0;
            acc2 <= 32'd0;
            corr <= 32'd0;
        end else begin
            if (state_load) begin
                acc1 <= use_state ? state_word[63:32] : 32'd0;
                acc2 <= use_state ? state_word[31:0] : 32'd0;
            end else if (acc2_add_term) begin
                acc2 <= sum;
            end else if (acc1_add_term || acc1_add_acc2) begin
                acc1 <= sum;
            end

            // The 48-bit code aid product is built from the two halves of
            // freq. Only the carry bits of the low half product are kept
            // before the high half product is added, which gives the same
            // floor as the full product.
            if (corr_load_term || corr_add_acc1 || code_low || code_high) begin
                corr <= sum;
            end
        end
    end

    // STAGED WORDS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq <= 32'd0;
            rate <= 20'd0;
            code_rate <= 32'd0;
        end else begin
            if (aid_load) begin
                freq <= aid_ok ? aid_word[31:0] : 32'd0;
                rate <= aid_ok ? rate_limited : 20'd0;
            end else if (freq_update) begin
                freq <= staged ? sum : 32'd0;
                rate <= staged ? rate : 20'd0;
            end

            if (code_term) begin
                code_rate <= sum;
            end else if (code_aid) begin
                code_rate <= staged ? sum : code_nominal;
            end
        end
    end

endmodule
