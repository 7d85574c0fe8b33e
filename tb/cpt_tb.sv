`timescale 1ns/1ps

module cpt_tb;

  // OPERATIONS (same codes in tests/cases/gen_cases.py)

  localparam int OP_END         = 8'h00;
  localparam int OP_SAMPLES     = 8'h01;
  localparam int OP_CONST       = 8'h02;
  localparam int OP_SAMPLE_WAIT = 8'h03;
  localparam int OP_HOST        = 8'h04;
  localparam int OP_HOST_WAIT   = 8'h05;
  localparam int OP_WAIT        = 8'h06;
  localparam int OP_EPOCH       = 8'h07;
  localparam int OP_RESET       = 8'h08;
  localparam int OP_PARAM       = 8'h09;
  localparam int OP_SCAN        = 8'h0A;

  localparam int PARAM_WATCHDOG_US      = 0;
  localparam int PARAM_ADC_PS           = 1;
  localparam int PARAM_OUT_READY        = 2;
  localparam int PARAM_IN_BUBBLES       = 3;
  localparam int PARAM_FIRST_HOST_INDEX = 4;
  localparam int PARAM_FIRST_HOST_COUNT = 5;
  localparam int PARAM_FIRST_SAMPLE     = 6;
  localparam int PARAM_ALIGN_SAMPLE     = 7;
  localparam int PARAM_FIGURE           = 8;
  localparam int PARAM_CHOICES          = 9;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  localparam int RESET_CORE       = 1 << 0;
  localparam int RESET_ADC        = 1 << 1;
  localparam int RESET_HOST       = 1 << 2;
  localparam int FIRST_HOST       = 1 << 3;
  localparam int FIRST_SAMPLE     = 1 << 4;
  localparam int FIRST_EPOCH      = 1 << 5;
  localparam int ALIGN_SAMPLE     = 1 << 8;
  localparam int ALIGN_HOST_MOVE  = 1 << 9;
  localparam int ALIGN_MID_RECORD = 1 << 10;

  localparam int BLOCK_LOSS_OK     = 1 << 0;
  localparam int BLOCK_DROP_OK     = 1 << 1;
  localparam int BLOCK_MEASURE     = 1 << 2;
  localparam int BLOCK_POWER       = 1 << 3;
  localparam int BLOCK_STATUS_DROP = 1 << 4;
  localparam int BLOCK_CHOICES     = 1 << 5;

  localparam int FIGURE_NONE              = 0;
  localparam int FIGURE_CYCLES_PER_SAMPLE = 1;
  localparam int FIGURE_INPUT_RATE        = 2;

  // SIZES

  localparam int BEAMS_ALL   = 32;
  localparam int BLOCK_LINES = 1 + 3 + BEAMS_ALL * 7;
  localparam int MAX_BLOCKS  = 64;
  localparam int MAX_CHOICE_LINES = 16384;
  localparam int MAX_DISTINCT     = 16;
  localparam int MIN_EPOCH   = 4100;    // clk_core cycles strobe to strobe, above the 4,096 minimum
  localparam int DRAIN       = 64;      // idle cycles before a strobe so the closing group holds no sample
  localparam int SETTLE      = 16;      // cycles after a strobe before samples resume

  // PORTS

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        tb_epoch = 1'b0;
  logic [63:0] tb_phase;
  logic        tb_phase_valid;
  logic        clk_adc = 1'b0;
  logic        rst_adc_n = 1'b1;
  logic [7:0]  adc_i = '0;
  logic [7:0]  adc_q = '0;
  logic        adc_valid = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_host_n = 1'b1;
  logic [31:0] host_in_data = '0;
  logic        host_in_valid = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready = 1'b0;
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

  // CASE FILES

  logic [63:0] ops [0:4095];
  logic [15:0] samples [0:65535];
  logic [31:0] host_words [0:16383];
  logic [63:0] expected [0:MAX_BLOCKS*BLOCK_LINES-1];
  logic [63:0] choice_lines [0:MAX_CHOICE_LINES-1];

  string test_name;
  int    first_operation = 1;
  string case_folder = "tests/cases";
  int    block_count;

  // STATE

  real    core_period = 7.2727;
  real    adc_period = 31.25;
  real    host_period = 20.0;
  real    scan_period = 40.0;
  real    reset_length = 250.0;
  longint core_cycle = 0;
  int     errors = 0;
  int     max_errors = 20;
  bit     scanning = 1'b0;
  bit     scan_clock_on = 1'b0;

  int     ready_mode = READY_HIGH;
  int     bubbles = 0;
  int     figure = FIGURE_NONE;
  int     watchdog_us = 0;
  int     first_host_index = 0;
  int     first_host_count = 0;
  logic [15:0] first_sample = '0;
  int     align_index = -1;
  bit     align_hit = 1'b0;
  bit     stream_busy = 1'b0;
  bit     host_busy = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // core side view of the epochs
  int     core_block = -1;
  int     block_base = 0;
  longint last_strobe = 0;
  longint strobe_cycle [0:MAX_BLOCKS-1];
  int     counter_base [0:MAX_BLOCKS-1];

  // host side view of the records
  int          host_block = 0;
  int          host_floor = 0;
  int          finalized_upto = 0;
  bit          status_seen [0:MAX_BLOCKS-1];
  bit          beam_seen [0:MAX_BLOCKS-1][0:BEAMS_ALL-1];
  bit          phase_seen [0:MAX_BLOCKS-1][0:BEAMS_ALL-1];
  int          counted_missing [0:MAX_BLOCKS-1];
  int          reset_missing [0:MAX_BLOCKS-1];
  int          sample_count [0:MAX_BLOCKS-1];
  logic [31:0] record [0:6];
  int          record_fill = 0;
  int          record_length = 0;
  int          records_taken = 0;
  int          records_discarded = 0;
  int          phases_taken = 0;
  int          choices_taken = 0;

  // blocks whose beam records may follow any of several register values, taken in order
  int          choice_base [0:MAX_BLOCKS-1];
  int          choice_distinct [0:MAX_BLOCKS-1];
  int          choice_length [0:MAX_BLOCKS-1];
  int          choice_position [0:MAX_BLOCKS-1][0:3];
  int          status_drops = 0;
  real         worst_power_db = 0.0;

  // CLOCKS

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    #1.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #(adc_period / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    #6.3;
    forever #(host_period / 2.0) clk_host = ~clk_host;
  end

  initial begin
    forever begin
      wait (scan_clock_on);
      #(scan_period / 2.0) clk_scan = 1'b1;
      #(scan_period / 2.0) clk_scan = 1'b0;
    end
  end

  // Resets fall after time 0 so that asynchronous resets see an edge
  initial begin
    #0.5;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_host_n = 1'b0;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // HELPERS

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    return random_state;
  endfunction

  function automatic logic [63:0] expect_line(input int block, input int line);
    return expected[block * BLOCK_LINES + line];
  endfunction

  function automatic int block_flags(input int block);
    return int'(expected[block * BLOCK_LINES][31:0]);
  endfunction

  function automatic logic [63:0] beam_line(input int block, input int beam, input int word);
    return expect_line(block, 4 + 7 * beam + word);
  endfunction

  function automatic bit agrees(input logic [63:0] line, input logic [31:0] seen);
    return ((seen ^ line[31:0]) & line[63:32]) == 32'd0;
  endfunction

  task automatic wait_core(input int cycles);
    longint target = core_cycle + cycles;
    wait (core_cycle >= target);
  endtask

  // ADC SAMPLES

  // Inputs are driven and outputs sampled at the falling edge of their clock, half a cycle from
  // the edge where the design takes them.
  int          stream_left = 0;
  int          stream_next = 0;
  int          stream_position = 0;
  bit          stream_constant = 1'b0;
  logic [15:0] stream_value = '0;
  bit          stream_captured = 1'b0;
  logic [1:0]  first_sample_pending = 2'd0;    // 1 offered, 2 taken by an edge

  always @(posedge clk_adc) begin
    if (stream_captured && stream_position - 1 == align_index)
      align_hit = 1'b1;
    if (first_sample_pending == 2'd1)
      first_sample_pending = 2'd2;
  end

  always @(negedge clk_adc) begin
    stream_captured = 1'b0;
    if (first_sample_pending == 2'd2) begin
      first_sample_pending = 2'd0;
      adc_valid = 1'b0;
    end
    if (stream_left > 0) begin
      adc_valid = 1'b1;
      {adc_i, adc_q} = stream_constant ? stream_value : samples[stream_next];
      stream_next++;
      stream_position++;
      stream_left--;
      stream_captured = 1'b1;
    end else if (stream_busy) begin
      adc_valid = 1'b0;
      stream_busy = 1'b0;
    end
  end

  task automatic start_stream(input int count, input int first, input bit constant, input logic [15:0] value);
    wait (!stream_busy);
    stream_next = first;
    stream_position = 0;
    stream_constant = constant;
    stream_value = value;
    stream_left = count;
    stream_busy = 1'b1;
  endtask

  // HOST INBOUND

  int host_left = 0;
  int host_next = 0;
  bit host_moves = 1'b0;

  always @(negedge clk_host) begin
    if (host_moves) begin
      host_next++;
      host_left--;
      host_moves = 1'b0;
      host_in_valid = 1'b0;
    end
    if (host_left > 0) begin
      if (host_in_valid || bubbles == 0 || next_random() % 4 != 0) begin
        host_in_valid = 1'b1;
        host_in_data = host_words[host_next];
        host_moves = host_in_ready === 1'b1;
      end
    end else if (host_busy) begin
      host_in_valid = 1'b0;
      host_busy = 1'b0;
    end
  end

  // at_once offers the first word now, between edges, for the first-cycle access after a reset.
  task automatic start_host(input int count, input int first, input bit at_once);
    if (!at_once)
      wait (!host_busy);
    host_next = first;
    host_left = count;
    host_moves = 1'b0;
    host_busy = 1'b1;
    if (at_once) begin
      host_in_valid = 1'b1;
      host_in_data = host_words[first];
      if (host_in_ready !== 1'b0)
        fail("host_in_ready high in the first clk_host cycle after a reset");
    end
  endtask

  // HOST OUTBOUND

  logic [31:0] pending_data;
  bit          pending = 1'b0;
  bit          stalled = 1'b0;
  logic [31:0] stalled_data;
  bit          host_side_reset = 1'b0;
  int          core_reset_edges = 0;
  int          quiet_host = 0;              // edges since a core reset in which a stalled word may vanish

  always @(posedge clk_host) begin
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
    quiet_host <= !rst_core_n ? 8 : quiet_host > 0 ? quiet_host - 1 : 0;
  end

  always @(negedge clk_host) begin
    if (!scanning) begin
      if (host_side_reset) begin
        pending = 1'b0;
        stalled = 1'b0;
        host_side_reset = 1'b0;
      end
      if (pending)
        take_word(pending_data);

      if (stalled && quiet_host == 0 && !(host_out_valid === 1'b1 && host_out_data === stalled_data))
        fail($sformatf("host_out changed before its word moved (held %h)", stalled_data));

      if (!rst_host_n || core_reset_edges >= 4) begin
        if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0)
          fail("host_in_ready or host_out_valid high while the host side is in reset");
      end

      case (ready_mode)
        READY_LOW:  host_out_ready = 1'b0;
        READY_HIGH: host_out_ready = 1'b1;
        default:    host_out_ready = next_random() % 4 != 0;
      endcase
      pending = host_out_valid === 1'b1 && host_out_ready;
      pending_data = host_out_data;
      stalled = host_out_valid === 1'b1 && !host_out_ready;
      stalled_data = host_out_data;
      if (host_out_valid === 1'b1 && $isunknown(host_out_data))
        fail("host_out_data unknown while valid");
    end
  end

  task automatic take_word(input logic [31:0] word);
    if (record_fill == 0) begin
      if (word[31:24] != 8'hA5 || word[23:22] > 2'd1) begin
        fail($sformatf("word %h where a record header was expected", word));
        return;
      end
      record_length = word[23:22] == 2'd1 ? 3 : 7;
    end
    record[record_fill] = word;
    record_fill++;
    if (record_fill == record_length) begin
      record_fill = 0;
      take_record();
    end
  endtask

  function automatic int find_block(input logic [11:0] epoch);
    int from = host_block > host_floor ? host_block : host_floor;
    for (int block = from; block <= core_block; block++) begin
      logic [63:0] status = expect_line(block, 1);
      if (status[11:0] == epoch)
        return block;
    end
    return -1;
  endfunction

  task automatic finalize_records(input int upto);
    while (finalized_upto < upto) begin
      int block = finalized_upto;
      int missing = status_seen[block] ? 0 : 1;
      for (int beam = 0; beam < BEAMS_ALL; beam++)
        missing += beam_seen[block][beam] ? 0 : 1;
      if ((block_flags(block) & BLOCK_DROP_OK) != 0)
        counted_missing[block] = missing;
      else if ((block_flags(block) & BLOCK_LOSS_OK) != 0)
        reset_missing[block] = missing;
      else if (missing != 0)
        fail($sformatf("%0d records of epoch block %0d never reached the host", missing, block));

      // Dropped status record seen
      if ((block_flags(block) & BLOCK_DROP_OK) != 0 && !status_seen[block])
        status_drops++;
      if ((block_flags(block) & BLOCK_STATUS_DROP) != 0 && status_drops == 0)
        fail($sformatf("no status record was dropped by epoch block %0d", block));
      finalized_upto++;
    end
  endtask

  task automatic take_record();
    int block = find_block(record[0][11:0]);
    records_taken++;
    if (block < 0) begin
      fail($sformatf("record %h of an epoch that is not expected now", record[0]));
      return;
    end
    if (block > host_block)
      host_block = block;
    finalize_records(block);

    if (record_length == 3) begin
      int dropped = 0;
      int cut = 0;
      if (status_seen[block])
        fail($sformatf("second status record in epoch block %0d", block));
      for (int word = 0; word < 3; word++) begin
        logic [63:0] line = expect_line(block, 1 + word);
        if (!agrees(line, record[word]))
          fail($sformatf("status word %0d of block %0d is %h, expected %h mask %h", word, block,
                         record[word], line[31:0], line[63:32]));
      end
      // Whether a record cut by a reset counts as dropped is not specified, so those may count.
      for (int earlier = counter_base[block]; earlier < block; earlier++) begin
        dropped += counted_missing[earlier];
        cut += reset_missing[earlier];
      end
      if (int'(record[1][15:0]) < (dropped > 65535 ? 65535 : dropped)
          || int'(record[1][15:0]) > (dropped + cut > 65535 ? 65535 : dropped + cut))
        fail($sformatf("status of block %0d counts %0d dropped records, the host missed %0d and resets cut %0d",
                       block, record[1][15:0], dropped, cut));
      status_seen[block] = 1'b1;
    end else begin
      int beam = 8 * record[0][21:20] + record[0][19:17];
      if (beam_seen[block][beam])
        fail($sformatf("second record of beam %0d in block %0d", beam, block));
      if (!status_seen[block] && (block_flags(block) & (BLOCK_DROP_OK | BLOCK_LOSS_OK)) == 0)
        fail($sformatf("record of beam %0d in block %0d ahead of the status record", beam, block));
      if ((block_flags(block) & BLOCK_CHOICES) != 0)
        check_choices(block, beam);
      else
        for (int word = 0; word < 7; word++) begin
          logic [63:0] line = beam_line(block, beam, word);
          if (!agrees(line, record[word]))
            fail($sformatf("block %0d beam %0d word %0d is %h, expected %h mask %h", block, beam, word,
                           record[word], line[31:0], line[63:32]));
        end
      beam_seen[block][beam] = 1'b1;
      if (sample_count[block] == 0)
        sample_count[block] = int'(record[2][15:0]) + 1;
      if ((block_flags(block) & BLOCK_POWER) != 0)
        check_power(block, beam);
    end
  endtask

  // A cluster's records come in beam order, and no beam may take a value that was replaced before
  // the value of the beam ahead of it, so the search starts at that beam's place in the sequence.
  task automatic check_choices(input int block, input int beam);
    int cluster = beam / 8;
    int sequence_base = choice_base[block] + 1;
    int record_base = sequence_base + choice_length[block];
    bit fits [0:MAX_DISTINCT-1];
    if (choice_base[block] < 0) begin
      fail($sformatf("block %0d has no choices in the case files", block));
      return;
    end
    for (int number = 0; number < choice_distinct[block]; number++) begin
      fits[number] = 1'b1;
      for (int word = 0; word < 7; word++)
        if (!agrees(choice_lines[record_base + BEAMS_ALL * 7 * number + 7 * beam + word], record[word]))
          fits[number] = 1'b0;
    end
    for (int place = choice_position[block][cluster]; place < choice_length[block]; place++)
      if (fits[int'(choice_lines[sequence_base + place])]) begin
        choice_position[block][cluster] = place;
        choices_taken++;
        return;
      end
    fail($sformatf("block %0d beam %0d record %h %h %h %h %h %h %h fits no choice from place %0d on",
                   block, beam, record[0], record[1], record[2], record[3], record[4], record[5], record[6],
                   choice_position[block][cluster]));
  endtask

  task automatic load_choices();
    int line = 0;
    choice_lines[0] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({case_folder, "/", test_name, ".choices"}, choice_lines);
    while (line < MAX_CHOICE_LINES && choice_lines[line] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      int block = int'(choice_lines[line][63:32]);
      if (block >= MAX_BLOCKS || choice_lines[line][31:16] > MAX_DISTINCT) begin
        $display("BENCH FAIL: %s/%s.choices is malformed at line %0d", case_folder, test_name, line);
        $finish;
      end
      choice_base[block] = line;
      choice_distinct[block] = int'(choice_lines[line][31:16]);
      choice_length[block] = int'(choice_lines[line][15:0]);
      line += 1 + choice_length[block] + choice_distinct[block] * BEAMS_ALL * 7;
    end
    if (line == 0) begin
      $display("BENCH FAIL: %s/%s.choices is missing or empty", case_folder, test_name);
      $finish;
    end
  endtask

  // Prompt power against the model, in dB; R2 asks for 1 dB.
  task automatic check_power(input int block, input int beam);
    logic [63:0] line = beam_line(block, beam, 3);
    real seen = power_of(record[3]);
    real model = power_of(line[31:0]);
    real difference;
    if (seen == 0.0 || model == 0.0)
      return;
    difference = 10.0 * $log10(seen / model);
    if (difference < 0.0)
      difference = -difference;
    if (difference > worst_power_db)
      worst_power_db = difference;
    if (difference > 1.0)
      fail($sformatf("prompt power of beam %0d in block %0d is %.2f dB from the model", beam, block, difference));
  endtask

  function automatic real power_of(input logic [31:0] word);
    real ip = real'($signed(word[31:16]));
    real qp = real'($signed(word[15:0]));
    return ip * ip + qp * qp;
  endfunction

  // PHASE-OFFSET RECORDS

  always @(negedge clk_core) begin
    if (!scanning) begin
      if (!rst_core_n && tb_phase_valid !== 1'b0)
        fail("tb_phase_valid high during the core reset");
      if (rst_core_n && tb_phase_valid === 1'b1)
        take_phase(tb_phase);
    end
  end

  function automatic logic [63:0] phase_mask(input int block, input int beam);
    logic [63:0] header = beam_line(block, beam, 0);
    logic [63:0] low = beam_line(block, beam, 1);
    logic [63:0] high = beam_line(block, beam, 2);
    return {5'h1F, header[47:45], header[39:32], high[63:48], low[63:32]};
  endfunction

  function automatic logic [63:0] phase_value(input int block, input int beam);
    logic [63:0] header = beam_line(block, beam, 0);
    logic [63:0] low = beam_line(block, beam, 1);
    logic [63:0] high = beam_line(block, beam, 2);
    logic [4:0]  number = beam[4:0];
    return {number, header[15:13], header[7:0], high[31:16], low[31:0]};
  endfunction

  task automatic take_phase(input logic [63:0] value);
    int beam = int'(value[63:59]);
    logic [63:0] header;
    phases_taken++;
    if (core_block < 0) begin
      fail("tb_phase_valid before the first strobe");
      return;
    end
    header = beam_line(core_block, beam, 0);
    if ($isunknown(value))
      fail("tb_phase unknown while valid");
    if (header[48] && !header[16])
      fail($sformatf("tb_phase for beam %0d of block %0d, which is not tracking", beam, core_block));
    if (phase_seen[core_block][beam])
      fail($sformatf("second tb_phase for beam %0d in block %0d", beam, core_block));
    phase_seen[core_block][beam] = 1'b1;
    if (((value ^ phase_value(core_block, beam)) & phase_mask(core_block, beam)) != 64'd0)
      fail($sformatf("tb_phase of beam %0d in block %0d is %h, expected %h", beam, core_block, value,
                     phase_value(core_block, beam)));
  endtask

  task automatic finalize_phases(input int block);
    if (block < 0 || (block_flags(block) & BLOCK_LOSS_OK) != 0)
      return;
    for (int beam = 0; beam < BEAMS_ALL; beam++) begin
      logic [63:0] header = beam_line(block, beam, 0);
      if (header[48] && header[16] && !phase_seen[block][beam])
        fail($sformatf("no tb_phase for tracking beam %0d in block %0d", beam, block));
    end
  endtask

  // EPOCHS

  task automatic strobe_epoch(input bit streaming);
    if (!streaming) begin
      wait (!stream_busy);
      wait_core(DRAIN);
    end
    while (core_cycle - last_strobe < MIN_EPOCH)
      @(posedge clk_core);
    @(negedge clk_core);
    if (core_block + 1 >= block_count) begin
      fail("more strobes than expected epoch blocks");
      return;
    end
    tb_epoch = 1'b1;
    finalize_phases(core_block);
    core_block++;
    strobe_cycle[core_block] = core_cycle;
    counter_base[core_block] = block_base;
    last_strobe = core_cycle;
    @(negedge clk_core);
    tb_epoch = 1'b0;
    wait_core(SETTLE);
  endtask

  // RESETS

  task automatic pulse_reset(input int flags, input int delay_ps);
    if ((flags & ALIGN_SAMPLE) != 0)
      wait (align_hit);
    if ((flags & ALIGN_HOST_MOVE) != 0)
      wait (!host_busy);
    if ((flags & ALIGN_MID_RECORD) != 0)
      wait (record_fill >= 2 && record_fill <= 5 && record_length == 7);
    align_hit = 1'b0;
    align_index = -1;
    #(delay_ps / 1000.0);

    if ((flags & RESET_CORE) != 0)
      rst_core_n = 1'b0;
    if ((flags & RESET_ADC) != 0)
      rst_adc_n = 1'b0;
    if ((flags & RESET_HOST) != 0) begin
      rst_host_n = 1'b0;
      host_side_reset = 1'b1;
    end
    #(reset_length);

    if ((flags & FIRST_HOST) != 0 && host_busy)
      fail("bench: host sender busy at the end of a reset");
    if ((flags & FIRST_SAMPLE) != 0 && stream_busy)
      fail("bench: sample stream busy at the end of a reset");
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_host_n = 1'b1;

    // First-cycle accesses: each starts at the release, so the first edge after it samples it.
    if ((flags & FIRST_HOST) != 0)
      start_host(first_host_count, first_host_index, 1'b1);
    if ((flags & FIRST_SAMPLE) != 0) begin
      adc_valid = 1'b1;
      {adc_i, adc_q} = first_sample;
      first_sample_pending = 2'd1;
    end
    if ((flags & FIRST_EPOCH) != 0)
      fork
        begin
          tb_epoch = 1'b1;
          @(posedge clk_core);
          @(negedge clk_core);
          tb_epoch = 1'b0;
        end
      join_none

    if ((flags & (RESET_CORE | RESET_HOST)) != 0) begin
      if (record_fill != 0)
        records_discarded++;
      record_fill = 0;
    end
    if ((flags & RESET_CORE) != 0) begin
      finalize_phases(core_block);
      block_base = core_block + 1;
      host_floor = core_block + 1;
      last_strobe = core_cycle;
    end
    #0;
  endtask

  // SCAN SHIFT

  // Shift mode under reset: the RTL has no chains, so scan_out must stay 0.
  task automatic shift_scan(input int cycles);
    scanning = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_on = 1'b1;
    repeat (cycles) begin
      logic [31:0] pattern;
      @(negedge clk_scan);
      pattern = next_random();
      scan_in = pattern[19:0];
      if (scan_out !== 20'd0)
        fail($sformatf("scan_out is %h in shift mode", scan_out));
    end
    scan_clock_on = 1'b0;
    scan_en = 1'b0;
    #(scan_period);
    test_mode = 1'b0;
    #(scan_period);
    scanning = 1'b0;
  endtask

  // FIGURES

  task automatic report_figures();
    longint cycles = 0;
    longint accepted = 0;
    for (int block = 1; block <= core_block; block++)
      if ((block_flags(block) & BLOCK_MEASURE) != 0) begin
        cycles += strobe_cycle[block] - strobe_cycle[block - 1];
        accepted += sample_count[block];
      end
    if (figure == FIGURE_NONE)
      return;
    if (accepted == 0) begin
      fail("no sample count for the measured epochs");
      return;
    end
    // A strobe waits up to three cycles for its slot group, so the cycles between strobes differ
    // from those between closing groups by a few cycles. The figure is judged as printed.
    if (figure == FIGURE_CYCLES_PER_SAMPLE) begin
      real per_sample = real'(cycles) / real'(accepted);
      real printed = real'($rtoi(per_sample * 100.0 + 0.5)) / 100.0;
      $display("FIGURE cycles_per_sample %.2f", printed);
      if (printed > 4.0)
        fail($sformatf("the core takes a sample every %.4f cycles, above 4.0", per_sample));
    end else begin
      $display("FIGURE input_msps %.2f", real'(accepted) * 1000.0 / (real'(cycles) * core_period));
    end
  endtask

  // MAIN

  task automatic run_operations(input int first);
    int index = first;
    forever begin
      logic [63:0] op = ops[index];
      int code = int'(op[63:56]);
      int a = int'(op[55:32]);
      int b = int'(op[31:0]);
      index++;
      case (code)
        OP_END: return;
        OP_SAMPLES: start_stream(a, b, 1'b0, 16'd0);
        OP_CONST: start_stream(a, 0, 1'b1, b[15:0]);
        OP_SAMPLE_WAIT: wait (!stream_busy);
        OP_HOST: start_host(a, b, 1'b0);
        OP_HOST_WAIT: begin
          wait (!host_busy);
          wait_core(b);
        end
        OP_WAIT: wait_core(b);
        OP_EPOCH: strobe_epoch(a[0]);
        OP_RESET: pulse_reset(a, b);
        OP_PARAM: set_param(a, b);
        default: begin
          fail($sformatf("unknown operation %h", op));
          return;
        end
      endcase
    end
  endtask

  task automatic set_param(input int ident, input int value);
    case (ident)
      PARAM_ADC_PS: adc_period = value / 1000.0;
      PARAM_OUT_READY: ready_mode = value;
      PARAM_IN_BUBBLES: bubbles = value;
      PARAM_FIRST_HOST_INDEX: first_host_index = value;
      PARAM_FIRST_HOST_COUNT: first_host_count = value;
      PARAM_FIRST_SAMPLE: first_sample = value[15:0];
      PARAM_ALIGN_SAMPLE: begin
        align_index = value;
        align_hit = 1'b0;
      end
      PARAM_FIGURE: figure = value;
      PARAM_CHOICES: begin end
      default: fail($sformatf("unknown parameter %0d", ident));
    endcase
  endtask

  initial begin
    if ($value$plusargs("max_errors=%d", max_errors)) begin end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    if ($value$plusargs("cases=%s", case_folder)) begin end
    ops[0] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({case_folder, "/", test_name, ".ops"}, ops);
    $readmemh({case_folder, "/", test_name, ".samples"}, samples);
    $readmemh({case_folder, "/", test_name, ".host"}, host_words);
    $readmemh({case_folder, "/", test_name, ".expect"}, expected);
    if (ops[0][63:56] != OP_PARAM[7:0] || ops[0][55:32] != PARAM_WATCHDOG_US) begin
      $display("BENCH FAIL: %s/%s.ops is missing or has no watchdog", case_folder, test_name);
      $finish;
    end
    watchdog_us = int'(ops[0][31:0]);
    block_count = 0;
    for (int index = 1; index < 4096 && ops[index][63:56] != OP_END[7:0]; index++)
      if (ops[index][63:56] == OP_EPOCH[7:0])
        block_count++;
    if (block_count > MAX_BLOCKS) begin
      $display("BENCH FAIL: %0d epochs, the bench holds %0d", block_count, MAX_BLOCKS);
      $finish;
    end
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      choice_base[block] = -1;
      choice_distinct[block] = 0;
      choice_length[block] = 0;
      for (int cluster = 0; cluster < 4; cluster++)
        choice_position[block][cluster] = 0;
    end
    for (int index = 1; index < 4096 && ops[index][63:56] != OP_END[7:0]; index++)
      if (ops[index][63:56] == OP_PARAM[7:0] && ops[index][55:32] == PARAM_CHOICES)
        load_choices();
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      status_seen[block] = 1'b0;
      counted_missing[block] = 0;
      reset_missing[block] = 0;
      sample_count[block] = 0;
      for (int beam = 0; beam < BEAMS_ALL; beam++) begin
        beam_seen[block][beam] = 1'b0;
        phase_seen[block][beam] = 1'b0;
      end
    end
    $display("run %s: %0d epochs, watchdog %0d us", test_name, block_count, watchdog_us);

    // Power-up reset of all three domains, with the shift-mode session inside it when asked for
    #(reset_length + 47.0);
    if (ops[1][63:56] == OP_SCAN[7:0]) begin
      shift_scan(int'(ops[1][55:32]));
      first_operation = 2;
    end
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_host_n = 1'b1;
    last_strobe = core_cycle;
    wait_core(20);

    run_operations(first_operation);

    finalize_phases(core_block);
    finalize_records(core_block + 1);
    if (core_block + 1 != block_count)
      fail($sformatf("%0d of %0d epochs strobed", core_block + 1, block_count));
    report_figures();
    if (worst_power_db > 0.0)
      $display("worst prompt power difference %.3f dB", worst_power_db);
    $display("%0d records and %0d phase-offset records checked, %0d partial records cut by resets",
             records_taken, phases_taken, records_discarded);
    if (choices_taken > 0)
      $display("%0d records matched one of their choices", choices_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1;
    wait (watchdog_us > 0);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us", watchdog_us);
    $finish;
  end

endmodule
