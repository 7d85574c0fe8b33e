// Reset and overflow status of the ADC and host crossings, seen from the core side.
module crossing_status (
    input  logic clk,
    input  logic rst_n,
    input  logic adc_side_rst_n,   // ADC reset through a core-side reset synchroniser
    input  logic host_side_rst_n,  // host reset through a core-side reset synchroniser
    input  logic overflow_event,
    output logic host_in_reset,
    output logic status_adc_reset,
    output logic status_host_reset,
    output logic status_overflow,
    output logic stop_request
);

    logic adc_side_up;
    logic adc_side_up_seen;
    logic host_side_up;
    logic host_side_up_seen;
    logic adc_reset_event;
    logic host_reset_event;

    // The reset synchroniser outputs assert asynchronously, so they are resampled here
    cpt_sync_bit #(
        .RESET_VALUE(1'b0)
    ) u_adc_side_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(adc_side_rst_n),
        .q(adc_side_up)
    );

    cpt_sync_bit #(
        .RESET_VALUE(1'b0)
    ) u_host_side_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(host_side_rst_n),
        .q(host_side_up)
    );

    assign host_in_reset = ~host_side_up;

    // Only an assertion seen while the side was up counts, so a release after the core reset is no event
    assign adc_reset_event = adc_side_up_seen & ~adc_side_up;
    assign host_reset_event = host_side_up_seen & ~host_side_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_side_up_seen <= 1'b0;
            host_side_up_seen <= 1'b0;
            status_adc_reset <= 1'b0;
            status_host_reset <= 1'b0;
            status_overflow <= 1'b0;
            stop_request <= 1'b0;
        end else begin
            adc_side_up_seen <= adc_side_up;
            host_side_up_seen <= host_side_up;
            status_adc_reset <= status_adc_reset | adc_reset_event;
            status_host_reset <= status_host_reset | host_reset_event;
            status_overflow <= status_overflow | overflow_event;
            stop_request <= adc_reset_event | overflow_event;
        end
    end

endmodule
