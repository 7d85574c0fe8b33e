// Cluster configuration registers and the cfg write handshake.
module cluster_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cfg_valid_q,
    input  logic [11:0] cfg_addr_q,
    input  logic [31:0] cfg_data_q,
    output logic        cfg_ready,

    input  logic        engine_busy_next,   // loop-state memory held in the next cycle

    output logic [3:0]  dump_shift,
    output logic [20:0] gain1,
    output logic [20:0] gain2,
    output logic [20:0] gain3,
    output logic [20:0] gainf,
    output logic [20:0] gainc,
    output logic [31:0] code_nominal,
    output logic [15:0] chip_ratio,
    output logic [79:0] seed_flat,

    output logic        start_write,
    output logic        stop_write,
    output logic [7:0]  beam_bits,

    output logic        aid_write,
    output logic [2:0]  aid_beam,
    output logic [63:0] aid_word
);

    // HANDSHAKE
    // The port registers show a word one cycle after it moved, so ready_seen
    // keeps the ready value of that cycle. The top leaves an idle cycle after
    // every move, which covers the cycle in which cfg_ready is still high.
    logic       ready_seen;
    logic [1:0] started;
    logic       accept;
    logic       aid_address;
    logic       ready_next;

    assign accept = cfg_valid_q & ready_seen;
    assign aid_address = (cfg_addr_q[11:4] == 8'h10);

    // While the engine holds the loop-state memory, a word waits until its
    // address is known, and aid words wait until the walk ends.
    always_comb begin
        if (!started[1]) begin
            ready_next = 1'b0;
        end else if (!engine_busy_next) begin
            ready_next = 1'b1;
        end else begin
            ready_next = cfg_valid_q & ~accept & ~aid_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 2'b00;
            cfg_ready <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            started <= {started[0], 1'b1};
            cfg_ready <= ready_next;
            ready_seen <= cfg_ready;
        end
    end

    // ADDRESS DECODE
    logic write_shift;
    logic write_gain1;
    logic write_gain2;
    logic write_gain3;
    logic write_gainf;
    logic write_gainc;
    logic write_nominal;
    logic write_ratio;
    logic write_seed;
    logic write_aid_lo;
    logic write_aid_hi;

    assign write_shift = accept & (cfg_addr_q == 12'h000);
    assign write_gain1 = accept & (cfg_addr_q == 12'h001);
    assign write_gain2 = accept & (cfg_addr_q == 12'h002);
    assign write_gain3 = accept & (cfg_addr_q == 12'h003);
    assign write_gainf = accept & (cfg_addr_q == 12'h004);
    assign write_gainc = accept & (cfg_addr_q == 12'h005);
    assign write_nominal = accept & (cfg_addr_q == 12'h006);
    assign write_ratio = accept & (cfg_addr_q == 12'h007);
    assign write_seed = accept & (cfg_addr_q[11:3] == 9'h002);
    assign write_aid_lo = accept & aid_address & ~cfg_addr_q[0];
    assign write_aid_hi = accept & aid_address & cfg_addr_q[0];

    assign start_write = accept & (cfg_addr_q == 12'h008);
    assign stop_write = accept & (cfg_addr_q == 12'h009);
    assign beam_bits = cfg_data_q[7:0];

    // LOOP REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_shift <= 4'd0;
            gain1 <= 21'd0;
            gain2 <= 21'd0;
            gain3 <= 21'd0;
            gainf <= 21'd0;
            gainc <= 21'd0;
            code_nominal <= 32'h4000_0000;
            chip_ratio <= 16'd0;
        end else begin
            if (write_shift) begin
                dump_shift <= cfg_data_q[3:0];
            end
            if (write_gain1) begin
                gain1 <= cfg_data_q[20:0];
            end
            if (write_gain2) begin
                gain2 <= cfg_data_q[20:0];
            end
            if (write_gain3) begin
                gain3 <= cfg_data_q[20:0];
            end
            if (write_gainf) begin
                gainf <= cfg_data_q[20:0];
            end
            if (write_gainc) begin
                gainc <= cfg_data_q[20:0];
            end
            if (write_nominal) begin
                code_nominal <= cfg_data_q;
            end
            if (write_ratio) begin
                chip_ratio <= cfg_data_q[15:0];
            end
        end
    end

    // SEEDS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_flat <= 80'd0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (write_seed && cfg_addr_q[2:0] == b[2:0]) begin
                    seed_flat[10*b +: 10] <= cfg_data_q[9:0];
                end
            end
        end
    end

    // AID PAIR
    // AID_HI of another beam, or with no low half held, is dropped and
    // leaves the held half in place.
    logic        low_held;
    logic [2:0]  low_beam;
    logic [31:0] low_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_held <= 1'b0;
            low_beam <= 3'd0;
            low_word <= 32'd0;
        end else if (write_aid_lo) begin
            low_held <= 1'b1;
            low_beam <= cfg_addr_q[3:1];
            low_word <= cfg_data_q;
        end else if (aid_write) begin
            low_held <= 1'b0;
        end
    end

    assign aid_write = write_aid_hi & low_held & (low_beam == cfg_addr_q[3:1]);
    assign aid_beam = low_beam;
    assign aid_word = {cfg_data_q, low_word};

endmodule
