module RM_IHPSG13_1P_256x64_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
    input A_CLK, A_MEN, A_WEN, A_REN, A_DLY;
    input [7:0] A_ADDR;
    input [63:0] A_DIN;
    output [63:0] A_DOUT;
    input [63:0] A_BM;
    input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
    input [7:0] A_BIST_ADDR;
    input [63:0] A_BIST_DIN;
    input [63:0] A_BIST_BM;

    // Read data is never written, so a macro output that reaches a chain shows at scan_out
    reg [63:0] unknown;

    assign A_DOUT = unknown;
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
    input A_CLK, A_MEN, A_WEN, A_REN, A_DLY;
    input [5:0] A_ADDR;
    input [63:0] A_DIN;
    output [63:0] A_DOUT;
    input [63:0] A_BM;
    input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
    input [5:0] A_BIST_ADDR;
    input [63:0] A_BIST_DIN;
    input [63:0] A_BIST_BM;

    reg [63:0] unknown;  // never written

    assign A_DOUT = unknown;
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
    B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
    B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
    input A_CLK, A_MEN, A_WEN, A_REN, A_DLY;
    input [7:0] A_ADDR;
    input [31:0] A_DIN;
    output [31:0] A_DOUT;
    input [31:0] A_BM;
    input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
    input [7:0] A_BIST_ADDR;
    input [31:0] A_BIST_DIN;
    input [31:0] A_BIST_BM;
    input B_CLK, B_MEN, B_WEN, B_REN, B_DLY;
    input [7:0] B_ADDR;
    input [31:0] B_DIN;
    output [31:0] B_DOUT;
    input [31:0] B_BM;
    input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN;
    input [7:0] B_BIST_ADDR;
    input [31:0] B_BIST_DIN;
    input [31:0] B_BIST_BM;

    reg [31:0] unknown_a;  // never written
    reg [31:0] unknown_b;

    assign A_DOUT = unknown_a;
    assign B_DOUT = unknown_b;
endmodule
