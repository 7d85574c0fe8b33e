// Dynamics interpolator: knot tables and the per-epoch aid pass over all beams.
module dyn_interp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        epoch_pulse,
    input  logic [31:0] knot_epoch0,
    input  logic [3:0]  knot_shift,
    input  logic [31:0] knot_samples,
    input  logic [31:0] aid_enable,

    input  logic        tw_valid,
    output logic        tw_ready,
    input  logic        tw_table,
    input  logic [7:0]  tw_addr,
    input  logic [63:0] tw_data,

    output logic        aid_valid,
    input  logic        aid_ready,
    output logic [4:0]  aid_beam,
    output logic [63:0] aid_data,

    output logic        t0_men,
    output logic        t0_wen,
    output logic        t0_ren,
    output logic [7:0]  t0_addr,
    output logic [63:0] t0_din,
    input  logic [63:0] t0_dout,

    output logic        t1_men,
    output logic        t1_wen,
    output logic        t1_ren,
    output logic [7:0]  t1_addr,
    output logic [63:0] t1_din,
    input  logic [63:0] t1_dout
);

    // A pass starts at every epoch strobe and computes the aids that load at the
    // end of the next epoch. Per beam the multiplier runs six groups, each a sum
    // of products resolved to a 48-bit result:
    //   slope1 = rate1 * knot_samples >>> 16   (low half of the multiplier, then high half)
    //   slope0 = rate0 * knot_samples >>> 16
    //   doppler = (doppler0 << 16) + h10 slope0 + h01 (doppler1 - doppler0) + h11 slope1
    //   rate    = (rate0 << 16) + u (rate1 - rate0)
    // which equal the Hermite and linear forms exactly because h00 + h01 = 2^16.
    // slope0 is not stored: it goes from the resolver straight into the first
    // Doppler product.

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_TIME,
        PHASE_RANGE,
        PHASE_RUN,
        PHASE_RESOLVE_LOW,
        PHASE_RESOLVE_HIGH,
        PHASE_BASIS
    } phase_t;

    typedef enum logic [2:0] {
        GROUP_SQUARE,
        GROUP_CUBE,
        GROUP_SLOPE1_LOW,
        GROUP_SLOPE1,
        GROUP_SLOPE0_LOW,
        GROUP_SLOPE0,
        GROUP_DOPPLER,
        GROUP_RATE
    } group_t;

    phase_t      phase;
    group_t      group;
    logic [1:0]  product;               // product within the group
    logic [2:0]  chunk;                 // multiplier nibbles left after this one
    logic [4:0]  beam;
    logic        more_beams;            // another enabled beam follows the current one
    logic [31:0] target_epoch;          // epoch number + 2, the epoch that this pass serves

    logic        fetch_issue0;          // knot reads: word j, then word j + 1
    logic        fetch_issue1;
    logic        fetch_capture0;
    logic        fetch_capture1;
    logic        fetch_step;
    logic        fetch_table;
    logic [3:0]  fetch_row;

    // Datapath registers, on the gated clock
    logic [31:0] offset;                // t
    logic [3:0]  knot_index;            // j
    logic [15:0] u;
    logic [17:0] h01;
    logic [17:0] h10;
    logic [17:0] h11;
    logic [47:0] slope1;
    logic [63:0] knot0;                 // {rate0, doppler0}
    logic [32:0] doppler_step;          // doppler1 - doppler0
    logic [32:0] rate_step;             // rate1 - rate0
    logic [31:0] beam_samples;          // KNOT_SAMPLES as taken for the current beam
    logic [63:0] capture0;              // table read data
    logic [63:0] capture1;

    logic        datapath_clk;
    logic        datapath_enable;

    assign datapath_enable = (phase != PHASE_IDLE) | fetch_issue0 | fetch_issue1 | fetch_capture0 | fetch_capture1
                             | fetch_step;

    // Open in reset, so that the flops behind it are cleared even when the
    // synchronised reset powers up low and never falls.
    cpt_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (datapath_enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (datapath_clk)
    );

    // PASS RANGE
    logic [31:0] knot_whole;
    logic [15:0] u_next;
    logic        in_range;

    always_comb begin
        knot_whole = offset >> knot_shift;
        u_next = offset[15:0] << (5'd16 - {1'b0, knot_shift});
        in_range = !offset[31] && (knot_whole[31:4] == 28'd0) && (knot_whole[3:0] != 4'd15);
    end

    // NEXT ENABLED BEAM
    logic        later_found;
    logic [4:0]  later_beam;

    always_comb begin
        later_found = 1'b0;
        later_beam = 5'd0;
        for (int n = 31; n >= 0; n--) begin
            if (aid_enable[n] && (phase == PHASE_RANGE || n > beam)) begin
                later_found = 1'b1;
                later_beam = 5'(n);
            end
        end
    end

    // SEQUENCE CONTROL
    logic        output_free;
    logic        last_chunk;
    logic        last_product;
    logic        resolve_proceed;
    logic        group_next_now;        // resolve_high loads the next group at once
    group_t      group_after;

    assign output_free = !aid_valid || aid_ready;
    assign last_chunk = (chunk == 3'd0);
    assign last_product = (group == GROUP_DOPPLER) ? (product == 2'd2) : 1'b1;
    assign resolve_proceed = (group != GROUP_DOPPLER) || output_free;

    always_comb begin
        case (group)
            GROUP_SQUARE:     group_after = GROUP_CUBE;
            GROUP_CUBE:       group_after = GROUP_SLOPE1_LOW;
            GROUP_SLOPE1_LOW: group_after = GROUP_SLOPE1;
            GROUP_SLOPE1:     group_after = GROUP_SLOPE0_LOW;
            GROUP_SLOPE0_LOW: group_after = GROUP_SLOPE0;
            GROUP_SLOPE0:     group_after = GROUP_DOPPLER;
            GROUP_DOPPLER:    group_after = GROUP_RATE;
            default:          group_after = GROUP_SLOPE1_LOW;
        endcase
        group_next_now = (group != GROUP_CUBE) && !(group == GROUP_RATE && !more_beams);
    end

    // MULTIPLIER CONTROL
    logic        load_product;
    logic        load_group;
    logic        accumulate;
    logic        top_signed;
    logic        resolve_low;
    group_t      load_target;
    logic [1:0]  load_index;

    always_comb begin
        accumulate = (phase == PHASE_RUN);
        top_signed = (group == GROUP_DOPPLER) && last_chunk;
        resolve_low = (phase == PHASE_RESOLVE_LOW) && resolve_proceed;
        load_product = 1'b0;
        load_group = 1'b0;
        load_target = group;
        load_index = 2'd0;
        case (phase)
            PHASE_RANGE: begin
                load_product = in_range && (aid_enable != 32'd0);
                load_group = load_product;
                load_target = GROUP_SQUARE;
            end
            PHASE_RUN: begin
                load_product = last_chunk && !last_product;
                load_index = product + 2'd1;
            end
            PHASE_RESOLVE_HIGH: begin
                load_product = group_next_now;
                load_group = group_next_now;
                load_target = group_after;
            end
            PHASE_BASIS: begin
                load_product = 1'b1;
                load_group = 1'b1;
                load_target = GROUP_SLOPE1_LOW;
            end
            default: begin
            end
        endcase
    end

    // OPERANDS
    logic [63:0] knot1;                 // {rate1, doppler1} of the current beam
    logic [47:0] result;
    logic [47:0] operand_a;
    logic [19:0] operand_b;
    logic [47:0] addend;

    assign knot1 = beam[4] ? capture1 : capture0;

    always_comb begin
        operand_a = 48'd0;
        operand_b = 20'd0;
        addend = 48'd0;
        case (load_target)
            GROUP_SQUARE: begin
                operand_a = {32'd0, u_next};
                operand_b = {4'd0, u_next};
            end
            GROUP_CUBE: begin
                operand_a = {32'd0, result[31:16]};
                operand_b = {4'd0, u};
            end
            GROUP_SLOPE1_LOW: begin
                operand_a = {{16{knot1[63]}}, knot1[63:32]};
                operand_b = {4'd0, beam_samples[15:0]};
            end
            GROUP_SLOPE1: begin
                operand_a = {{16{knot1[63]}}, knot1[63:32]};
                operand_b = {4'd0, beam_samples[31:16]};
                addend = {{16{result[47]}}, result[47:16]};
            end
            GROUP_SLOPE0_LOW: begin
                operand_a = {{16{knot0[63]}}, knot0[63:32]};
                operand_b = {4'd0, beam_samples[15:0]};
            end
            GROUP_SLOPE0: begin
                operand_a = {{16{knot0[63]}}, knot0[63:32]};
                operand_b = {4'd0, beam_samples[31:16]};
                addend = {{16{result[47]}}, result[47:16]};
            end
            GROUP_DOPPLER: begin
                addend = {knot0[31:0], 16'd0};
                case (load_index)
                    2'd0: begin
                        operand_a = result;
                        operand_b = {{2{h10[17]}}, h10};
                    end
                    2'd1: begin
                        operand_a = {{15{doppler_step[32]}}, doppler_step};
                        operand_b = {{2{h01[17]}}, h01};
                    end
                    default: begin
                        operand_a = slope1;
                        operand_b = {{2{h11[17]}}, h11};
                    end
                endcase
            end
            default: begin
                operand_a = {{15{rate_step[32]}}, rate_step};
                operand_b = {4'd0, u};
                addend = {knot0[63:32], 16'd0};
            end
        endcase
    end

    interp_mult u_mult (
        .clk          (datapath_clk),
        .rst_n        (rst_n),
        .load_product (load_product),
        .operand_a    (operand_a),
        .operand_b    (operand_b),
        .load_group   (load_group),
        .addend       (addend),
        .accumulate   (accumulate),
        .top_signed   (top_signed),
        .resolve_low  (resolve_low),
        .result       (result)
    );

    // SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            group <= GROUP_SQUARE;
            product <= 2'd0;
            chunk <= 3'd0;
            beam <= 5'd0;
            more_beams <= 1'b0;
            target_epoch <= 32'd2;
        end else if (epoch_pulse) begin
            // A pass still running at the strobe is abandoned, so that no aid
            // reaches a cluster in the epoch after the one it was meant for.
            phase <= PHASE_TIME;
            target_epoch <= target_epoch + 32'd1;
        end else begin
            if (load_product) begin
                group <= load_target;
                product <= load_index;
                chunk <= (load_target == GROUP_DOPPLER) ? 3'd4 : 3'd3;
            end else if (accumulate) begin
                chunk <= chunk - 3'd1;
            end

            case (phase)
                PHASE_TIME: begin
                    phase <= PHASE_RANGE;
                end
                PHASE_RANGE: begin
                    beam <= later_beam;
                    phase <= phase_t'(load_product ? PHASE_RUN : PHASE_IDLE);
                end
                PHASE_RUN: begin
                    if (last_chunk && last_product) begin
                        phase <= PHASE_RESOLVE_LOW;
                    end
                end
                PHASE_RESOLVE_LOW: begin
                    if (resolve_proceed) begin
                        phase <= PHASE_RESOLVE_HIGH;
                    end
                end
                PHASE_RESOLVE_HIGH: begin
                    if (group == GROUP_DOPPLER) begin
                        beam <= later_beam;
                        more_beams <= later_found;
                    end
                    if (group == GROUP_CUBE) begin
                        phase <= PHASE_BASIS;
                    end else if (group_next_now) begin
                        phase <= PHASE_RUN;
                    end else begin
                        phase <= PHASE_IDLE;
                    end
                end
                PHASE_BASIS: begin
                    phase <= PHASE_RUN;
                end
                default: begin
                end
            endcase
        end
    end

    // PASS SETUP AND BASIS
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 32'd0;
            knot_index <= 4'd0;
            u <= 16'd0;
            h01 <= 18'd0;
            h10 <= 18'd0;
            h11 <= 18'd0;
            slope1 <= 48'd0;
            beam_samples <= 32'd0;
        end else begin
            // The slopes read KNOT_SAMPLES in four groups; each beam's aid
            // takes it once, when the beam is chosen, and uses that copy.
            if (phase == PHASE_RANGE || (phase == PHASE_RESOLVE_HIGH && group == GROUP_DOPPLER)) begin
                beam_samples <= knot_samples;
            end
            if (phase == PHASE_TIME) begin
                offset <= target_epoch - knot_epoch0;
            end
            if (phase == PHASE_RANGE) begin
                knot_index <= knot_whole[3:0];
                u <= u_next;
            end
            // h11 = u3 - u2, then h01 = u2 - 2 h11 and h10 = u - u2 + h11
            if (phase == PHASE_RESOLVE_HIGH && group == GROUP_SQUARE) begin
                h01 <= {2'd0, result[31:16]};
                h10 <= {2'd0, u} - {2'd0, result[31:16]};
            end
            if (phase == PHASE_RESOLVE_HIGH && group == GROUP_CUBE) begin
                h11 <= {2'd0, result[31:16]} - h01;
            end
            if (phase == PHASE_BASIS) begin
                h01 <= h01 - {h11[16:0], 1'b0};
                h10 <= h10 + h11;
            end
            if (phase == PHASE_RESOLVE_HIGH && group == GROUP_SLOPE1) begin
                slope1 <= result;
            end
        end
    end

    // AID OUTPUT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aid_valid <= 1'b0;
            aid_beam <= 5'd0;
            aid_data <= 64'd0;
        end else if (epoch_pulse) begin
            aid_valid <= 1'b0;
        end else begin
            if (aid_valid && aid_ready) begin
                aid_valid <= 1'b0;
            end
            if (phase == PHASE_RESOLVE_HIGH && group == GROUP_DOPPLER) begin
                aid_data[31:0] <= result[47:16];
                aid_beam <= beam;
            end
            if (phase == PHASE_RESOLVE_HIGH && group == GROUP_RATE) begin
                aid_data[63:32] <= result[47:16];
                aid_valid <= 1'b1;
            end
        end
    end

    // KNOT FETCH
    // Reads of the next beam start once the current beam has loaded its last
    // knot operand, at the end of its Doppler group. Word j + 1 stays in the
    // table's capture register and word j moves to knot0.
    logic fetch_request;

    assign fetch_request = (phase == PHASE_RANGE && load_product)
                           || (phase == PHASE_RESOLVE_HIGH && group == GROUP_DOPPLER && later_found);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_issue0 <= 1'b0;
            fetch_issue1 <= 1'b0;
            fetch_capture0 <= 1'b0;
            fetch_capture1 <= 1'b0;
            fetch_step <= 1'b0;
            fetch_table <= 1'b0;
            fetch_row <= 4'd0;
        end else if (epoch_pulse) begin
            fetch_issue0 <= 1'b0;
            fetch_issue1 <= 1'b0;
            fetch_capture0 <= 1'b0;
            fetch_capture1 <= 1'b0;
            fetch_step <= 1'b0;
        end else begin
            fetch_issue0 <= fetch_request;
            fetch_issue1 <= fetch_issue0;
            fetch_capture0 <= fetch_issue1;
            fetch_capture1 <= fetch_capture0;
            fetch_step <= fetch_capture1;
            if (fetch_request) begin
                fetch_table <= later_beam[4];
                fetch_row <= later_beam[3:0];
            end
        end
    end

    // KNOT DIFFERENCES
    // Prefix adders, since the knot select already takes most of the cycle
    logic [32:0] doppler_difference;
    logic [32:0] rate_difference;

    prefix_adder #(
        .WIDTH(33)
    ) u_doppler_difference (
        .a({knot1[31], knot1[31:0]}),
        .b(~{knot0[31], knot0[31:0]}),
        .carry_in(1'b1),
        .sum(doppler_difference),
        .carry_out()
    );

    prefix_adder #(
        .WIDTH(33)
    ) u_rate_difference (
        .a({knot1[63], knot1[63:32]}),
        .b(~{knot0[63], knot0[63:32]}),
        .carry_in(1'b1),
        .sum(rate_difference),
        .carry_out()
    );

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture0 <= 64'd0;
            capture1 <= 64'd0;
            knot0 <= 64'd0;
            doppler_step <= 33'd0;
            rate_step <= 33'd0;
        end else begin
            if ((fetch_capture0 || fetch_capture1) && !fetch_table) begin
                capture0 <= t0_dout;
            end
            if ((fetch_capture0 || fetch_capture1) && fetch_table) begin
                capture1 <= t1_dout;
            end
            if (fetch_capture1) begin
                knot0 <= fetch_table ? capture1 : capture0;
            end
            // The differences are registered because a 33-bit subtract in front
            // of the multiplicand register leaves too little of the cycle.
            if (fetch_step) begin
                doppler_step <= doppler_difference;
                rate_step <= rate_difference;
            end
        end
    end

    // TABLE PORTS
    // Host knot writes wait only in the two cycles in which a knot read is
    // issued. Reads and writes never share a cycle, so one address and one data
    // register serve both tables.
    logic [7:0]  table_addr;
    logic [63:0] table_din;
    logic        reading;
    logic        writing;
    logic        read0;
    logic        read1;
    logic        write0;
    logic        write1;

    assign tw_ready = !fetch_issue0 && !fetch_issue1;
    assign reading = fetch_issue0 || fetch_issue1;
    assign writing = tw_valid && tw_ready;
    assign read0 = reading && !fetch_table;
    assign read1 = reading && fetch_table;
    assign write0 = writing && !tw_table;
    assign write1 = writing && tw_table;

    assign t0_addr = table_addr;
    assign t0_din = table_din;
    assign t1_addr = table_addr;
    assign t1_din = table_din;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t0_men <= 1'b0;
            t0_wen <= 1'b0;
            t0_ren <= 1'b0;
            t1_men <= 1'b0;
            t1_wen <= 1'b0;
            t1_ren <= 1'b0;
            table_addr <= 8'd0;
            table_din <= 64'd0;
        end else begin
            t0_men <= read0 || write0;
            t0_wen <= write0;
            t0_ren <= read0;
            t1_men <= read1 || write1;
            t1_wen <= write1;
            t1_ren <= read1;
            if (reading) begin
                table_addr <= {fetch_row, fetch_issue0 ? knot_index : knot_index + 4'd1};
            end else if (writing) begin
                table_addr <= tw_addr;
                table_din <= tw_data;
            end
        end
    end

endmodule
