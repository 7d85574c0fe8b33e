// Host side of the measurement FIFO: reads committed words out to host_out.
module meas_host_side (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [8:0]  wptr_gray_sync,
    output logic [8:0]  rptr_gray,
    input  logic        core_in_reset,

    output logic        fb_men,
    output logic        fb_ren,
    output logic [7:0]  fb_addr,
    input  logic [31:0] fb_dout,

    output logic [31:0] host_out_data,
    output logic        host_out_valid,
    input  logic        host_out_ready
);

    logic [8:0] wptr;                   // committed write pointer, binary
    logic [8:0] rptr;                   // next word to read, binary
    logic       fifo_read;
    logic       read_return;            // fb_dout holds the word read in the previous cycle

    assign fb_men = fifo_read;
    assign fb_ren = fifo_read;

    // POINTERS
    logic [8:0] wptr_decoded;

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            wptr_decoded[i] = ^(wptr_gray_sync >> i);
        end
    end

    // READ
    // One read is in flight at a time, and it is issued only when the output
    // register will be empty as the word arrives, so no word waits anywhere
    // but in the output register.
    logic issue;

    assign issue = !core_in_reset && !fifo_read && !read_return && (wptr != rptr)
                   && (!host_out_valid || host_out_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wptr <= 9'd0;
            rptr <= 9'd0;
            rptr_gray <= 9'd0;
            fifo_read <= 1'b0;
            fb_addr <= 8'd0;
            read_return <= 1'b0;
            host_out_valid <= 1'b0;
            host_out_data <= 32'd0;
        end else if (core_in_reset) begin
            wptr <= 9'd0;
            rptr <= 9'd0;
            rptr_gray <= 9'd0;
            fifo_read <= 1'b0;
            read_return <= 1'b0;
            host_out_valid <= 1'b0;
        end else begin
            wptr <= wptr_decoded;
            fifo_read <= issue;
            read_return <= fifo_read;
            if (issue) begin
                fb_addr <= rptr[7:0];
                rptr <= rptr + 9'd1;
            end

            // The slot is released to the core side only after its word is held here.
            if (read_return) begin
                host_out_data <= fb_dout;
                host_out_valid <= 1'b1;
                rptr_gray <= rptr ^ (rptr >> 1);
            end else if (host_out_ready) begin
                host_out_valid <= 1'b0;
            end
        end
    end

endmodule
