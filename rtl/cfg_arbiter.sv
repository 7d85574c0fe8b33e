// Arbiter and sequencer for the four cluster configuration buses.
module cfg_arbiter (
    input  logic         clk,
    input  logic         rst_n,

    // Decoder bursts
    input  logic         burst_valid,
    output logic         burst_ready,
    input  logic [15:0]  burst_address,
    input  logic [1:0]   burst_last,
    input  logic         burst_broadcast,
    input  logic [1:0]   burst_cluster,
    input  logic [127:0] burst_data,

    // Interpolator aid pairs
    input  logic         aid_valid,
    output logic         aid_ready,
    input  logic [4:0]   aid_beam,
    input  logic [63:0]  aid_data,

    // Stop-all broadcast
    input  logic         stop_request,

    // Cluster buses
    output logic [3:0]   cfg_valid,
    input  logic [3:0]   cfg_ready,
    output logic [11:0]  cfg_addr,
    output logic [31:0]  cfg_data
);

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        SEND,
        ADVANCE
    } state_t;

    typedef enum logic [1:0] {
        GRANT_DECODER,
        GRANT_AID,
        GRANT_STOP
    } grant_t;

    localparam logic [11:0] BEAM_STOP = 12'h009;
    localparam logic [11:0] AID_BASE = 12'h100;

    state_t     state;
    grant_t     grant;
    grant_t     last_grant;
    logic [1:0] cluster_index;
    logic [1:0] word_index;
    logic       stop_pending;

    // ROUND ROBIN
    logic   request_decoder;
    logic   request_aid;
    logic   request_stop;
    logic   request_any;
    grant_t next_grant;

    assign request_decoder = burst_valid;
    assign request_aid = aid_valid;
    assign request_stop = stop_pending;
    assign request_any = request_decoder | request_aid | request_stop;

    always_comb begin
        next_grant = GRANT_DECODER;
        case (last_grant)
            GRANT_DECODER: begin
                if (request_aid) begin
                    next_grant = GRANT_AID;
                end else if (request_stop) begin
                    next_grant = GRANT_STOP;
                end else begin
                    next_grant = GRANT_DECODER;
                end
            end
            GRANT_AID: begin
                if (request_stop) begin
                    next_grant = GRANT_STOP;
                end else if (request_decoder) begin
                    next_grant = GRANT_DECODER;
                end else begin
                    next_grant = GRANT_AID;
                end
            end
            default: begin
                if (request_decoder) begin
                    next_grant = GRANT_DECODER;
                end else if (request_aid) begin
                    next_grant = GRANT_AID;
                end else begin
                    next_grant = GRANT_STOP;
                end
            end
        endcase
    end

    // FIRST CLUSTER OF A GRANT
    logic [1:0] first_cluster;

    always_comb begin
        case (next_grant)
            GRANT_DECODER: first_cluster = burst_broadcast ? 2'd0 : burst_cluster;
            GRANT_AID: first_cluster = aid_beam[4:3];
            default: first_cluster = 2'd0;
        endcase
    end

    // CURRENT MOVE
    logic [16:0] burst_word_address;
    logic [11:0] move_address;
    logic [31:0] move_data;
    logic        move_skip;

    assign burst_word_address = {1'b0, burst_address} + 17'(word_index);

    // Cluster addresses have 12 bits, so a burst word beyond them is not sent
    always_comb begin
        move_skip = 1'b0;
        case (grant)
            GRANT_DECODER: begin
                move_address = burst_word_address[11:0];
                move_data = burst_data[32 * word_index +: 32];
                move_skip = burst_word_address[16:12] != 5'd0;
            end
            GRANT_AID: begin
                move_address = AID_BASE | {8'd0, aid_beam[2:0], word_index[0]};
                move_data = word_index[0] ? aid_data[63:32] : aid_data[31:0];
            end
            default: begin
                move_address = BEAM_STOP;
                move_data = 32'h0000_00FF;
            end
        endcase
    end

    // END OF GRANT
    logic word_last;
    logic cluster_last;
    logic grant_done;

    always_comb begin
        case (grant)
            GRANT_DECODER: begin
                word_last = word_index == burst_last;
                cluster_last = !burst_broadcast || cluster_index == 2'd3;
            end
            GRANT_AID: begin
                word_last = word_index[0];
                cluster_last = 1'b1;
            end
            default: begin
                word_last = 1'b1;
                cluster_last = cluster_index == 2'd3;
            end
        endcase
    end

    assign grant_done = state == ADVANCE && word_last && cluster_last;
    assign burst_ready = grant_done && grant == GRANT_DECODER;
    assign aid_ready = grant_done && grant == GRANT_AID;

    // SEQUENCER
    logic moved;

    assign moved = |(cfg_valid & cfg_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            grant <= GRANT_DECODER;
            last_grant <= GRANT_STOP;
            cluster_index <= 2'd0;
            word_index <= 2'd0;
            cfg_valid <= 4'd0;
            cfg_addr <= '0;
            cfg_data <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_any) begin
                        state <= LOAD;
                        grant <= next_grant;
                        cluster_index <= first_cluster;
                        word_index <= 2'd0;
                    end
                end
                LOAD: begin
                    cfg_addr <= move_address;
                    cfg_data <= move_data;
                    if (move_skip) begin
                        state <= ADVANCE;
                    end else begin
                        state <= SEND;
                        cfg_valid[cluster_index] <= 1'b1;
                    end
                end
                SEND: begin
                    if (moved) begin
                        state <= ADVANCE;
                        cfg_valid <= 4'd0;
                    end
                end
                ADVANCE: begin
                    if (!word_last) begin
                        state <= LOAD;
                        word_index <= word_index + 2'd1;
                    end else if (!cluster_last) begin
                        state <= LOAD;
                        word_index <= 2'd0;
                        cluster_index <= cluster_index + 2'd1;
                    end else begin
                        state <= IDLE;
                        last_grant <= grant;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // A stop request that arrives during a stop-all broadcast starts another one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_pending <= 1'b0;
        end else if (stop_request) begin
            stop_pending <= 1'b1;
        end else if (state == IDLE && request_any && next_grant == GRANT_STOP) begin
            stop_pending <= 1'b0;
        end
    end

endmodule
