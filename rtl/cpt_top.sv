// Pennywort-CPT top level with four beam clusters and the shared logic.
module cpt_top (
    // Timebase, east
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        tb_epoch,
    output logic [63:0] tb_phase,
    output logic        tb_phase_valid,

    // ADC, west
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic [7:0]  adc_i,
    input  logic [7:0]  adc_q,
    input  logic        adc_valid,

    // Host link, north
    input  logic        clk_host,
    input  logic        rst_host_n,
    input  logic [31:0] host_in_data,
    input  logic        host_in_valid,
    output logic        host_in_ready,
    output logic [31:0] host_out_data,
    output logic        host_out_valid,
    input  logic        host_out_ready,

    // Scan, north
    input  logic        clk_scan,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // CLOCK ROOTS
    logic core_clk;
    logic adc_clk;
    logic host_clk;

    cpt_clock_mux u_clkmux_core (
        .clk_func(clk_core),
        .clk_scan(clk_scan),
        .test_mode(test_mode),
        .clk_out(core_clk)
    );

    cpt_clock_mux u_clkmux_adc (
        .clk_func(clk_adc),
        .clk_scan(clk_scan),
        .test_mode(test_mode),
        .clk_out(adc_clk)
    );

    cpt_clock_mux u_clkmux_host (
        .clk_func(clk_host),
        .clk_scan(clk_scan),
        .test_mode(test_mode),
        .clk_out(host_clk)
    );

    // RESETS
    logic core_rst_n;          // core reset in clk_core
    logic adc_in_core_rst_n;   // ADC reset in clk_core
    logic host_in_core_rst_n;  // host reset in clk_core
    logic adc_rst_n;           // ADC reset in clk_adc
    logic core_in_adc_rst_n;   // core reset in clk_adc
    logic host_rst_n;          // host reset in clk_host
    logic core_in_host_rst_n;  // core reset in clk_host

    cpt_reset_sync u_reset_core (
        .clk(core_clk),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    cpt_reset_sync u_reset_adc_in_core (
        .clk(core_clk),
        .rst_in_n(rst_adc_n),
        .test_mode(test_mode),
        .rst_out_n(adc_in_core_rst_n)
    );

    cpt_reset_sync u_reset_host_in_core (
        .clk(core_clk),
        .rst_in_n(rst_host_n),
        .test_mode(test_mode),
        .rst_out_n(host_in_core_rst_n)
    );

    cpt_reset_sync u_reset_adc (
        .clk(adc_clk),
        .rst_in_n(rst_adc_n),
        .test_mode(test_mode),
        .rst_out_n(adc_rst_n)
    );

    cpt_reset_sync u_reset_core_in_adc (
        .clk(adc_clk),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_in_adc_rst_n)
    );

    cpt_reset_sync u_reset_host (
        .clk(host_clk),
        .rst_in_n(rst_host_n),
        .test_mode(test_mode),
        .rst_out_n(host_rst_n)
    );

    cpt_reset_sync u_reset_core_in_host (
        .clk(host_clk),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_in_host_rst_n)
    );

    // Each side of a crossing stays in reset while the other side's reset is asserted
    logic adc_write_rst_n;
    logic adc_read_rst_n;
    logic host_write_rst_n;
    logic host_read_rst_n;

    assign adc_write_rst_n = adc_rst_n & core_in_adc_rst_n;
    assign adc_read_rst_n = core_rst_n & adc_in_core_rst_n;
    assign host_write_rst_n = host_rst_n & core_in_host_rst_n;
    assign host_read_rst_n = core_rst_n & host_in_core_rst_n;

    // SAMPLE PATH
    logic       sample_ready;
    logic [7:0] smp_i;
    logic [7:0] smp_q;
    logic       smp_valid;
    logic       cluster_epoch;
    logic       epoch_pulse;
    logic       overflow_event;

    adc_fifo u_adc_fifo (
        .clk_adc(adc_clk),
        .write_rst_n(adc_write_rst_n),
        .adc_i(adc_i),
        .adc_q(adc_q),
        .adc_valid(adc_valid),
        .clk_core(core_clk),
        .core_rst_n(core_rst_n),
        .read_rst_n(adc_read_rst_n),
        .read_advance(smp_valid),
        .read_valid(sample_ready),
        .read_i(smp_i),
        .read_q(smp_q),
        .overflow_event(overflow_event)
    );

    sample_seq u_sample_seq (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tb_epoch(tb_epoch),
        .sample_ready(sample_ready),
        .smp_valid(smp_valid),
        .cluster_epoch(cluster_epoch),
        .epoch_pulse(epoch_pulse)
    );

    // CROSSING STATUS
    logic host_in_reset;
    logic status_adc_reset;
    logic status_host_reset;
    logic status_overflow;
    logic stop_request;

    crossing_status u_crossing_status (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .adc_side_rst_n(adc_in_core_rst_n),
        .host_side_rst_n(host_in_core_rst_n),
        .overflow_event(overflow_event),
        .host_in_reset(host_in_reset),
        .status_adc_reset(status_adc_reset),
        .status_host_reset(status_host_reset),
        .status_overflow(status_overflow),
        .stop_request(stop_request)
    );

    // INBOUND PACKETS
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_pop;

    host_in_fifo u_host_in_fifo (
        .clk_host(host_clk),
        .write_rst_n(host_write_rst_n),
        .host_in_data(host_in_data),
        .host_in_valid(host_in_valid),
        .host_in_ready(host_in_ready),
        .clk_core(core_clk),
        .core_rst_n(core_rst_n),
        .read_rst_n(host_read_rst_n),
        .read_pop(word_pop),
        .read_valid(word_valid),
        .read_data(word_data)
    );

    logic         burst_valid;
    logic         burst_ready;
    logic [15:0]  burst_address;
    logic [1:0]   burst_last;
    logic         burst_broadcast;
    logic [1:0]   burst_cluster;
    logic [127:0] burst_data;
    logic         tw_valid;
    logic         tw_ready;
    logic         tw_table;
    logic [7:0]   tw_addr;
    logic [63:0]  tw_data;
    logic [31:0]  knot_epoch0;
    logic [3:0]   knot_shift;
    logic [31:0]  knot_samples;
    logic [31:0]  aid_enable;
    logic [15:0]  packets_dropped;

    packet_decoder u_packet_decoder (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .host_in_reset(host_in_reset),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_pop(word_pop),
        .burst_valid(burst_valid),
        .burst_ready(burst_ready),
        .burst_address(burst_address),
        .burst_last(burst_last),
        .burst_broadcast(burst_broadcast),
        .burst_cluster(burst_cluster),
        .burst_data(burst_data),
        .tw_valid(tw_valid),
        .tw_ready(tw_ready),
        .tw_table(tw_table),
        .tw_addr(tw_addr),
        .tw_data(tw_data),
        .knot_epoch0(knot_epoch0),
        .knot_shift(knot_shift),
        .knot_samples(knot_samples),
        .aid_enable(aid_enable),
        .packets_dropped(packets_dropped)
    );

    // DYNAMICS INTERPOLATOR
    logic        aid_valid;
    logic        aid_ready;
    logic [4:0]  aid_beam;
    logic [63:0] aid_data;
    logic        t0_men;
    logic        t0_wen;
    logic        t0_ren;
    logic [7:0]  t0_addr;
    logic [63:0] t0_din;
    logic [63:0] t0_dout;
    logic        t1_men;
    logic        t1_wen;
    logic        t1_ren;
    logic [7:0]  t1_addr;
    logic [63:0] t1_din;
    logic [63:0] t1_dout;

    dyn_interp u_dyn_interp (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .epoch_pulse(epoch_pulse),
        .knot_epoch0(knot_epoch0),
        .knot_shift(knot_shift),
        .knot_samples(knot_samples),
        .aid_enable(aid_enable),
        .tw_valid(tw_valid),
        .tw_ready(tw_ready),
        .tw_table(tw_table),
        .tw_addr(tw_addr),
        .tw_data(tw_data),
        .aid_valid(aid_valid),
        .aid_ready(aid_ready),
        .aid_beam(aid_beam),
        .aid_data(aid_data),
        .t0_men(t0_men),
        .t0_wen(t0_wen),
        .t0_ren(t0_ren),
        .t0_addr(t0_addr),
        .t0_din(t0_din),
        .t0_dout(t0_dout),
        .t1_men(t1_men),
        .t1_wen(t1_wen),
        .t1_ren(t1_ren),
        .t1_addr(t1_addr),
        .t1_din(t1_din),
        .t1_dout(t1_dout)
    );

    cpt_sram_256x64 u_dyn_table0 (
        .clk(core_clk),
        .men(t0_men),
        .wen(t0_wen),
        .ren(t0_ren),
        .addr(t0_addr),
        .din(t0_din),
        .dout(t0_dout)
    );

    cpt_sram_256x64 u_dyn_table1 (
        .clk(core_clk),
        .men(t1_men),
        .wen(t1_wen),
        .ren(t1_ren),
        .addr(t1_addr),
        .din(t1_din),
        .dout(t1_dout)
    );

    // CLUSTER CONFIGURATION BUS
    logic [3:0]  cfg_valid;
    logic [3:0]  cfg_ready;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_data;

    cfg_arbiter u_cfg_arbiter (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .burst_valid(burst_valid),
        .burst_ready(burst_ready),
        .burst_address(burst_address),
        .burst_last(burst_last),
        .burst_broadcast(burst_broadcast),
        .burst_cluster(burst_cluster),
        .burst_data(burst_data),
        .aid_valid(aid_valid),
        .aid_ready(aid_ready),
        .aid_beam(aid_beam),
        .aid_data(aid_data),
        .stop_request(stop_request),
        .cfg_valid(cfg_valid),
        .cfg_ready(cfg_ready),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data)
    );

    // BEAM CLUSTERS
    logic [3:0]  meas_valid;
    logic [3:0]  meas_ready;
    logic [31:0] meas_data [4];
    logic [3:0]  meas_last;

    beam_cluster u_cluster0 (
        .clk_core(core_clk),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .smp_valid(smp_valid),
        .epoch(cluster_epoch),
        .cfg_valid(cfg_valid[0]),
        .cfg_ready(cfg_ready[0]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .meas_valid(meas_valid[0]),
        .meas_ready(meas_ready[0]),
        .meas_data(meas_data[0]),
        .meas_last(meas_last[0])
    );

    beam_cluster u_cluster1 (
        .clk_core(core_clk),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .smp_valid(smp_valid),
        .epoch(cluster_epoch),
        .cfg_valid(cfg_valid[1]),
        .cfg_ready(cfg_ready[1]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .meas_valid(meas_valid[1]),
        .meas_ready(meas_ready[1]),
        .meas_data(meas_data[1]),
        .meas_last(meas_last[1])
    );

    beam_cluster u_cluster2 (
        .clk_core(core_clk),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .smp_valid(smp_valid),
        .epoch(cluster_epoch),
        .cfg_valid(cfg_valid[2]),
        .cfg_ready(cfg_ready[2]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .meas_valid(meas_valid[2]),
        .meas_ready(meas_ready[2]),
        .meas_data(meas_data[2]),
        .meas_last(meas_last[2])
    );

    beam_cluster u_cluster3 (
        .clk_core(core_clk),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .smp_valid(smp_valid),
        .epoch(cluster_epoch),
        .cfg_valid(cfg_valid[3]),
        .cfg_ready(cfg_ready[3]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .meas_valid(meas_valid[3]),
        .meas_ready(meas_ready[3]),
        .meas_data(meas_data[3]),
        .meas_last(meas_last[3])
    );

    // Top chains are stitched after synthesis
    assign scan_out[19:16] = 4'd0;

    // MEASUREMENT PATH
    logic        fa_men;
    logic        fa_wen;
    logic        fa_ren;
    logic [7:0]  fa_addr;
    logic [31:0] fa_din;
    logic [31:0] fa_dout;
    logic        fb_men;
    logic        fb_ren;
    logic [7:0]  fb_addr;
    logic [31:0] fb_dout;
    logic [8:0]  write_gray;
    logic [8:0]  write_gray_sync;
    logic [8:0]  read_gray;
    logic [8:0]  read_gray_sync;
    logic        core_side_up;
    logic        core_in_reset;

    meas_packer u_meas_packer (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .epoch_pulse(epoch_pulse),
        .meas_valid(meas_valid),
        .meas_ready(meas_ready),
        .meas_data0(meas_data[0]),
        .meas_data1(meas_data[1]),
        .meas_data2(meas_data[2]),
        .meas_data3(meas_data[3]),
        .meas_last(meas_last),
        .packets_dropped(packets_dropped),
        .status_adc_reset(status_adc_reset),
        .status_host_reset(status_host_reset),
        .status_overflow(status_overflow),
        .tb_phase(tb_phase),
        .tb_phase_valid(tb_phase_valid),
        .fa_men(fa_men),
        .fa_wen(fa_wen),
        .fa_ren(fa_ren),
        .fa_addr(fa_addr),
        .fa_din(fa_din),
        .wptr_gray(write_gray),
        .rptr_gray_sync(read_gray_sync),
        .host_in_reset(host_in_reset)
    );

    cpt_sram_2p_256x32 u_meas_fifo (
        .a_clk(core_clk),
        .a_men(fa_men),
        .a_wen(fa_wen),
        .a_ren(fa_ren),
        .a_addr(fa_addr),
        .a_din(fa_din),
        .a_dout(fa_dout),
        .b_clk(host_clk),
        .b_men(fb_men),
        .b_wen(1'b0),
        .b_ren(fb_ren),
        .b_addr(fb_addr),
        .b_din(32'd0),
        .b_dout(fb_dout)
    );

    gray_sync #(
        .WIDTH(9)
    ) u_meas_write_sync (
        .clk(host_clk),
        .rst_n(host_write_rst_n),
        .d(write_gray),
        .q(write_gray_sync)
    );

    gray_sync #(
        .WIDTH(9)
    ) u_meas_read_sync (
        .clk(core_clk),
        .rst_n(host_read_rst_n),
        .d(read_gray),
        .q(read_gray_sync)
    );

    // The core reset synchroniser output asserts asynchronously, so it is resampled here
    cpt_sync_bit #(
        .RESET_VALUE(1'b0)
    ) u_core_side_sync (
        .clk(host_clk),
        .rst_n(host_rst_n),
        .d(core_in_host_rst_n),
        .q(core_side_up)
    );

    assign core_in_reset = ~core_side_up;

    // The host side must clear with the write-pointer synchroniser, before core_in_reset arrives
    meas_host_side u_meas_host_side (
        .clk(host_clk),
        .rst_n(host_write_rst_n),
        .wptr_gray_sync(write_gray_sync),
        .rptr_gray(read_gray),
        .core_in_reset(core_in_reset),
        .fb_men(fb_men),
        .fb_ren(fb_ren),
        .fb_addr(fb_addr),
        .fb_dout(fb_dout),
        .host_out_data(host_out_data),
        .host_out_valid(host_out_valid),
        .host_out_ready(host_out_ready)
    );

endmodule
