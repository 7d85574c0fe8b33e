// Asynchronous inbound word FIFO from clk_host to clk_core, eight entries of flops.
module host_in_fifo (
    // Host side
    input  logic        clk_host,
    input  logic        write_rst_n,   // host reset or core reset
    input  logic [31:0] host_in_data,
    input  logic        host_in_valid,
    output logic        host_in_ready,

    // Core side
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        read_rst_n,    // core reset or host reset
    input  logic        read_pop,
    output logic        read_valid,
    output logic [31:0] read_data
);

    logic [31:0] storage [8];

    logic [3:0] write_binary;
    logic [3:0] write_gray;
    logic [3:0] write_gray_sync;
    logic [3:0] read_binary;
    logic [3:0] read_gray;
    logic [3:0] read_gray_sync;

    logic       write_enable;
    logic [3:0] write_binary_next;
    logic [3:0] write_gray_next;

    // WRITE SIDE
    assign write_enable = host_in_valid & host_in_ready;
    assign write_binary_next = write_binary + 4'(write_enable);
    assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

    gray_pointer #(
        .WIDTH(4)
    ) u_write_pointer (
        .clk(clk_host),
        .rst_n(write_rst_n),
        .clear(1'b0),
        .advance(write_enable),
        .binary(write_binary),
        .gray(write_gray)
    );

    gray_sync #(
        .WIDTH(4)
    ) u_read_gray_sync (
        .clk(clk_host),
        .rst_n(write_rst_n),
        .d(read_gray),
        .q(read_gray_sync)
    );

    // Ready is a register and looks at the pointer after this cycle's write
    always_ff @(posedge clk_host or negedge write_rst_n) begin
        if (!write_rst_n) begin
            host_in_ready <= 1'b0;
        end else begin
            host_in_ready <= write_gray_next != {~read_gray_sync[3:2], read_gray_sync[1:0]};
        end
    end

    always_ff @(posedge clk_host) begin
        if (write_enable) begin
            storage[write_binary[2:0]] <= host_in_data;
        end
    end

    // READ SIDE
    // A host reset clears the read pointer only at a clock edge, so a word being popped stays whole
    gray_pointer #(
        .WIDTH(4)
    ) u_read_pointer (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .clear(~read_rst_n),
        .advance(read_pop & read_valid),
        .binary(read_binary),
        .gray(read_gray)
    );

    gray_sync #(
        .WIDTH(4)
    ) u_write_gray_sync (
        .clk(clk_core),
        .rst_n(read_rst_n),
        .d(write_gray),
        .q(write_gray_sync)
    );

    assign read_valid = read_rst_n & (read_gray != write_gray_sync);
    assign read_data = storage[read_binary[2:0]];

endmodule
