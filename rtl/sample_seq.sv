// Sample and epoch sequencer for the cluster slot groups.
module sample_seq (
    input  logic clk,
    input  logic rst_n,
    input  logic tb_epoch,
    input  logic sample_ready,
    output logic smp_valid,
    output logic cluster_epoch,
    output logic epoch_pulse
);

    logic       epoch_port;    // tb_epoch port register
    logic       epoch_pending;
    logic [1:0] spacing;       // cycles until the next group may start
    logic       group_free;
    logic       epoch_wanted;

    assign group_free = spacing == 2'd0;
    assign epoch_wanted = epoch_port | epoch_pending;

    // EPOCH PORT AND DISTRIBUTION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_port <= 1'b0;
            epoch_pulse <= 1'b0;
        end else begin
            epoch_port <= tb_epoch;
            epoch_pulse <= epoch_port;
        end
    end

    // SLOT GROUPS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
            cluster_epoch <= 1'b0;
            epoch_pending <= 1'b0;
            spacing <= 2'd0;
        end else begin
            smp_valid <= group_free & sample_ready;
            cluster_epoch <= group_free & epoch_wanted;
            epoch_pending <= epoch_wanted & ~group_free;
            if (group_free && (sample_ready || epoch_wanted)) begin
                spacing <= 2'd3;
            end else if (!group_free) begin
                spacing <= spacing - 2'd1;
            end
        end
    end

endmodule
