// Correlator lane: early, prompt and late integrate-and-dump for four beams.
module correlator_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         group_start,
    input  logic         port_valid,       // port register holds a sample
    input  logic [7:0]   port_i,
    input  logic [7:0]   port_q,
    input  logic [3:0]   slot,             // one-hot, beam k accumulates in slot k
    input  logic         closing,

    input  logic [5:0]   replica_cos,
    input  logic [5:0]   replica_sin,
    input  logic [5:0]   replica_sin_negated,
    input  logic         replica_early,
    input  logic         replica_prompt,
    input  logic         replica_late,

    output logic [179:0] sums,             // IE, QE, IP, QP, IL, QL from bit 0 up
    output logic         overflow
);

    // HELD SAMPLE
    // A group without a sample multiplies zero, so the closing sums are dumped unchanged.
    logic [7:0] held_i;
    logic [7:0] held_q;
    logic [7:0] operand_i;
    logic [7:0] operand_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i <= 8'd0;
            held_q <= 8'd0;
        end else if (group_start) begin
            held_i <= operand_i;
            held_q <= operand_q;
        end
    end

    // The slot 0 product is formed straight from the port register
    assign operand_i = group_start ? (port_i & {8{port_valid}}) : held_i;
    assign operand_q = group_start ? (port_q & {8{port_valid}}) : held_q;

    // WIPE-OFF
    // Products are formed one cycle ahead of the slot that accumulates them.
    logic [15:0] in_phase_sum;
    logic [15:0] in_phase_carry;
    logic [15:0] quadrature_sum;
    logic [15:0] quadrature_carry;
    logic [15:0] in_phase;
    logic [15:0] quadrature;

    wipeoff_tree #(.WIDTH(16)) u_in_phase_tree (
        .sample_a (operand_i),
        .coeff_a  (replica_cos),
        .sample_b (operand_q),
        .coeff_b  (replica_sin),
        .sum      (in_phase_sum),
        .carry    (in_phase_carry)
    );

    wipeoff_tree #(.WIDTH(16)) u_quadrature_tree (
        .sample_a (operand_q),
        .coeff_a  (replica_cos),
        .sample_b (operand_i),
        .coeff_b  (replica_sin_negated),
        .sum      (quadrature_sum),
        .carry    (quadrature_carry)
    );

    prefix_adder #(.WIDTH(16)) u_in_phase_adder (
        .a         (in_phase_sum),
        .b         (in_phase_carry),
        .carry_in  (1'b0),
        .sum       (in_phase),
        .carry_out ()
    );

    prefix_adder #(.WIDTH(16)) u_quadrature_adder (
        .a         (quadrature_sum),
        .b         (quadrature_carry),
        .carry_in  (1'b0),
        .sum       (quadrature),
        .carry_out ()
    );

    // PRODUCT REGISTER
    logic [15:0] in_phase_q;
    logic [15:0] quadrature_q;
    logic [5:0]  chip;                     // chip sign of IE, QE, IP, QP, IL, QL

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_phase_q <= 16'd0;
            quadrature_q <= 16'd0;
            chip <= 6'd0;
        end else begin
            in_phase_q <= in_phase;
            quadrature_q <= quadrature;
            chip <= {replica_late, replica_late, replica_prompt, replica_prompt, replica_early, replica_early};
        end
    end

    // ACCUMULATOR BANKS
    logic [5:0][29:0] bank [4];
    logic             bank_overflow [4];
    logic [29:0]      current [6];
    logic             current_overflow;

    always_comb begin
        current_overflow = 1'b0;
        for (int n = 0; n < 6; n++) begin
            current[n] = 30'd0;
        end
        for (int k = 0; k < 4; k++) begin
            current_overflow = current_overflow | (bank_overflow[k] & slot[k]);
            for (int n = 0; n < 6; n++) begin
                current[n] = current[n] | (bank[k][n] & {30{slot[k]}});
            end
        end
    end

    // ACCUMULATE
    logic [29:0] result [6];
    logic [5:0]  saturated;

    for (genvar n = 0; n < 6; n++) begin : g_accumulate
        accumulator_add u_add (
            .accumulator (current[n]),
            .product     (n[0] ? quadrature_q : in_phase_q),
            .negate      (chip[n]),
            .result      (result[n]),
            .saturated   (saturated[n])
        );

        assign sums[30 * n +: 30] = result[n];
    end

    assign overflow = current_overflow | (|saturated);

    for (genvar k = 0; k < 4; k++) begin : g_bank
        logic             bank_clk;
        logic [5:0][29:0] stored;
        logic             stored_overflow;

        // Open in reset, so that the flops behind it are cleared even when the
        // synchronised reset powers up low and never falls.
        cpt_clock_gate u_bank_gate (
            .clk       (clk),
            .enable    (slot[k] | ~rst_n),
            .scan_en   (scan_en),
            .gclk      (bank_clk)
        );

        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int n = 0; n < 6; n++) begin
                    stored[n] <= 30'd0;
                end
                stored_overflow <= 1'b0;
            end else begin
                for (int n = 0; n < 6; n++) begin
                    stored[n] <= closing ? 30'd0 : result[n];
                end
                stored_overflow <= ~closing & overflow;
            end
        end

        assign bank[k] = stored;
        assign bank_overflow[k] = stored_overflow;
    end

    // SAMPLE PATH CHECK
    // The port register is stage 1 and slot k accumulates in stage k + 2, so
    // the slot 3 beam holds its sample five cycles after the port register took it.
    for (genvar k = 0; k < 4; k++) begin : g_sample_path
        assert property (@(posedge clk) disable iff (!rst_n)
            !$past(port_valid, k + 1) || (slot[k] && held_i == $past(port_i, k + 1) && held_q == $past(port_q, k + 1)));
    end

endmodule
