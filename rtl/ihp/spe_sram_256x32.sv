// 256x32 two-port RAM wrapper for IHP SG13G2 (port A read or write, port B read).
module spe_sram_256x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  // The delay inputs must be tied high, and the BIST ports are unused.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_en),
    .A_WEN(a_we),
    .A_REN(~a_we),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(a_rdata),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(clk),
    .B_MEN(b_en),
    .B_WEN(1'b0),
    .B_REN(b_en),
    .B_ADDR(b_addr),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(b_rdata),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

endmodule
