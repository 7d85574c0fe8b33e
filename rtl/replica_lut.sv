// Cosine and sine replica table, 31 times the unit circle in 64 steps.
module replica_lut (
    input  logic [5:0] index,
    output logic [5:0] cosine,
    output logic [5:0] sine,
    output logic [5:0] sine_negated
);

    logic [4:0] sine_angle;
    logic [4:0] cosine_angle;
    logic [4:0] sine_magnitude;
    logic [4:0] cosine_magnitude;
    logic       sine_below;
    logic       cosine_below;

    // round(31 sin(2 pi k / 64)) for k = 0 to 16, halves away from zero
    function automatic logic [4:0] quarter_wave(input logic [4:0] angle);
        case (angle)
            5'd0:    quarter_wave = 5'd0;
            5'd1:    quarter_wave = 5'd3;
            5'd2:    quarter_wave = 5'd6;
            5'd3:    quarter_wave = 5'd9;
            5'd4:    quarter_wave = 5'd12;
            5'd5:    quarter_wave = 5'd15;
            5'd6:    quarter_wave = 5'd17;
            5'd7:    quarter_wave = 5'd20;
            5'd8:    quarter_wave = 5'd22;
            5'd9:    quarter_wave = 5'd24;
            5'd10:   quarter_wave = 5'd26;
            5'd11:   quarter_wave = 5'd27;
            5'd12:   quarter_wave = 5'd29;
            5'd13:   quarter_wave = 5'd30;
            5'd14:   quarter_wave = 5'd30;
            5'd15:   quarter_wave = 5'd31;
            default: quarter_wave = 5'd31;
        endcase
    endfunction

    // QUADRANT FOLDING
    assign sine_angle = index[4] ? 5'd16 - {1'b0, index[3:0]} : {1'b0, index[3:0]};
    assign cosine_angle = index[4] ? {1'b0, index[3:0]} : 5'd16 - {1'b0, index[3:0]};
    assign sine_magnitude = quarter_wave(sine_angle);
    assign cosine_magnitude = quarter_wave(cosine_angle);
    assign sine_below = index[5];
    assign cosine_below = index[5] ^ index[4];

    // SIGNED OUTPUTS
    assign sine = sine_below ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    assign sine_negated = sine_below ? {1'b0, sine_magnitude} : -{1'b0, sine_magnitude};
    assign cosine = cosine_below ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

endmodule
