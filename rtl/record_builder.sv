// Seven-word measurement record of one beam on the meas port.
module record_builder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        meas_ready_q,
    output logic        meas_valid,
    output logic [31:0] meas_data,
    output logic        meas_last,
    output logic        record_done,

    input  logic [2:0]  beam,
    input  logic        tracking,
    input  logic        slip,
    input  logic        overflow,
    input  logic        aid_missing,
    input  logic        history_valid,
    input  logic [11:0] epoch,
    input  logic [47:0] measured,
    input  logic [15:0] sample_count,
    input  logic [15:0] prompt_i,
    input  logic [15:0] prompt_q,
    input  logic [15:0] phase_error,
    input  logic [15:0] code_error,
    input  logic [31:0] freq,
    input  logic [9:0]  lfsr,
    input  logic [5:0]  code_phase,
    input  logic [15:0] offset
);

    logic [2:0]  index;
    logic        valid_seen;
    logic        moved;
    logic [2:0]  next_index;
    logic [31:0] next_word;

    // meas_ready_q shows the cycle before, so a word has moved when it was
    // shown then and ready was high. The top keeps ready low in the cycle
    // after a move, so the old word is not taken twice.
    assign moved = meas_ready_q & valid_seen;
    assign record_done = moved & (index == 3'd6);
    assign next_index = start ? 3'd0 : index + 3'd1;

    // WORDS
    always_comb begin
        case (next_index)
            3'd0:    next_word = {8'hA5, 2'b00, 2'b00, beam, tracking, slip, overflow, aid_missing, history_valid, epoch};
            3'd1:    next_word = measured[31:0];
            3'd2:    next_word = {measured[47:32], sample_count};
            3'd3:    next_word = {prompt_i, prompt_q};
            3'd4:    next_word = {phase_error, code_error};
            3'd5:    next_word = freq;
            default: next_word = {lfsr, code_phase, offset};
        endcase
    end

    // HANDSHAKE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 3'd0;
            valid_seen <= 1'b0;
            meas_valid <= 1'b0;
            meas_data <= 32'd0;
            meas_last <= 1'b0;
        end else begin
            valid_seen <= meas_valid;
            if (start || (moved && index != 3'd6)) begin
                index <= next_index;
                meas_valid <= 1'b1;
                meas_data <= next_word;
                meas_last <= (next_index == 3'd6);
            end else if (moved) begin
                meas_valid <= 1'b0;
                meas_last <= 1'b0;
            end
        end
    end

endmodule
