// Host packet decoder with staging, check word, drop counter and top registers.
module packet_decoder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         host_in_reset,

    // Inbound words
    input  logic         word_valid,
    input  logic [31:0]  word_data,
    output logic         word_pop,

    // Cluster register bursts
    output logic         burst_valid,
    input  logic         burst_ready,
    output logic [15:0]  burst_address,
    output logic [1:0]   burst_last,      // payload words minus one
    output logic         burst_broadcast,
    output logic [1:0]   burst_cluster,
    output logic [127:0] burst_data,

    // Knot table writes
    output logic         tw_valid,
    input  logic         tw_ready,
    output logic         tw_table,
    output logic [7:0]   tw_addr,
    output logic [63:0]  tw_data,

    // Top registers
    output logic [31:0]  knot_epoch0,
    output logic [3:0]   knot_shift,
    output logic [31:0]  knot_samples,
    output logic [31:0]  aid_enable,
    output logic [15:0]  packets_dropped
);

    typedef enum logic [1:0] {
        COLLECT,
        CHECK,
        ISSUE
    } state_t;

    localparam logic [1:0] TYPE_CLUSTER = 2'd0;
    localparam logic [1:0] TYPE_KNOT = 2'd1;
    localparam logic [1:0] TYPE_TOP = 2'd2;
    localparam logic [1:0] TYPE_UNUSED = 2'd3;

    state_t      state;
    logic [31:0] words [6];   // header, up to four payload words, check word
    logic [2:0]  fill;
    logic [1:0]  item;        // payload word or knot pair being issued
    logic        check_good;

    // HEADER FIELDS
    logic [31:0] header;
    logic        header_sync;
    logic [1:0]  payload_last;
    logic [2:0]  packet_words;
    logic [1:0]  packet_type;

    assign header = words[0];
    assign header_sync = header[31:24] == 8'h5A;
    assign payload_last = header[23:22];
    assign packet_words = {1'b0, payload_last} + 3'd3;
    assign packet_type = header[21:20];

    // CHECK WORD
    logic [31:0] parity;

    always_comb begin
        parity = words[0] ^ words[1] ^ words[2];
        if (packet_words > 3'd3) begin
            parity = parity ^ words[3];
        end
        if (packet_words > 3'd4) begin
            parity = parity ^ words[4];
        end
        if (packet_words > 3'd5) begin
            parity = parity ^ words[5];
        end
    end

    // COLLECT AND HUNT
    logic take_word;
    logic packet_complete;
    logic accept;
    logic drop;
    logic shift_one;
    logic issue_done;

    // After a rescan more words than the packet needs can be staged
    assign packet_complete = fill != 3'd0 && header_sync && fill >= packet_words;
    assign take_word = state == COLLECT && !host_in_reset && (fill == 3'd0 || (header_sync && !packet_complete));
    assign word_pop = take_word & word_valid;

    // A knot packet must carry whole pairs
    assign accept = check_good && packet_type != TYPE_UNUSED && !(packet_type == TYPE_KNOT && !payload_last[0]);
    assign drop = state == CHECK && !host_in_reset && !accept;

    // A dropped packet gives up its header only, so the hunt restarts on the word after it
    assign shift_one = (state == COLLECT && !host_in_reset && fill != 3'd0 && !header_sync) || drop;

    // ISSUE
    logic [31:0] payload;
    logic [16:0] top_address;
    logic [8:0]  knot_index;

    assign payload = words[3'd1 + {1'b0, item}];
    assign top_address = {1'b0, header[15:0]} + 17'(item);
    assign knot_index = header[9:1] + 9'(item[0]);

    assign burst_valid = state == ISSUE && packet_type == TYPE_CLUSTER;
    assign burst_address = header[15:0];
    assign burst_last = payload_last;
    assign burst_broadcast = header[18];
    assign burst_cluster = header[17:16];
    assign burst_data = {words[4], words[3], words[2], words[1]};

    assign tw_valid = state == ISSUE && packet_type == TYPE_KNOT;
    assign tw_table = knot_index[8];
    assign tw_addr = knot_index[7:0];
    assign tw_data = item[0] ? {words[4], words[3]} : {words[2], words[1]};

    always_comb begin
        issue_done = 1'b0;
        case (packet_type)
            TYPE_CLUSTER: issue_done = burst_ready;
            TYPE_KNOT: issue_done = tw_ready && item[0] == payload_last[1];
            default: issue_done = item == payload_last;
        endcase
    end

    // STATE AND STAGING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= COLLECT;
            fill <= 3'd0;
            item <= 2'd0;
            check_good <= 1'b0;
        end else begin
            case (state)
                COLLECT: begin
                    if (host_in_reset) begin
                        fill <= 3'd0;
                    end else if (shift_one) begin
                        fill <= fill - 3'd1;
                    end else if (packet_complete) begin
                        state <= CHECK;
                        check_good <= parity == 32'hFFFF_FFFF;
                    end else if (word_pop) begin
                        fill <= fill + 3'd1;
                    end
                end
                CHECK: begin
                    if (host_in_reset) begin
                        state <= COLLECT;
                        fill <= 3'd0;
                    end else if (accept) begin
                        state <= ISSUE;
                    end else begin
                        state <= COLLECT;
                        fill <= fill - 3'd1;
                    end
                end
                ISSUE: begin
                    if (issue_done) begin
                        state <= COLLECT;
                        fill <= host_in_reset ? 3'd0 : fill - packet_words;
                        item <= 2'd0;
                    end else if (packet_type == TYPE_TOP || (packet_type == TYPE_KNOT && tw_ready)) begin
                        item <= item + 2'd1;
                    end
                end
                default: begin
                    state <= COLLECT;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (word_pop) begin
            words[fill] <= word_data;
        end else if (shift_one) begin
            for (int index = 0; index < 5; index++) begin
                words[index] <= words[index + 1];
            end
        end else if (state == ISSUE && issue_done) begin
            for (int index = 0; index < 3; index++) begin
                if (index + 3 + int'(payload_last) < 6) begin
                    words[index] <= words[index + 3 + int'(payload_last)];
                end
            end
        end
    end

    // TOP REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            knot_epoch0 <= '0;
            knot_shift <= '0;
            knot_samples <= '0;
            aid_enable <= '0;
        end else if (state == ISSUE && packet_type == TYPE_TOP) begin
            case (top_address)
                17'h00000: knot_epoch0 <= payload;
                17'h00001: knot_shift <= payload[3:0];
                17'h00002: knot_samples <= payload;
                17'h00003: aid_enable <= payload;
                default: ;
            endcase
        end
    end

    // DROP COUNTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packets_dropped <= '0;
        end else if (drop && packets_dropped != 16'hFFFF) begin
            packets_dropped <= packets_dropped + 16'd1;
        end
    end

endmodule
