// Dump registers of every beam, shown to the loop engine one beam at a time.
module cluster_dump #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic [3:0]              slot,
    input  logic                    closing,
    input  logic [LANES-1:0][179:0] lane_sums,
    input  logic [LANES-1:0]        lane_overflow,
    input  logic [LANES-1:0][47:0]  lane_phase,
    input  logic [LANES-1:0][9:0]   lane_lfsr,
    input  logic [LANES-1:0][5:0]   lane_code,

    input  logic [2:0]              dump_sel,
    output logic [29:0]             dump_ie,
    output logic [29:0]             dump_qe,
    output logic [29:0]             dump_ip,
    output logic [29:0]             dump_qp,
    output logic [29:0]             dump_il,
    output logic [29:0]             dump_ql,
    output logic [47:0]             dump_phase,
    output logic [9:0]              dump_lfsr,
    output logic [5:0]              dump_code,
    output logic                    dump_overflow
);

    localparam int BEAMS = 4 * LANES;

    logic [179:0] sums [BEAMS];
    logic [47:0]  phase [BEAMS];
    logic [9:0]   lfsr [BEAMS];
    logic [5:0]   code [BEAMS];
    logic         overflow [BEAMS];

    // CAPTURE
    // Beam 4L+k is written in slot k of the closing group, from lane L.
    for (genvar b = 0; b < BEAMS; b++) begin : g_beam
        logic         dump_clk;
        logic [179:0] beam_sums;
        logic [47:0]  beam_phase;
        logic [9:0]   beam_lfsr;
        logic [5:0]   beam_code;
        logic         beam_overflow;

        // Open in reset, so that the flops behind it are cleared even when the
        // synchronised reset powers up low and never falls.
        cpt_clock_gate u_dump_gate (
            .clk       (clk),
            .enable    ((closing & slot[b % 4]) | ~rst_n),
            .scan_en   (scan_en),
            .gclk      (dump_clk)
        );

        always_ff @(posedge dump_clk or negedge rst_n) begin
            if (!rst_n) begin
                beam_sums <= 180'd0;
                beam_phase <= 48'd0;
                beam_lfsr <= 10'd0;
                beam_code <= 6'd0;
                beam_overflow <= 1'b0;
            end else begin
                beam_sums <= lane_sums[b / 4];
                beam_phase <= lane_phase[b / 4];
                beam_lfsr <= lane_lfsr[b / 4];
                beam_code <= lane_code[b / 4];
                beam_overflow <= lane_overflow[b / 4];
            end
        end

        assign sums[b] = beam_sums;
        assign phase[b] = beam_phase;
        assign lfsr[b] = beam_lfsr;
        assign code[b] = beam_code;
        assign overflow[b] = beam_overflow;
    end

    // BEAM SELECT
    logic [179:0] selected_sums;

    always_comb begin
        selected_sums = 180'd0;
        dump_phase = 48'd0;
        dump_lfsr = 10'd0;
        dump_code = 6'd0;
        dump_overflow = 1'b0;
        for (int b = 0; b < BEAMS; b++) begin
            if (dump_sel == 3'(b)) begin
                selected_sums = sums[b];
                dump_phase = phase[b];
                dump_lfsr = lfsr[b];
                dump_code = code[b];
                dump_overflow = overflow[b];
            end
        end
    end

    assign dump_ie = selected_sums[29:0];
    assign dump_qe = selected_sums[59:30];
    assign dump_ip = selected_sums[89:60];
    assign dump_qp = selected_sums[119:90];
    assign dump_il = selected_sums[149:120];
    assign dump_ql = selected_sums[179:150];

endmodule
