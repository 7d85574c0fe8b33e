// Beam cluster: correlators, NCOs and loop engine for eight beams.
module beam_cluster #(
    parameter int LANES = 2
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,
    input  logic        smp_valid,
    input  logic        epoch,

    input  logic        cfg_valid,
    output logic        cfg_ready,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_data,

    output logic        meas_valid,
    input  logic        meas_ready,
    output logic [31:0] meas_data,
    output logic        meas_last
);

    // RESET
    logic core_rst_n;

    cpt_reset_sync u_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // PORT REGISTERS
    logic [7:0]  smp_i_q;
    logic [7:0]  smp_q_q;
    logic        smp_valid_q;
    logic        epoch_q;
    logic        cfg_valid_q;
    logic [11:0] cfg_addr_q;
    logic [31:0] cfg_data_q;
    logic        meas_ready_q;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            smp_i_q <= 8'd0;
            smp_q_q <= 8'd0;
            smp_valid_q <= 1'b0;
            epoch_q <= 1'b0;
            cfg_valid_q <= 1'b0;
            cfg_addr_q <= 12'd0;
            cfg_data_q <= 32'd0;
            meas_ready_q <= 1'b0;
        end else begin
            smp_i_q <= smp_i;
            smp_q_q <= smp_q;
            smp_valid_q <= smp_valid;
            epoch_q <= epoch;
            cfg_valid_q <= cfg_valid;
            cfg_addr_q <= cfg_addr;
            cfg_data_q <= cfg_data;
            meas_ready_q <= meas_ready;
        end
    end

    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

    // SLOT SEQUENCER
    logic        group_start;
    logic        step;
    logic        advance;
    logic [3:0]  slot;
    logic        closing;
    logic        dump_done;
    logic [15:0] dump_count;

    cluster_slot_seq u_slot_seq (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .port_valid  (smp_valid_q),
        .port_epoch  (epoch_q),
        .group_start (group_start),
        .step        (step),
        .advance     (advance),
        .slot        (slot),
        .closing     (closing),
        .dump_done   (dump_done),
        .dump_count  (dump_count)
    );

    // ENGINE SIDE
    logic [2:0]  dump_sel;
    logic [29:0] dump_ie;
    logic [29:0] dump_qe;
    logic [29:0] dump_ip;
    logic [29:0] dump_qp;
    logic [29:0] dump_il;
    logic [29:0] dump_ql;
    logic [47:0] dump_phase;
    logic [9:0]  dump_lfsr;
    logic [5:0]  dump_code;
    logic        dump_overflow;
    logic [7:0]  load_start;
    logic [79:0] seed_flat;
    logic        stage_we;
    logic [2:0]  stage_beam;
    logic [47:0] stage_freq;
    logic [19:0] stage_rate;
    logic [31:0] stage_code_rate;
    logic [7:0]  stage_write;

    for (genvar b = 0; b < 8; b++) begin : g_stage_write
        assign stage_write[b] = stage_we & (stage_beam == 3'(b));
    end

    // LANES
    logic [LANES-1:0][179:0] lane_sums;
    logic [LANES-1:0]        lane_overflow;
    logic [LANES-1:0][47:0]  lane_phase;
    logic [LANES-1:0][9:0]   lane_lfsr;
    logic [LANES-1:0][5:0]   lane_code;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [5:0] replica_cos;
        logic [5:0] replica_sin;
        logic [5:0] replica_sin_negated;
        logic       replica_early;
        logic       replica_prompt;
        logic       replica_late;

        nco_ring u_nco_ring (
            .clk                 (clk_core),
            .rst_n               (core_rst_n),
            .scan_en             (scan_en),
            .step                (step),
            .advance             (advance),
            .slot                (slot),
            .closing             (closing),
            .stage_write         (stage_write[4 * lane +: 4]),
            .stage_freq          (stage_freq),
            .stage_rate          (stage_rate),
            .stage_code_rate     (stage_code_rate),
            .start               (load_start[4 * lane +: 4]),
            .seeds               (seed_flat[40 * lane +: 40]),
            .replica_cos         (replica_cos),
            .replica_sin         (replica_sin),
            .replica_sin_negated (replica_sin_negated),
            .replica_early       (replica_early),
            .replica_prompt      (replica_prompt),
            .replica_late        (replica_late),
            .entry_phase         (lane_phase[lane]),
            .entry_lfsr          (lane_lfsr[lane]),
            .entry_code          (lane_code[lane])
        );

        correlator_lane u_correlator (
            .clk                 (clk_core),
            .rst_n               (core_rst_n),
            .scan_en             (scan_en),
            .group_start         (group_start),
            .port_valid          (smp_valid_q),
            .port_i              (smp_i_q),
            .port_q              (smp_q_q),
            .slot                (slot),
            .closing             (closing),
            .replica_cos         (replica_cos),
            .replica_sin         (replica_sin),
            .replica_sin_negated (replica_sin_negated),
            .replica_early       (replica_early),
            .replica_prompt      (replica_prompt),
            .replica_late        (replica_late),
            .sums                (lane_sums[lane]),
            .overflow            (lane_overflow[lane])
        );
    end

    // DUMP
    cluster_dump #(.LANES(LANES)) u_dump (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .slot          (slot),
        .closing       (closing),
        .lane_sums     (lane_sums),
        .lane_overflow (lane_overflow),
        .lane_phase    (lane_phase),
        .lane_lfsr     (lane_lfsr),
        .lane_code     (lane_code),
        .dump_sel      (dump_sel),
        .dump_ie       (dump_ie),
        .dump_qe       (dump_qe),
        .dump_ip       (dump_ip),
        .dump_qp       (dump_qp),
        .dump_il       (dump_il),
        .dump_ql       (dump_ql),
        .dump_phase    (dump_phase),
        .dump_lfsr     (dump_lfsr),
        .dump_code     (dump_code),
        .dump_overflow (dump_overflow)
    );

    // LOOP ENGINE
    logic        hist_men;
    logic        hist_wen;
    logic        hist_ren;
    logic [7:0]  hist_addr;
    logic [63:0] hist_din;
    logic [63:0] hist_dout;
    logic        state_men;
    logic        state_wen;
    logic        state_ren;
    logic [5:0]  state_addr;
    logic [63:0] state_din;
    logic [63:0] state_dout;

    cluster_engine u_engine (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cfg_valid_q     (cfg_valid_q),
        .cfg_addr_q      (cfg_addr_q),
        .cfg_data_q      (cfg_data_q),
        .cfg_ready       (cfg_ready),
        .meas_ready_q    (meas_ready_q),
        .meas_valid      (meas_valid),
        .meas_data       (meas_data),
        .meas_last       (meas_last),
        .dump_done       (dump_done),
        .dump_sel        (dump_sel),
        .dump_ie         (dump_ie),
        .dump_qe         (dump_qe),
        .dump_ip         (dump_ip),
        .dump_qp         (dump_qp),
        .dump_il         (dump_il),
        .dump_ql         (dump_ql),
        .dump_phase      (dump_phase),
        .dump_lfsr       (dump_lfsr),
        .dump_code       (dump_code),
        .dump_overflow   (dump_overflow),
        .dump_count      (dump_count),
        .load_start      (load_start),
        .seed_flat       (seed_flat),
        .stage_we        (stage_we),
        .stage_beam      (stage_beam),
        .stage_freq      (stage_freq),
        .stage_rate      (stage_rate),
        .stage_code_rate (stage_code_rate),
        .hist_men        (hist_men),
        .hist_wen        (hist_wen),
        .hist_ren        (hist_ren),
        .hist_addr       (hist_addr),
        .hist_din        (hist_din),
        .hist_dout       (hist_dout),
        .state_men       (state_men),
        .state_wen       (state_wen),
        .state_ren       (state_ren),
        .state_addr      (state_addr),
        .state_din       (state_din),
        .state_dout      (state_dout)
    );

    // MEMORIES
    cpt_sram_256x64 u_history (
        .clk  (clk_core),
        .men  (hist_men),
        .wen  (hist_wen),
        .ren  (hist_ren),
        .addr (hist_addr),
        .din  (hist_din),
        .dout (hist_dout)
    );

    cpt_sram_64x64 u_loopstate (
        .clk  (clk_core),
        .men  (state_men),
        .wen  (state_wen),
        .ren  (state_ren),
        .addr (state_addr),
        .din  (state_din),
        .dout (state_dout)
    );

endmodule
