// Measurement packer: cluster records and status records into the host FIFO, phase records to the timebase.
module meas_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        epoch_pulse,

    input  logic [3:0]  meas_valid,
    output logic [3:0]  meas_ready,
    input  logic [31:0] meas_data0,
    input  logic [31:0] meas_data1,
    input  logic [31:0] meas_data2,
    input  logic [31:0] meas_data3,
    input  logic [3:0]  meas_last,

    input  logic [15:0] packets_dropped,
    input  logic        status_adc_reset,   // sticky status bits, held since core reset
    input  logic        status_host_reset,
    input  logic        status_overflow,

    output logic [63:0] tb_phase,
    output logic        tb_phase_valid,

    output logic        fa_men,
    output logic        fa_wen,
    output logic        fa_ren,
    output logic [7:0]  fa_addr,
    output logic [31:0] fa_din,
    output logic [8:0]  wptr_gray,
    input  logic [8:0]  rptr_gray_sync,
    input  logic        host_in_reset
);

    localparam int BEAM_RECORD_WORDS = 7;
    localparam int STATUS_RECORD_WORDS = 3;
    localparam int FIFO_WORDS = 256;

    typedef enum logic [1:0] {
        STATE_PICK,
        STATE_TAKE,
        STATE_STATUS
    } state_t;

    state_t      state;
    logic [1:0]  turn;                  // cluster being served
    logic [3:0]  valid_seen;            // meas_valid one cycle late
    logic        word_moved;            // a word moved in the previous cycle
    logic [31:0] word_data;
    logic        word_last;
    logic        in_record;             // a beam record has started and not ended
    logic        record_keep;           // the record in progress is written to the FIFO
    logic [1:0]  word_index;            // words 0 to 2 carry the phase record, then it saturates
    logic        tracking;
    logic        status_pending;
    logic [1:0]  status_index;
    logic [11:0] status_epoch;          // epoch closed by the strobe being reported
    logic [15:0] records_dropped;
    logic [8:0]  wptr;                  // next word to write, binary
    logic [8:0]  rptr;                  // host read pointer, binary
    logic        commit;
    logic        fifo_write;

    assign fa_men = fifo_write;
    assign fa_wen = fifo_write;
    assign fa_ren = 1'b0;

    // PORT CAPTURE
    // Each handshake slot is followed by a cycle with meas_ready low, because
    // the cluster sees meas_ready one cycle late and still shows the moved word.
    logic [31:0] data_selected;

    always_comb begin
        case (turn)
            2'd0:    data_selected = meas_data0;
            2'd1:    data_selected = meas_data1;
            2'd2:    data_selected = meas_data2;
            default: data_selected = meas_data3;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_seen <= 4'd0;
            word_moved <= 1'b0;
            word_data <= 32'd0;
            word_last <= 1'b0;
        end else begin
            valid_seen <= meas_valid;
            word_moved <= |(meas_valid & meas_ready);
            word_data <= data_selected;
            word_last <= meas_last[turn];
        end
    end

    // ROUND ROBIN
    logic       pick_found;
    logic [1:0] pick;
    logic [1:0] candidate;

    always_comb begin
        pick_found = 1'b0;
        pick = turn;
        candidate = turn;
        for (int step = 1; step <= 4; step++) begin
            candidate = turn + 2'(step);
            if (valid_seen[candidate] && !pick_found) begin
                pick_found = 1'b1;
                pick = candidate;
            end
        end
    end

    // ROOM AND DROPS
    logic [8:0] used;
    logic       room_beam;
    logic       room_status;
    logic       header;
    logic       header_keep;
    logic       status_start;
    logic       status_keep;
    logic       drop_now;

    assign used = wptr - rptr;
    assign room_beam = used <= 9'(FIFO_WORDS - BEAM_RECORD_WORDS);
    assign room_status = used <= 9'(FIFO_WORDS - STATUS_RECORD_WORDS);
    assign header = word_moved && !in_record;
    assign header_keep = room_beam && !host_in_reset;
    assign status_start = (state == STATE_PICK) && status_pending;
    assign status_keep = room_status && !host_in_reset;

    // A record is counted once: at its header when there is no room, or when a
    // host-side reset cuts it.
    assign drop_now = (header && !header_keep)
                      || (status_start && !status_keep)
                      || (host_in_reset && record_keep);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            records_dropped <= 16'd0;
        end else if (drop_now && records_dropped != 16'hFFFF) begin
            records_dropped <= records_dropped + 16'd1;
        end
    end

    // RECORD SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_PICK;
            turn <= 2'd3;                   // so that cluster 0 is served first
            meas_ready <= 4'd0;
            in_record <= 1'b0;
            record_keep <= 1'b0;
            status_pending <= 1'b0;
            status_index <= 2'd0;
            status_epoch <= 12'd0;
        end else begin
            if (epoch_pulse) begin
                status_pending <= 1'b1;
            end

            if (word_moved) begin
                in_record <= !word_last;
            end

            if (header) begin
                record_keep <= header_keep && !word_last;
            end else if (word_moved && word_last) begin
                record_keep <= 1'b0;
            end
            if (host_in_reset) begin
                record_keep <= 1'b0;
            end

            case (state)
                STATE_PICK: begin
                    if (status_pending) begin
                        status_pending <= epoch_pulse;
                        record_keep <= status_keep;
                        status_index <= 2'd0;
                        state <= STATE_STATUS;
                    end else if (pick_found) begin
                        turn <= pick;
                        meas_ready <= 4'b0001 << pick;
                        state <= STATE_TAKE;
                    end
                end
                STATE_TAKE: begin
                    if (meas_ready != 4'd0) begin
                        meas_ready <= 4'd0;
                    end else if (word_moved ? !word_last : in_record) begin
                        meas_ready <= 4'b0001 << turn;
                    end else begin
                        state <= STATE_PICK;
                    end
                end
                default: begin
                    status_index <= status_index + 2'd1;
                    if (status_index == 2'd2) begin
                        status_epoch <= status_epoch + 12'd1;
                        record_keep <= 1'b0;
                        state <= STATE_PICK;
                    end
                end
            endcase
        end
    end

    // FIFO WRITES
    // The write pointer is published only after the last word of a record, so
    // the host side never sees part of one. A host-side reset empties the FIFO.
    logic        write_now;
    logic        last_now;
    logic [31:0] write_data;
    logic [8:0]  rptr_decoded;

    always_comb begin
        write_now = 1'b0;
        last_now = 1'b0;
        write_data = word_data;
        if (state == STATE_STATUS) begin
            write_now = record_keep;
            last_now = (status_index == 2'd2);
            case (status_index)
                2'd0:    write_data = {8'hA5, 2'b01, 10'd0, status_epoch};
                2'd1:    write_data = {packets_dropped, records_dropped};
                default: write_data = {29'd0, status_adc_reset, status_host_reset, status_overflow};
            endcase
        end else if (header) begin
            write_now = header_keep;
            last_now = word_last;
            write_data = {word_data[31:22], turn, word_data[19:0]};
        end else if (word_moved) begin
            write_now = record_keep;
            last_now = word_last;
        end
        if (host_in_reset) begin
            write_now = 1'b0;
        end
    end

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            rptr_decoded[i] = ^(rptr_gray_sync >> i);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= 1'b0;
            fa_addr <= 8'd0;
            fa_din <= 32'd0;
            wptr <= 9'd0;
            rptr <= 9'd0;
            commit <= 1'b0;
            wptr_gray <= 9'd0;
        end else begin
            fifo_write <= write_now;
            rptr <= rptr_decoded;
            if (write_now) begin
                fa_addr <= wptr[7:0];
                fa_din <= write_data;
            end

            if (host_in_reset) begin
                wptr <= 9'd0;
                commit <= 1'b0;
                wptr_gray <= 9'd0;
            end else begin
                if (write_now) begin
                    wptr <= wptr + 9'd1;
                end
                commit <= write_now && last_now;
                if (commit) begin
                    wptr_gray <= wptr ^ (wptr >> 1);
                end
            end
        end
    end

    // PHASE RECORD
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 2'd0;
            tracking <= 1'b0;
            tb_phase <= 64'd0;
            tb_phase_valid <= 1'b0;
        end else begin
            tb_phase_valid <= 1'b0;
            if (header) begin
                word_index <= 2'd1;
                tracking <= word_data[16];
                tb_phase[63:48] <= {turn, word_data[19:17], word_data[15:13], word_data[7:0]};
            end else if (word_moved) begin
                if (word_index != 2'd3) begin
                    word_index <= word_index + 2'd1;
                end
                if (word_index == 2'd1) begin
                    tb_phase[31:0] <= word_data;
                end
                if (word_index == 2'd2) begin
                    tb_phase[47:32] <= word_data[31:16];
                    tb_phase_valid <= tracking;
                end
            end
        end
    end

endmodule
