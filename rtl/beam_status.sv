// Per-beam tracking, loop-state, history and aid bits of the cluster.
module beam_status (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       dump_done,
    input  logic       start_write,
    input  logic       stop_write,
    input  logic [7:0] beam_bits,

    input  logic       aid_write,
    input  logic [2:0] aid_beam,
    input  logic       aid_parity,

    input  logic       beam_done,      // walk has finished a beam
    input  logic [2:0] walk_beam,
    input  logic       walk_parity,
    input  logic       walk_tracked,   // loop state and history were written

    output logic [7:0] tracking,
    output logic [7:0] state_valid,
    output logic [7:0] history_ok,     // depth of 3 or more
    output logic [7:0] load_start,
    output logic [7:0] start_live,     // starting at the next load and not stopped since
    output logic [7:0] started,        // started at the last load
    output logic [7:0] aid_written0,
    output logic [7:0] aid_written1
);

    logic [7:0] armed;
    logic [7:0] start_stopped;
    logic [4:0] depth [8];
    logic [7:0] stop_bits;
    logic [7:0] start_bits;
    logic [7:0] load_now;

    assign stop_bits = stop_write ? beam_bits : 8'd0;
    assign start_bits = start_write ? beam_bits : 8'd0;
    assign start_live = load_start & ~start_stopped;
    assign load_now = dump_done ? start_live : 8'd0;

    // START AND STOP
    // A start is taken at the next dump and loads at the one after. A stop
    // cancels a start that is armed or waiting for its load, but load_start
    // is held, so the datapath still reloads phase, code and seed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 8'd0;
            load_start <= 8'd0;
            start_stopped <= 8'd0;
            tracking <= 8'd0;
            started <= 8'd0;
        end else begin
            if (dump_done) begin
                armed <= start_bits;
                load_start <= armed;
                start_stopped <= stop_bits;
            end else begin
                armed <= (armed | start_bits) & ~stop_bits;
                start_stopped <= start_stopped | stop_bits;
            end
            tracking <= (tracking | load_now) & ~stop_bits;

            // The walk right after the load still sees sums of the old NCO words.
            if (dump_done) begin
                started <= load_now & ~stop_bits;
            end else begin
                started <= started & ~stop_bits;
            end
        end
    end

    // LOOP STATE AND HISTORY DEPTH
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_valid <= 8'd0;
            for (int b = 0; b < 8; b++) begin
                depth[b] <= 5'd0;
            end
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (stop_bits[b] || load_now[b]) begin
                    state_valid[b] <= 1'b0;
                    depth[b] <= 5'd0;
                end else if (beam_done && walk_tracked && walk_beam == b[2:0] && tracking[b]) begin
                    state_valid[b] <= 1'b1;
                    if (depth[b] != 5'd31) begin
                        depth[b] <= depth[b] + 5'd1;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            history_ok[b] = (depth[b] >= 5'd3);
        end
    end

    // AID WRITTEN
    // An aid write and the walk never touch the same parity in one cycle,
    // because aid words wait while the walk runs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aid_written0 <= 8'd0;
            aid_written1 <= 8'd0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (aid_write && aid_beam == b[2:0] && !aid_parity) begin
                    aid_written0[b] <= 1'b1;
                end else if (beam_done && walk_beam == b[2:0] && !walk_parity) begin
                    aid_written0[b] <= 1'b0;
                end
                if (aid_write && aid_beam == b[2:0] && aid_parity) begin
                    aid_written1[b] <= 1'b1;
                end else if (beam_done && walk_beam == b[2:0] && walk_parity) begin
                    aid_written1[b] <= 1'b0;
                end
            end
        end
    end

endmodule
