// Early and late powers and the normalised cross and dot products of the loop engine.
module engine_discriminator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [31:0] product,

    input  logic               early_load,
    input  logic               early_add,
    input  logic               late_load,
    input  logic               late_add,
    input  logic               cross_load,
    input  logic               cross_subtract,
    input  logic               dot_load,
    input  logic               dot_add,
    input  logic               magnitude_cross,
    input  logic               magnitude_dot,
    input  logic               normalise,
    input  logic               shift,

    output logic        [30:0] early_power,
    output logic        [30:0] late_power,
    output logic signed [19:0] cross_out,
    output logic signed [19:0] dot_out
);

    logic        [31:0] early_sum;
    logic        [31:0] late_sum;
    logic signed [33:0] cross_sum;
    logic signed [33:0] dot_sum;
    logic        [33:0] magnitude;
    logic        [4:0]  shift_count;
    logic signed [33:0] product_wide;
    logic        [33:0] cross_abs;
    logic        [33:0] dot_abs;
    logic        [5:0]  length;

    assign product_wide = 34'(product);
    assign cross_abs = cross_sum[33] ? 34'(-cross_sum) : 34'(cross_sum);
    assign dot_abs = dot_sum[33] ? 34'(-dot_sum) : 34'(dot_sum);

    // SHARED ADDER
    // Squares are at most 2^30, so the power sums fit 32 bits unsigned.
    logic signed [33:0] operand_a;
    logic signed [33:0] operand_b;
    logic               carry_in;
    logic signed [33:0] sum;

    always_comb begin
        operand_a = 34'sd0;
        operand_b = product_wide;
        carry_in = 1'b0;
        if (early_add) begin
            operand_a = {2'b00, early_sum};
        end else if (late_add) begin
            operand_a = {2'b00, late_sum};
        end else if (cross_subtract) begin
            operand_a = cross_sum;
            operand_b = ~product_wide;
            carry_in = 1'b1;
        end else if (dot_add) begin
            operand_a = dot_sum;
        end
    end

    engine_adder #(.WIDTH(34)) u_adder (
        .a        (operand_a),
        .b        (operand_b),
        .carry_in (carry_in),
        .sum      (sum)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_sum <= 32'd0;
            late_sum <= 32'd0;
        end else begin
            if (early_load || early_add) begin
                early_sum <= sum[31:0];
            end
            if (late_load || late_add) begin
                late_sum <= sum[31:0];
            end
        end
    end

    assign early_power = {1'b0, early_sum[31:2]};
    assign late_power = {1'b0, late_sum[31:2]};

    // BIT LENGTH
    always_comb begin
        length = 6'd0;
        for (int i = 0; i < 34; i++) begin
            if (magnitude[i]) begin
                length = 6'(i + 1);
            end
        end
    end

    // CROSS AND DOT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_sum <= 34'sd0;
            dot_sum <= 34'sd0;
            magnitude <= 34'd0;
            shift_count <= 5'd0;
        end else begin
            if (cross_load || cross_subtract) begin
                cross_sum <= sum;
            end else if (shift) begin
                cross_sum <= cross_sum >>> shift_count;
            end

            if (dot_load || dot_add) begin
                dot_sum <= sum;
            end else if (shift) begin
                dot_sum <= dot_sum >>> shift_count;
            end

            // The bit length of the larger magnitude equals that of the OR of both.
            if (magnitude_cross) begin
                magnitude <= cross_abs;
            end else if (magnitude_dot) begin
                magnitude <= magnitude | dot_abs;
            end

            if (normalise) begin
                if (length > 6'd17) begin
                    shift_count <= 5'(length - 6'd17);
                end else begin
                    shift_count <= 5'd0;
                end
            end
        end
    end

    assign cross_out = cross_sum[19:0];
    assign dot_out = dot_sum[19:0];

endmodule
