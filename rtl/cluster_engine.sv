// Loop engine of the beam cluster: registers, beam walk, memories and records.
module cluster_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_valid_q,
    input  logic [11:0] cfg_addr_q,
    input  logic [31:0] cfg_data_q,
    output logic        cfg_ready,

    input  logic        meas_ready_q,
    output logic        meas_valid,
    output logic [31:0] meas_data,
    output logic        meas_last,

    input  logic        dump_done,
    output logic [2:0]  dump_sel,
    input  logic [29:0] dump_ie,
    input  logic [29:0] dump_qe,
    input  logic [29:0] dump_ip,
    input  logic [29:0] dump_qp,
    input  logic [29:0] dump_il,
    input  logic [29:0] dump_ql,
    input  logic [47:0] dump_phase,
    input  logic [9:0]  dump_lfsr,
    input  logic [5:0]  dump_code,
    input  logic        dump_overflow,
    input  logic [15:0] dump_count,

    output logic [7:0]  load_start,
    output logic [79:0] seed_flat,

    output logic        stage_we,
    output logic [2:0]  stage_beam,
    output logic [47:0] stage_freq,
    output logic [19:0] stage_rate,
    output logic [31:0] stage_code_rate,

    output logic        hist_men,
    output logic        hist_wen,
    output logic        hist_ren,
    output logic [7:0]  hist_addr,
    output logic [63:0] hist_din,
    input  logic [63:0] hist_dout,

    output logic        state_men,
    output logic        state_wen,
    output logic        state_ren,
    output logic [5:0]  state_addr,
    output logic [63:0] state_din,
    input  logic [63:0] state_dout
);

    // Loop-state memory, address {beam, word}:
    //   word 0, 1  aid of epoch parity 0, 1  {rate[31:0], doppler[31:0]}
    //   word 2     {acc1, acc2}
    //   word 3     {IP, QP, offset, 16'b0} of the last update
    //   word 4-7   unused
    // History memory, address {beam, epoch mod 32}: bits 47:0 the repaired m.

    // Steps of one beam. Unit latencies: a memory read issued in step s is
    // captured for step s+3, a product issued in step s is ready in s+2, the
    // CORDIC started in s has its angle in s+15 and the divider in s+19.
    // Every add of the slip detector takes two steps (low half, then high).
    localparam int S_READ_OFFSET = 0;
    localparam int S_READ_ACC = 1;
    localparam int S_READ_AID = 2;
    localparam int S_READ_H1 = 0;
    localparam int S_READ_H2 = 2;
    localparam int S_READ_H3 = 6;
    localparam int S_PE_START = 2;
    localparam int S_PREVIOUS = 3;
    localparam int S_ACC = 4;
    localparam int S_AID = 5;
    localparam int S_PREDICT = 3;
    localparam int S_DIVIDE = 9;
    localparam int S_MAGNITUDE = 13;
    localparam int S_NORMALISE = 15;
    localparam int S_SHIFT = 16;
    localparam int S_FE_START = 17;
    localparam int S_MEASURE = 18;
    localparam int S_DE_TERM = 28;
    localparam int S_HIST_WRITE = 27;
    localparam int S_PREV_WRITE = 27;
    localparam int S_FE = 32;
    localparam int S_FE_TERM = 33;
    localparam int S_ACC_WRITE = 37;
    localparam int S_FREQ = 38;
    localparam int S_CODE_AID = 39;
    localparam int S_STAGE = 44;
    localparam int S_RECORD = 45;

    // CONFIGURATION
    logic        engine_busy_next;
    logic [3:0]  dump_shift;
    logic [20:0] gain1;
    logic [20:0] gain2;
    logic [20:0] gain3;
    logic [20:0] gainf;
    logic [20:0] gainc;
    logic [31:0] code_nominal;
    logic [15:0] chip_ratio;
    logic        start_write;
    logic        stop_write;
    logic [7:0]  beam_bits;
    logic        aid_write;
    logic [2:0]  aid_beam;
    logic [63:0] aid_word;
    logic [11:0] epoch_count;

    cluster_regs u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_valid_q      (cfg_valid_q),
        .cfg_addr_q       (cfg_addr_q),
        .cfg_data_q       (cfg_data_q),
        .cfg_ready        (cfg_ready),
        .engine_busy_next (engine_busy_next),
        .dump_shift       (dump_shift),
        .gain1            (gain1),
        .gain2            (gain2),
        .gain3            (gain3),
        .gainf            (gainf),
        .gainc            (gainc),
        .code_nominal     (code_nominal),
        .chip_ratio       (chip_ratio),
        .seed_flat        (seed_flat),
        .start_write      (start_write),
        .stop_write       (stop_write),
        .beam_bits        (beam_bits),
        .aid_write        (aid_write),
        .aid_beam         (aid_beam),
        .aid_word         (aid_word)
    );

    // BEAM STATUS
    logic       beam_done;
    logic [2:0] beam;
    logic [11:0] walk_epoch;
    logic       flag_tracking;
    logic       flag_staged;
    logic       flag_use_state;
    logic       flag_corr_zero;
    logic       flag_history;
    logic       flag_aid;
    logic [7:0] tracking;
    logic [7:0] state_valid;
    logic [7:0] history_ok;
    logic [7:0] start_live;
    logic [7:0] started;
    logic       aid_parity;
    logic [7:0] aid_written0;
    logic [7:0] aid_written1;

    beam_status u_status (
        .clk          (clk),
        .rst_n        (rst_n),
        .dump_done    (dump_done),
        .start_write  (start_write),
        .stop_write   (stop_write),
        .beam_bits    (beam_bits),
        .aid_write    (aid_write),
        .aid_beam     (aid_beam),
        .aid_parity   (aid_parity),
        .beam_done    (beam_done),
        .walk_beam    (beam),
        .walk_parity  (~walk_epoch[0]),
        .walk_tracked (flag_tracking),
        .tracking     (tracking),
        .state_valid  (state_valid),
        .history_ok   (history_ok),
        .load_start   (load_start),
        .start_live   (start_live),
        .started      (started),
        .aid_written0 (aid_written0),
        .aid_written1 (aid_written1)
    );

    // WALK SEQUENCER
    logic        busy;
    logic        setup;
    logic        recording;
    logic [45:0] at;              // one-hot step of the current beam
    logic        record_done;
    logic        beam_begin;
    logic        walk_end;

    assign beam_begin = setup | (recording & record_done & (beam != 3'd7));
    assign beam_done = at[S_RECORD];
    assign walk_end = recording & record_done & (beam == 3'd7);
    assign engine_busy_next = busy ? ~walk_end : dump_done;

    // The walk begins with one setup cycle, so an aid write taken in the
    // cycle of dump_done reaches the memory before the first engine access.
    // The step is kept one-hot so that every unit control comes from a flop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            setup <= 1'b0;
            recording <= 1'b0;
            at <= 46'd0;
            beam <= 3'd0;
            dump_sel <= 3'd0;
            walk_epoch <= 12'd0;
            epoch_count <= 12'd0;
        end else begin
            if (dump_done) begin
                epoch_count <= epoch_count + 12'd1;
            end

            if (beam_begin) begin
                at <= 46'd1;
            end else begin
                at <= {at[44:0], 1'b0};
            end

            if (!busy) begin
                if (dump_done) begin
                    busy <= 1'b1;
                    setup <= 1'b1;
                    beam <= 3'd0;
                    dump_sel <= 3'd0;
                    walk_epoch <= epoch_count;
                end
            end else if (setup) begin
                setup <= 1'b0;
            end else if (recording) begin
                if (record_done) begin
                    recording <= 1'b0;
                    if (beam == 3'd7) begin
                        busy <= 1'b0;
                    end else begin
                        beam <= beam + 3'd1;
                    end
                end
            end else if (at[S_RECORD]) begin
                recording <= 1'b1;
                dump_sel <= beam + 3'd1;
            end
        end
    end

    // An aid word taken in the cycle of dump_done already belongs to the next
    // epoch, because the epoch number advances at the end of the closing group.
    assign aid_parity = ~(epoch_count[0] ^ dump_done);

    // BEAM FLAGS
    // A beam that started at the last load is staged with corr = 0 but
    // recorded as not tracking, because its sums came from the old NCO words.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_tracking <= 1'b0;
            flag_staged <= 1'b0;
            flag_use_state <= 1'b0;
            flag_corr_zero <= 1'b0;
            flag_history <= 1'b0;
            flag_aid <= 1'b0;
        end else if (at[0]) begin
            flag_tracking <= tracking[beam] & ~started[beam];
            flag_staged <= tracking[beam] | start_live[beam];
            flag_use_state <= tracking[beam] & ~started[beam] & state_valid[beam];
            flag_corr_zero <= started[beam] | start_live[beam];
            flag_history <= tracking[beam] & ~started[beam] & history_ok[beam];
            flag_aid <= walk_epoch[0] ? aid_written0[beam] : aid_written1[beam];
        end
    end

    // STAGING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_we <= 1'b0;
            stage_beam <= 3'd0;
        end else begin
            stage_we <= at[S_STAGE];
            if (at[S_STAGE]) begin
                stage_beam <= beam;
            end
        end
    end

    // DATAPATH CLOCK
    logic gclk;

    // Open in reset, so that the flops behind it are cleared even when the
    // synchronised reset powers up low and never falls.
    cpt_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (busy | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // VISIT REGISTERS
    // Every configuration register that a beam's visit reads at more than one
    // step is taken here once, in the cycle before the visit's first step, and
    // the visit uses only this copy. A write during the walk so reaches the
    // beams whose visit begins after it, and each visit uses one value.
    logic [3:0]  visit_dump_shift;
    logic [20:0] visit_gain1;
    logic [20:0] visit_gain2;
    logic [20:0] visit_gain3;
    logic [20:0] visit_gainf;
    logic [20:0] visit_gainc;
    logic [31:0] visit_code_nominal;
    logic [15:0] visit_chip_ratio;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            visit_dump_shift <= 4'd0;
            visit_gain1 <= 21'd0;
            visit_gain2 <= 21'd0;
            visit_gain3 <= 21'd0;
            visit_gainf <= 21'd0;
            visit_gainc <= 21'd0;
            visit_code_nominal <= 32'd0;
            visit_chip_ratio <= 16'd0;
        end else if (beam_begin) begin
            visit_dump_shift <= dump_shift;
            visit_gain1 <= gain1;
            visit_gain2 <= gain2;
            visit_gain3 <= gain3;
            visit_gainf <= gainf;
            visit_gainc <= gainc;
            visit_code_nominal <= code_nominal;
            visit_chip_ratio <= chip_ratio;
        end
    end

    // MEMORY REGISTER ROWS
    logic [47:0] history_capture;
    logic [63:0] state_capture;
    logic        hist_read_pending;
    logic        state_read_pending;
    logic [4:0]  history_slot;

    always_comb begin
        history_slot = walk_epoch[4:0];
        if (at[S_READ_H1]) begin
            history_slot = walk_epoch[4:0] - 5'd1;
        end else if (at[S_READ_H2]) begin
            history_slot = walk_epoch[4:0] - 5'd2;
        end else if (at[S_READ_H3]) begin
            history_slot = walk_epoch[4:0] - 5'd3;
        end
    end

    logic [47:0] measured;
    logic [15:0] offset;
    logic [15:0] prompt_i;
    logic [15:0] prompt_q;
    logic [31:0] acc1;
    logic [31:0] acc2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_men <= 1'b0;
            hist_wen <= 1'b0;
            hist_ren <= 1'b0;
            hist_addr <= 8'd0;
            hist_din <= 64'd0;
        end else begin
            hist_men <= 1'b0;
            hist_wen <= 1'b0;
            hist_ren <= 1'b0;
            if (at[S_READ_H1] || at[S_READ_H2] || at[S_READ_H3]) begin
                hist_men <= 1'b1;
                hist_ren <= 1'b1;
                hist_addr <= {beam, history_slot};
            end else if (at[S_HIST_WRITE] && flag_tracking) begin
                hist_men <= 1'b1;
                hist_wen <= 1'b1;
                hist_addr <= {beam, history_slot};
                hist_din <= {16'd0, measured};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_men <= 1'b0;
            state_wen <= 1'b0;
            state_ren <= 1'b0;
            state_addr <= 6'd0;
            state_din <= 64'd0;
        end else begin
            state_men <= 1'b0;
            state_wen <= 1'b0;
            state_ren <= 1'b0;
            if (at[S_READ_OFFSET]) begin
                state_men <= 1'b1;
                state_ren <= 1'b1;
                state_addr <= {beam, 3'd3};
            end else if (at[S_READ_ACC]) begin
                state_men <= 1'b1;
                state_ren <= 1'b1;
                state_addr <= {beam, 3'd2};
            end else if (at[S_READ_AID]) begin
                state_men <= 1'b1;
                state_ren <= 1'b1;
                state_addr <= {beam, 2'd0, ~walk_epoch[0]};
            end else if (at[S_PREV_WRITE] && flag_tracking) begin
                state_men <= 1'b1;
                state_wen <= 1'b1;
                state_addr <= {beam, 3'd3};
                state_din <= {prompt_i, prompt_q, offset, 16'd0};
            end else if (at[S_ACC_WRITE] && flag_tracking) begin
                state_men <= 1'b1;
                state_wen <= 1'b1;
                state_addr <= {beam, 3'd2};
                state_din <= {acc1, acc2};
            end else if (aid_write) begin
                state_men <= 1'b1;
                state_wen <= 1'b1;
                state_addr <= {aid_beam, 2'd0, aid_parity};
                state_din <= aid_word;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_read_pending <= 1'b0;
            state_read_pending <= 1'b0;
            history_capture <= 48'd0;
            state_capture <= 64'd0;
        end else begin
            hist_read_pending <= hist_ren;
            state_read_pending <= state_ren;
            if (hist_read_pending) begin
                history_capture <= hist_dout[47:0];
            end
            if (state_read_pending) begin
                state_capture <= state_dout;
            end
        end
    end

    // DUMP CAPTURE AND SCALING
    logic [47:0] phase;
    logic [9:0]  lfsr;
    logic [5:0]  code_phase;
    logic        overflow;
    logic [15:0] sample_count;
    logic [15:0] prompt_i_previous;
    logic [15:0] prompt_q_previous;
    logic [29:0] raw_sum;
    logic signed [29:0] shifted_sum;
    logic [15:0] scaled_sum;

    always_comb begin
        case (1'b1)
            at[0]:   raw_sum = dump_ip;
            at[1]:   raw_sum = dump_qp;
            at[3]:   raw_sum = dump_ie;
            at[4]:   raw_sum = dump_qe;
            at[5]:   raw_sum = dump_il;
            default: raw_sum = dump_ql;
        endcase
    end

    assign shifted_sum = $signed(raw_sum) >>> visit_dump_shift;

    always_comb begin
        if (shifted_sum > 30'sd32767) begin
            scaled_sum = 16'h7FFF;
        end else if (shifted_sum < -30'sd32768) begin
            scaled_sum = 16'h8000;
        end else begin
            scaled_sum = shifted_sum[15:0];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 48'd0;
            lfsr <= 10'd0;
            code_phase <= 6'd0;
            overflow <= 1'b0;
            sample_count <= 16'd0;
            prompt_i <= 16'd0;
            prompt_q <= 16'd0;
            prompt_i_previous <= 16'd0;
            prompt_q_previous <= 16'd0;
        end else begin
            if (at[0]) begin
                phase <= dump_phase;
                lfsr <= dump_lfsr;
                code_phase <= dump_code;
                overflow <= dump_overflow;
                sample_count <= dump_count;
                prompt_i <= scaled_sum;
            end
            if (at[1]) begin
                prompt_q <= scaled_sum;
            end
            if (at[S_PREVIOUS]) begin
                prompt_i_previous <= state_capture[63:48];
                prompt_q_previous <= state_capture[47:32];
            end
        end
    end

    // SHARED MULTIPLIER
    logic               multiply;
    logic signed [16:0] operand_a;
    logic signed [16:0] operand_b;
    logic signed [31:0] product;
    logic        [15:0] phase_error;
    logic        [15:0] freq_error;
    logic        [15:0] code_error;
    logic        [31:0] freq;

    always_comb begin
        multiply = 1'b1;
        operand_a = 17'sd0;
        operand_b = 17'sd0;
        case (1'b1)
            at[3], at[4], at[5], at[6]: begin
                operand_a = 17'(signed'(scaled_sum));
                operand_b = 17'(signed'(scaled_sum));
            end
            at[7]: begin
                operand_a = 17'(signed'(prompt_i_previous));
                operand_b = 17'(signed'(prompt_q));
            end
            at[8]: begin
                operand_a = 17'(signed'(prompt_q_previous));
                operand_b = 17'(signed'(prompt_i));
            end
            at[9]: begin
                operand_a = 17'(signed'(prompt_i_previous));
                operand_b = 17'(signed'(prompt_i));
            end
            at[10]: begin
                operand_a = 17'(signed'(prompt_q_previous));
                operand_b = 17'(signed'(prompt_q));
            end
            at[S_MEASURE]: begin
                operand_a = 17'(signed'(visit_gain3[15:0]));
                operand_b = 17'(signed'(phase_error));
            end
            at[S_MEASURE + 1]: begin
                operand_a = 17'(signed'(visit_gain2[15:0]));
                operand_b = 17'(signed'(phase_error));
            end
            at[S_MEASURE + 2]: begin
                operand_a = 17'(signed'(visit_gain1[15:0]));
                operand_b = 17'(signed'(phase_error));
            end
            at[S_DE_TERM]: begin
                operand_a = 17'(signed'(visit_gainc[15:0]));
                operand_b = 17'(signed'(code_error));
            end
            at[S_FE_TERM]: begin
                operand_a = 17'(signed'(visit_gainf[15:0]));
                operand_b = 17'(signed'(freq_error));
            end
            at[S_CODE_AID]: begin
                operand_a = {1'b0, freq[15:0]};
                operand_b = {1'b0, visit_chip_ratio};
            end
            at[S_CODE_AID + 1]: begin
                operand_a = 17'(signed'(freq[31:16]));
                operand_b = {1'b0, visit_chip_ratio};
            end
            default: begin
                multiply = 1'b0;
            end
        endcase
    end

    engine_mult u_mult (
        .clk     (gclk),
        .rst_n   (rst_n),
        .issue   (multiply),
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    // DISCRIMINATORS
    logic        [30:0] early_power;
    logic        [30:0] late_power;
    logic signed [19:0] cross_scaled;
    logic signed [19:0] dot_scaled;
    logic signed [19:0] cordic_x;
    logic signed [19:0] cordic_y;
    logic        [15:0] angle;

    engine_discriminator u_discriminator (
        .clk             (gclk),
        .rst_n           (rst_n),
        .product         (product),
        .early_load      (at[5]),
        .early_add       (at[6]),
        .late_load       (at[7]),
        .late_add        (at[8]),
        .cross_load      (at[9]),
        .cross_subtract  (at[10]),
        .dot_load        (at[11]),
        .dot_add         (at[12]),
        .magnitude_cross (at[S_MAGNITUDE]),
        .magnitude_dot   (at[S_MAGNITUDE + 1]),
        .normalise       (at[S_NORMALISE]),
        .shift           (at[S_SHIFT]),
        .early_power     (early_power),
        .late_power      (late_power),
        .cross_out       (cross_scaled),
        .dot_out         (dot_scaled)
    );

    assign cordic_x = at[S_PE_START] ? 20'(signed'(prompt_i)) : dot_scaled;
    assign cordic_y = at[S_PE_START] ? 20'(signed'(prompt_q)) : cross_scaled;

    engine_cordic u_cordic (
        .clk   (gclk),
        .rst_n (rst_n),
        .start (at[S_PE_START] | at[S_FE_START]),
        .x_in  (cordic_x),
        .y_in  (cordic_y),
        .angle (angle)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase_error <= 16'd0;
            freq_error <= 16'd0;
        end else begin
            if (at[S_FE_START]) begin
                phase_error <= angle;
            end
            if (at[S_FE]) begin
                freq_error <= flag_use_state ? angle : 16'd0;
            end
        end
    end

    engine_divide u_divide (
        .clk         (gclk),
        .rst_n       (rst_n),
        .start       (at[S_DIVIDE]),
        .early_power (early_power),
        .late_power  (late_power),
        .code_error  (code_error)
    );

    // LOOP FILTER
    logic [4:0] term_shift;

    always_comb begin
        case (1'b1)
            at[S_MEASURE + 2]: term_shift = visit_gain3[20:16];
            at[S_MEASURE + 3]: term_shift = visit_gain2[20:16];
            at[S_MEASURE + 4]: term_shift = visit_gain1[20:16];
            at[S_DE_TERM + 2]: term_shift = visit_gainc[20:16];
            default:           term_shift = visit_gainf[20:16];
        endcase
    end

    logic [19:0] rate;
    logic [31:0] code_rate;

    loop_filter u_loop_filter (
        .clk            (gclk),
        .rst_n          (rst_n),
        .product        (product),
        .term_shift     (term_shift),
        .code_nominal   (visit_code_nominal),
        .state_word     (state_capture),
        .aid_word       (state_capture),
        .use_state      (flag_use_state),
        .aid_ok         (flag_aid),
        .staged         (flag_staged),
        .corr_zero      (flag_corr_zero),
        .state_load     (at[S_ACC]),
        .aid_load       (at[S_AID]),
        .term_load      (at[S_MEASURE + 2] | at[S_MEASURE + 3] | at[S_MEASURE + 4] | at[S_DE_TERM + 2] | at[S_FE_TERM + 2]),
        .acc2_add_term  (at[S_MEASURE + 3]),
        .acc1_add_term  (at[S_MEASURE + 4] | at[S_FE_TERM + 3]),
        .acc1_add_acc2  (at[S_MEASURE + 5]),
        .corr_load_term (at[S_MEASURE + 6]),
        .corr_add_acc1  (at[S_FE_TERM + 4]),
        .freq_update    (at[S_FREQ]),
        .code_low       (at[S_CODE_AID + 2]),
        .code_high      (at[S_CODE_AID + 3]),
        .code_term      (at[S_DE_TERM + 3]),
        .code_aid       (at[S_CODE_AID + 4]),
        .acc1           (acc1),
        .acc2           (acc2),
        .freq           (freq),
        .rate           (rate),
        .code_rate      (code_rate)
    );

    assign stage_freq = {freq, 16'd0};
    assign stage_rate = rate;
    assign stage_code_rate = code_rate;

    // SLIP DETECTOR
    logic slip;
    logic slip_upper;

    assign slip_upper = at[S_PREDICT + 1] | at[S_PREDICT + 3] | at[S_PREDICT + 5] | at[S_PREDICT + 7]
                      | at[S_MEASURE + 1] | at[S_MEASURE + 3] | at[S_MEASURE + 5] | at[S_MEASURE + 8];

    slip_detector u_slip (
        .clk                     (gclk),
        .rst_n                   (rst_n),
        .history_word            (history_capture),
        .phase                   (phase),
        .phase_error             (phase_error),
        .state_offset            (state_capture[31:16]),
        .use_state               (flag_use_state),
        .history_ok              (flag_history),
        .upper                   (slip_upper),
        .predict_triple          (at[S_PREDICT] | at[S_PREDICT + 1]),
        .predict_subtract        (at[S_PREDICT + 2] | at[S_PREDICT + 3]),
        .predict_subtract_double (at[S_PREDICT + 4] | at[S_PREDICT + 5]),
        .predict_add             (at[S_PREDICT + 6] | at[S_PREDICT + 7]),
        .offset_load             (at[S_PREVIOUS]),
        .measure_load            (at[S_MEASURE] | at[S_MEASURE + 1]),
        .measure_offset          (at[S_MEASURE + 2] | at[S_MEASURE + 3]),
        .residual_load           (at[S_MEASURE + 4] | at[S_MEASURE + 5]),
        .test                    (at[S_MEASURE + 6]),
        .repair                  (at[S_MEASURE + 7] | at[S_MEASURE + 8]),
        .measured                (measured),
        .offset                  (offset),
        .slip                    (slip)
    );

    // RECORD
    record_builder u_record (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (at[S_RECORD]),
        .meas_ready_q  (meas_ready_q),
        .meas_valid    (meas_valid),
        .meas_data     (meas_data),
        .meas_last     (meas_last),
        .record_done   (record_done),
        .beam          (beam),
        .tracking      (flag_tracking),
        .slip          (slip),
        .overflow      (overflow),
        .aid_missing   (~flag_aid),
        .history_valid (flag_history),
        .epoch         (walk_epoch),
        .measured      (measured),
        .sample_count  (sample_count),
        .prompt_i      (prompt_i),
        .prompt_q      (prompt_q),
        .phase_error   (phase_error),
        .code_error    (code_error),
        .freq          (freq),
        .lfsr          (lfsr),
        .code_phase    (code_phase),
        .offset        (offset)
    );

    // The engine owns the loop-state memory for the whole walk and aid words
    // wait meanwhile, so an aid write never meets an engine access.
    a_aid_outside_walk: assert property (@(posedge clk) disable iff (!rst_n) !aid_write || !busy || setup);

endmodule
