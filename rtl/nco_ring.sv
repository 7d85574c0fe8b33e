// Ring of the four beam NCOs served by one correlator lane.
module nco_ring (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        step,              // the ring moves one position
    input  logic        advance,           // the beam leaving position 2 takes a sample
    input  logic [3:0]  slot,              // one-hot, beam k is at the entry in slot k
    input  logic        closing,

    input  logic [3:0]  stage_write,
    input  logic [47:0] stage_freq,
    input  logic [19:0] stage_rate,
    input  logic [31:0] stage_code_rate,
    input  logic [3:0]  start,
    input  logic [39:0] seeds,

    output logic [5:0]  replica_cos,
    output logic [5:0]  replica_sin,
    output logic [5:0]  replica_sin_negated,
    output logic        replica_early,
    output logic        replica_prompt,
    output logic        replica_late,

    output logic [47:0] entry_phase,
    output logic [9:0]  entry_lfsr,
    output logic [5:0]  entry_code
);

    // Positions 0 to 2 hold whole beam states. The split registers hold the
    // beam between its low-half and high-half adds, with the carries. At rest
    // beam 0 is in position 2, beam 1 in 1, beam 2 in 0 and beam 3 is split.
    logic [47:0] phase [3];
    logic [47:0] freq [3];
    logic [19:0] rate [3];
    logic [31:0] code_frac [3];
    logic [31:0] code_rate [3];
    logic [9:0]  lfsr [3];
    logic        chip1 [3];
    logic        chip2 [3];

    logic [47:0] split_phase;
    logic [47:0] split_freq;
    logic [19:0] split_rate;
    logic [31:0] split_code_frac;
    logic [31:0] split_code_rate;
    logic [9:0]  split_lfsr;
    logic        split_chip1;
    logic        split_chip2;
    logic        split_pending;            // high halves still to add
    logic        split_phase_carry;
    logic        split_freq_carry;
    logic        split_code_carry;

    logic        ring_clk;
    logic        split_clk;

    // CLOCK GATES
    // Every gate here is open in reset, so that the flops behind it are cleared even when the
    // synchronised reset powers up low and never falls.
    cpt_clock_gate u_ring_gate (
        .clk       (clk),
        .enable    (step | ~rst_n),
        .scan_en   (scan_en),
        .gclk      (ring_clk)
    );

    // The last beam of a group completes in slot 3, in place unless a new group steps the ring
    cpt_clock_gate u_split_gate (
        .clk       (clk),
        .enable    (step | slot[3] | ~rst_n),
        .scan_en   (scan_en),
        .gclk      (split_clk)
    );

    // STAGED WORDS
    logic [47:0] staged_freq [4];
    logic [19:0] staged_rate [4];
    logic [31:0] staged_code_rate [4];

    for (genvar b = 0; b < 4; b++) begin : g_stage
        logic        stage_clk;
        logic [47:0] freq_word;
        logic [19:0] rate_word;
        logic [31:0] code_rate_word;

        cpt_clock_gate u_stage_gate (
            .clk       (clk),
            .enable    (stage_write[b] | ~rst_n),
            .scan_en   (scan_en),
            .gclk      (stage_clk)
        );

        always_ff @(posedge stage_clk or negedge rst_n) begin
            if (!rst_n) begin
                freq_word <= 48'd0;
                rate_word <= 20'd0;
                code_rate_word <= 32'd0;
            end else begin
                freq_word <= stage_freq;
                rate_word <= stage_rate;
                code_rate_word <= stage_code_rate;
            end
        end

        assign staged_freq[b] = freq_word;
        assign staged_rate[b] = rate_word;
        assign staged_code_rate[b] = code_rate_word;
    end

    // LOW HALVES
    logic [24:0] low_phase;
    logic [24:0] low_freq;
    logic [16:0] low_code;

    prefix_adder #(.WIDTH(24)) u_low_phase (
        .a         (phase[2][23:0]),
        .b         (freq[2][47:24]),
        .carry_in  (1'b0),
        .sum       (low_phase[23:0]),
        .carry_out (low_phase[24])
    );

    prefix_adder #(.WIDTH(24)) u_low_freq (
        .a         (freq[2][23:0]),
        .b         ({{4{rate[2][19]}}, rate[2]}),
        .carry_in  (1'b0),
        .sum       (low_freq[23:0]),
        .carry_out (low_freq[24])
    );

    prefix_adder #(.WIDTH(16)) u_low_code (
        .a         (code_frac[2][15:0]),
        .b         (code_rate[2][15:0]),
        .carry_in  (1'b0),
        .sum       (low_code[15:0]),
        .carry_out (low_code[16])
    );

    // HIGH HALVES AT THE ENTRY
    logic [23:0] high_phase;
    logic [23:0] high_freq;
    logic [16:0] high_code;
    logic [9:0]  stepped_lfsr;

    prefix_adder #(.WIDTH(24)) u_high_phase (
        .a         (split_phase[47:24]),
        .b         ({24{split_pending & split_freq[47]}}),
        .carry_in  (split_phase_carry),
        .sum       (high_phase),
        .carry_out ()
    );

    prefix_adder #(.WIDTH(24)) u_high_freq (
        .a         (split_freq[47:24]),
        .b         ({24{split_pending & split_rate[19]}}),
        .carry_in  (split_freq_carry),
        .sum       (high_freq),
        .carry_out ()
    );

    prefix_adder #(.WIDTH(16)) u_high_code (
        .a         (split_code_frac[31:16]),
        .b         (split_code_rate[31:16] & {16{split_pending}}),
        .carry_in  (split_code_carry),
        .sum       (high_code[15:0]),
        .carry_out (high_code[16])
    );
    assign stepped_lfsr = high_code[16] ? {split_lfsr[8:0], split_lfsr[9] ^ split_lfsr[2]} : split_lfsr;

    assign entry_phase = {high_phase, split_phase[23:0]};
    assign entry_lfsr = stepped_lfsr;
    assign entry_code = high_code[15:10];

    // LOAD MUX
    logic [47:0] selected_freq;
    logic [19:0] selected_rate;
    logic [31:0] selected_code_rate;
    logic [9:0]  selected_seed;
    logic        loading;
    logic        restart;

    always_comb begin
        selected_freq = 48'd0;
        selected_rate = 20'd0;
        selected_code_rate = 32'd0;
        selected_seed = 10'd0;
        for (int b = 0; b < 4; b++) begin
            selected_freq = selected_freq | (staged_freq[b] & {48{slot[b]}});
            selected_rate = selected_rate | (staged_rate[b] & {20{slot[b]}});
            selected_code_rate = selected_code_rate | (staged_code_rate[b] & {32{slot[b]}});
            selected_seed = selected_seed | (seeds[10 * b +: 10] & {10{slot[b]}});
        end
    end

    assign loading = closing & (|slot);
    assign restart = closing & (|(slot & start));

    logic [47:0] next_phase;
    logic [47:0] next_freq;
    logic [19:0] next_rate;
    logic [31:0] next_code_frac;
    logic [31:0] next_code_rate;
    logic [9:0]  next_lfsr;
    logic        next_chip1;
    logic        next_chip2;

    assign next_phase = restart ? 48'd0 : entry_phase;
    assign next_freq = loading ? selected_freq : {high_freq, split_freq[23:0]};
    assign next_rate = loading ? selected_rate : split_rate;
    assign next_code_frac = restart ? 32'd0 : {high_code[15:0], split_code_frac[15:0]};
    assign next_code_rate = loading ? selected_code_rate : split_code_rate;
    assign next_lfsr = restart ? selected_seed : stepped_lfsr;
    assign next_chip1 = ~restart & split_chip1;
    assign next_chip2 = ~restart & split_chip2;

    // RING POSITIONS 0 TO 2
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 3; p++) begin
                phase[p] <= 48'd0;
                freq[p] <= 48'd0;
                rate[p] <= 20'd0;
                code_frac[p] <= 32'd0;
                code_rate[p] <= 32'd0;
                lfsr[p] <= 10'd0;
                chip1[p] <= 1'b0;
                chip2[p] <= 1'b0;
            end
        end else begin
            phase[0] <= next_phase;
            freq[0] <= next_freq;
            rate[0] <= next_rate;
            code_frac[0] <= next_code_frac;
            code_rate[0] <= next_code_rate;
            lfsr[0] <= next_lfsr;
            chip1[0] <= next_chip1;
            chip2[0] <= next_chip2;
            for (int p = 1; p < 3; p++) begin
                phase[p] <= phase[p - 1];
                freq[p] <= freq[p - 1];
                rate[p] <= rate[p - 1];
                code_frac[p] <= code_frac[p - 1];
                code_rate[p] <= code_rate[p - 1];
                lfsr[p] <= lfsr[p - 1];
                chip1[p] <= chip1[p - 1];
                chip2[p] <= chip2[p - 1];
            end
        end
    end

    // SPLIT POSITION
    always_ff @(posedge split_clk or negedge rst_n) begin
        if (!rst_n) begin
            split_phase <= 48'd0;
            split_freq <= 48'd0;
            split_rate <= 20'd0;
            split_code_frac <= 32'd0;
            split_code_rate <= 32'd0;
            split_lfsr <= 10'd0;
            split_chip1 <= 1'b0;
            split_chip2 <= 1'b0;
            split_pending <= 1'b0;
            split_phase_carry <= 1'b0;
            split_freq_carry <= 1'b0;
            split_code_carry <= 1'b0;
        end else if (step) begin
            split_phase <= advance ? {phase[2][47:24], low_phase[23:0]} : phase[2];
            split_freq <= advance ? {freq[2][47:24], low_freq[23:0]} : freq[2];
            split_rate <= rate[2];
            split_code_frac <= advance ? {code_frac[2][31:16], low_code[15:0]} : code_frac[2];
            split_code_rate <= code_rate[2];
            split_lfsr <= lfsr[2];
            split_chip1 <= advance ? lfsr[2][9] : chip1[2];
            split_chip2 <= advance ? chip1[2] : chip2[2];
            split_pending <= advance;
            split_phase_carry <= advance & low_phase[24];
            split_freq_carry <= advance & low_freq[24];
            split_code_carry <= advance & low_code[16];
        end else begin
            split_phase <= next_phase;
            split_freq <= next_freq;
            split_rate <= next_rate;
            split_code_frac <= next_code_frac;
            split_code_rate <= next_code_rate;
            split_lfsr <= next_lfsr;
            split_chip1 <= next_chip1;
            split_chip2 <= next_chip2;
            split_pending <= 1'b0;
            split_phase_carry <= 1'b0;
            split_freq_carry <= 1'b0;
            split_code_carry <= 1'b0;
        end
    end

    // REPLICA REGISTER
    // The replica is taken two cycles ahead of the beam's slot, so the lane can
    // form the product one cycle before it accumulates. While the ring steps the
    // next beam is in position 1, and at rest beam 0 waits in position 2. Both
    // are looked up and the step selects late, because it has a wide fanout.
    logic [5:0] stepping_cos;
    logic [5:0] stepping_sin;
    logic [5:0] stepping_sin_negated;
    logic [5:0] resting_cos;
    logic [5:0] resting_sin;
    logic [5:0] resting_sin_negated;

    replica_lut u_stepping_lut (
        .index        (phase[1][31:26]),
        .cosine       (stepping_cos),
        .sine         (stepping_sin),
        .sine_negated (stepping_sin_negated)
    );

    replica_lut u_resting_lut (
        .index        (phase[2][31:26]),
        .cosine       (resting_cos),
        .sine         (resting_sin),
        .sine_negated (resting_sin_negated)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_cos <= 6'd0;
            replica_sin <= 6'd0;
            replica_sin_negated <= 6'd0;
            replica_early <= 1'b0;
            replica_prompt <= 1'b0;
            replica_late <= 1'b0;
        end else begin
            replica_cos <= step ? stepping_cos : resting_cos;
            replica_sin <= step ? stepping_sin : resting_sin;
            replica_sin_negated <= step ? stepping_sin_negated : resting_sin_negated;
            replica_early <= step ? lfsr[1][9] : lfsr[2][9];
            replica_prompt <= step ? chip1[1] : chip1[2];
            replica_late <= step ? chip2[1] : chip2[2];
        end
    end

endmodule
