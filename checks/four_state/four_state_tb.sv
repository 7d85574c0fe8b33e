`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 7.2727;
  localparam real ADC_PERIOD  = 31.25;
  localparam real HOST_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  localparam real RESET_LENGTH  = 250.0;   // minimum length in the interface specification
  localparam int  SETTLE_CYCLES = 4;       // clk_scan cycles after release, before checking
  localparam int  SAMPLES       = 16;      // burst after the check starts and after every strobe
  localparam int  FIRST_STROBE  = 160;     // clk_core cycles after the check starts
  localparam int  EPOCH_CYCLES  = 4100;
  localparam int  EPOCHS        = 4;       // closed epochs whose records are awaited
  localparam int  BEAMS         = 32;
  localparam int  MAX_REPORTS   = 10;      // printed per signal, all are counted
  localparam real TIME_LIMIT_NS = 160000.0;

  // PORTS

  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        tb_epoch = 1'b0;
  logic [63:0] tb_phase;
  logic        tb_phase_valid;
  logic        clk_adc = 1'b0;
  logic        rst_adc_n;
  logic [7:0]  adc_i = '0;
  logic [7:0]  adc_q = '0;
  logic        adc_valid = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_host_n;
  logic [31:0] host_in_data = '0;
  logic        host_in_valid = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready = 1'b1;
  logic        clk_scan = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  cpt_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .tb_epoch       (tb_epoch),
    .tb_phase       (tb_phase),
    .tb_phase_valid (tb_phase_valid),
    .clk_adc        (clk_adc),
    .rst_adc_n      (rst_adc_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The offsets keep every edge away from the reset release.

  initial begin
    #1.1;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    #6.3;
    forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
  end

  initial begin
    #8.9;
    forever #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;
  end

  // RESET
  // The resets start unknown, as at power-up, so that their fall is an edge that every
  // asynchronous reset sees.

  bit checking = 1'b0;

  initial begin
    #0.5;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_host_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_scan);
    $display("four-state: checks start at %0.3f ns", $realtime);
    checking = 1'b1;
  end

  // UNKNOWN CHECKS

  localparam int TB_PHASE_VALID = 0;
  localparam int TB_PHASE       = 1;
  localparam int HOST_IN_READY  = 2;
  localparam int HOST_OUT_VALID = 3;
  localparam int HOST_OUT_DATA  = 4;
  localparam int RECORD_HEADER  = 5;

  string signal_names [6] = '{"tb_phase_valid", "tb_phase", "host_in_ready", "host_out_valid",
                              "host_out_data", "record header"};
  int    reports [6];
  int    unknowns = 0;

  function automatic void report_unknown(int signal);
    unknowns++;
    reports[signal]++;
    if (reports[signal] <= MAX_REPORTS) begin
      $display("UNKNOWN %s at %0.3f ns", signal_names[signal], $realtime);
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      if (tb_phase_valid === 1'bx || tb_phase_valid === 1'bz) begin
        report_unknown(TB_PHASE_VALID);
      end else if (tb_phase_valid && (^tb_phase) === 1'bx) begin
        report_unknown(TB_PHASE);
      end
    end
  end

  always @(negedge clk_host) begin
    if (checking) begin
      if (host_in_ready === 1'bx || host_in_ready === 1'bz) begin
        report_unknown(HOST_IN_READY);
      end
      if (host_out_valid === 1'bx || host_out_valid === 1'bz) begin
        report_unknown(HOST_OUT_VALID);
      end else if (host_out_valid && (^host_out_data) === 1'bx) begin
        report_unknown(HOST_OUT_DATA);
      end
    end
  end

  // ADC SAMPLES

  logic [15:0] sample_state = 16'hACE1;

  int          burst_left = 0;

  // Samples come in short bursts, because a full-rate stream costs Icarus about 14 s of run
  // time per microsecond.
  always @(negedge clk_adc) begin
    if (burst_left > 0) begin
      sample_state <= {sample_state[14:0], sample_state[15] ^ sample_state[13] ^ sample_state[12] ^ sample_state[10]};
      adc_i <= sample_state[7:0];
      adc_q <= sample_state[15:8];
      adc_valid <= 1'b1;
      burst_left--;
    end else begin
      adc_valid <= 1'b0;
    end
  end

  // HOST PACKETS

  task automatic send_word(input logic [31:0] word);
    @(negedge clk_host);
    host_in_data = word;
    host_in_valid = 1'b1;
    do begin
      @(posedge clk_host);
    end while (host_in_ready !== 1'b1);
    @(negedge clk_host);
    host_in_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [31:0] header, input int count, input logic [127:0] payload);
    logic [31:0] check;
    check = header;
    send_word(header);
    for (int i = 0; i < count; i++) begin
      check ^= payload[32*i +: 32];
      send_word(payload[32*i +: 32]);
    end
    send_word(~check);
  endtask

  initial begin
    wait (checking);

    // Broadcast DUMP_SHIFT and GAIN1 to GAIN3
    send_packet({8'h5A, 2'd3, 2'd0, 4'b0100, 16'h0000}, 4,
                {11'd0, 5'd16, 16'd2, 11'd0, 5'd12, 16'd40, 11'd0, 5'd8, 16'd300, 32'd6});

    // Start every beam of every cluster
    send_packet({8'h5A, 2'd0, 2'd0, 4'b0100, 16'h0008}, 1, 128'hFF);
  end

  // EPOCH STROBES

  int strobes = 0;

  initial begin
    wait (checking);
    burst_left = SAMPLES;
    @(negedge clk_core);
    repeat (FIRST_STROBE) @(negedge clk_core);
    while (strobes < EPOCHS) begin
      tb_epoch = 1'b1;
      @(negedge clk_core);
      tb_epoch = 1'b0;
      strobes++;
      burst_left = SAMPLES;
      repeat (EPOCH_CYCLES - 1) @(negedge clk_core);
    end
  end

  // RECORDS
  // Words are counted at the falling edge, since host_out_ready stays high and each valid
  // word moves at the next rising edge.

  int record_words = 0;
  int record_length = 0;
  int beam_records [EPOCHS];
  int status_records [EPOCHS];
  int framing_errors = 0;
  int phase_records = 0;

  always @(negedge clk_host) begin
    if (checking && host_out_valid === 1'b1) begin
      if (record_words == 0) begin
        if (host_out_data[31:24] !== 8'hA5 || host_out_data[23] !== 1'b0) begin
          framing_errors++;
          $display("FRAMING header word %h at %0.3f ns", host_out_data, $realtime);
        end else if ((^host_out_data[22:0]) === 1'bx) begin
          report_unknown(RECORD_HEADER);
        end else begin
          record_length = host_out_data[22] ? 3 : 7;
          if (host_out_data[11:0] < EPOCHS) begin
            if (host_out_data[22]) begin
              status_records[host_out_data[11:0]]++;
            end else begin
              beam_records[host_out_data[11:0]]++;
            end
          end
          record_words = 1;
        end
      end else begin
        record_words = (record_words + 1 == record_length) ? 0 : record_words + 1;
      end
    end
  end

  always @(negedge clk_core) begin
    if (checking && tb_phase_valid === 1'b1) begin
      phase_records++;
    end
  end

  // END OF RUN

  function automatic bit records_complete();
    foreach (beam_records[i]) begin
      if (beam_records[i] < BEAMS || status_records[i] < 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    wait (checking);
    while (!records_complete() && $realtime < TIME_LIMIT_NS) begin
      repeat (64) @(negedge clk_host);
    end

    // Outputs stay under check for a while after the last awaited record
    repeat (200) @(negedge clk_host);

    foreach (beam_records[i]) begin
      $display("four-state: epoch %0d beam records %0d status records %0d", i, beam_records[i], status_records[i]);
    end
    $display("four-state: %0d strobes, %0d phase records, %0d unknowns, %0d framing errors",
             strobes, phase_records, unknowns, framing_errors);
    foreach (reports[i]) begin
      if (reports[i] != 0) begin
        $display("four-state: %s unknown in %0d checked cycles", signal_names[i], reports[i]);
      end
    end
    if (unknowns != 0 || framing_errors != 0) begin
      $display("FOUR-STATE FAIL: %0d unknowns, %0d framing errors", unknowns, framing_errors);
    end else if (!records_complete()) begin
      $display("FOUR-STATE FAIL: records of the first %0d epochs incomplete at %0.3f ns", EPOCHS, $realtime);
    end else if (phase_records == 0) begin
      $display("FOUR-STATE FAIL: no phase record, so tb_phase went unchecked");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
