// Vectoring CORDIC for the 16-bit atan2 of the loop engine, one iteration per cycle.
module engine_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [19:0] x_in,
    input  logic signed [19:0] y_in,
    output logic        [15:0] angle
);

    logic signed [19:0] x;
    logic signed [19:0] y;
    logic        [3:0]  index;
    logic               running;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic        [15:0] step_angle;

    assign x_shifted = x >>> index;
    assign y_shifted = y >>> index;

    // ARCTANGENT TABLE
    always_comb begin
        case (index)
            4'd0:    step_angle = 16'd8192;
            4'd1:    step_angle = 16'd4836;
            4'd2:    step_angle = 16'd2555;
            4'd3:    step_angle = 16'd1297;
            4'd4:    step_angle = 16'd651;
            4'd5:    step_angle = 16'd326;
            4'd6:    step_angle = 16'd163;
            4'd7:    step_angle = 16'd81;
            4'd8:    step_angle = 16'd41;
            4'd9:    step_angle = 16'd20;
            4'd10:   step_angle = 16'd10;
            4'd11:   step_angle = 16'd5;
            4'd12:   step_angle = 16'd3;
            4'd13:   step_angle = 16'd1;
            default: step_angle = 16'd0;
        endcase
    end

    // ITERATIONS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 20'sd0;
            y <= 20'sd0;
            angle <= 16'd0;
            index <= 4'd0;
            running <= 1'b0;
        end else if (start) begin
            if (x_in < 0) begin
                x <= -x_in;
                y <= -y_in;
                angle <= 16'h8000;
            end else begin
                x <= x_in;
                y <= y_in;
                angle <= 16'h0000;
            end
            index <= 4'd0;
            running <= 1'b1;
        end else if (running) begin
            if (y >= 0) begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                angle <= angle + step_angle;
            end else begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                angle <= angle - step_angle;
            end
            index <= index + 4'd1;
            if (index == 4'd13) begin
                running <= 1'b0;
            end
        end
    end

endmodule
