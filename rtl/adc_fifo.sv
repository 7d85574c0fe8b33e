// Asynchronous sample FIFO from clk_adc to clk_core, sixteen entries of flops.
module adc_fifo (
    // ADC side
    input  logic       clk_adc,
    input  logic       write_rst_n,   // ADC reset or core reset
    input  logic [7:0] adc_i,
    input  logic [7:0] adc_q,
    input  logic       adc_valid,

    // Core side
    input  logic       clk_core,
    input  logic       core_rst_n,
    input  logic       read_rst_n,    // core reset or ADC reset
    input  logic       read_advance,
    output logic       read_valid,
    output logic [7:0] read_i,
    output logic [7:0] read_q,
    output logic       overflow_event
);

    logic [15:0] storage [16];

    logic [4:0] write_binary;
    logic [4:0] write_gray;
    logic [4:0] write_gray_sync;
    logic [4:0] read_binary;
    logic [4:0] read_gray;
    logic [4:0] read_gray_sync;

    logic full;
    logic write_enable;
    logic overflow_toggle;
    logic overflow_toggle_sync;
    logic overflow_toggle_seen;

    // WRITE SIDE
    assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
    assign write_enable = adc_valid & ~full;

    gray_pointer #(
        .WIDTH(5)
    ) u_write_pointer (
        .clk(clk_adc),
        .rst_n(write_rst_n),
        .clear(1'b0),
        .advance(write_enable),
        .binary(write_binary),
        .gray(write_gray)
    );

    gray_sync #(
        .WIDTH(5)
    ) u_read_gray_sync (
        .clk(clk_adc),
        .rst_n(write_rst_n),
        .d(read_gray),
        .q(read_gray_sync)
    );

    always_ff @(posedge clk_adc) begin
        if (write_enable) begin
            storage[write_binary[3:0]] <= {adc_i, adc_q};
        end
    end

    // A sample that meets a full FIFO is dropped and toggles the overflow flag
    always_ff @(posedge clk_adc or negedge write_rst_n) begin
        if (!write_rst_n) begin
            overflow_toggle <= 1'b0;
        end else if (adc_valid && full) begin
            overflow_toggle <= ~overflow_toggle;
        end
    end

    // READ SIDE
    // The read pointer selects the word on the sample bus, so an ADC reset clears it only at
    // a clock edge to avoid changing a sample that the clusters are capturing
    gray_pointer #(
        .WIDTH(5)
    ) u_read_pointer (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .clear(~read_rst_n),
        .advance(read_advance & read_valid),
        .binary(read_binary),
        .gray(read_gray)
    );

    gray_sync #(
        .WIDTH(5)
    ) u_write_gray_sync (
        .clk(clk_core),
        .rst_n(read_rst_n),
        .d(write_gray),
        .q(write_gray_sync)
    );

    assign read_valid = read_rst_n & (read_gray != write_gray_sync);

    // Read mux straight from storage, selected by the registered read pointer
    assign read_i = storage[read_binary[3:0]][15:8];
    assign read_q = storage[read_binary[3:0]][7:0];

    // OVERFLOW EVENT
    cpt_sync_bit #(
        .RESET_VALUE(1'b0)
    ) u_overflow_sync (
        .clk(clk_core),
        .rst_n(read_rst_n),
        .d(overflow_toggle),
        .q(overflow_toggle_sync)
    );

    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            overflow_toggle_seen <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            overflow_toggle_seen <= overflow_toggle_sync;
            overflow_event <= overflow_toggle_sync ^ overflow_toggle_seen;
        end
    end

endmodule
