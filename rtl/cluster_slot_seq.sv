// Slot sequencer: turns each sample or epoch strobe into a four-slot group.
module cluster_slot_seq (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        port_valid,        // port register holds a sample
    input  logic        port_epoch,

    output logic        group_start,
    output logic        step,              // NCO rings move
    output logic        advance,           // the beam leaving ring position 2 takes a sample
    output logic [3:0]  slot,              // one-hot
    output logic        closing,           // the current group closes the epoch

    output logic        dump_done,
    output logic [15:0] dump_count
);

    logic        group_sample;
    logic [15:0] count;                    // samples so far minus one

    assign group_start = port_valid | port_epoch;

    // SLOTS
    // A new group can start in slot 3 of the previous one, so its flags are
    // taken at the end of that cycle and slot 3 still sees the old ones.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 4'd0;
            group_sample <= 1'b0;
            closing <= 1'b0;
        end else begin
            slot <= {slot[2:0], group_start};
            if (group_start) begin
                group_sample <= port_valid;
                closing <= port_epoch;
            end
        end
    end

    // The ring steps in the port register cycle and in slots 0 to 2
    assign step = group_start | (|slot[2:0]);
    assign advance = group_start ? port_valid : group_sample;

    // SAMPLE COUNT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'hFFFF;
            dump_count <= 16'd0;
        end else if (port_epoch) begin
            count <= 16'hFFFF;
            dump_count <= count + {15'd0, port_valid};
        end else if (port_valid) begin
            count <= count + 16'd1;
        end
    end

    // DUMP DONE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_done <= 1'b0;
        end else begin
            dump_done <= slot[3] & closing;
        end
    end

endmodule
