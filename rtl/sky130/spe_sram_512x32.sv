// 512x32 two-port RAM wrapper for sky130 (port A read or write, port B read).
module spe_sram_512x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~a_en),
    .web0(~a_we),
    .wmask0(4'hF),
    .addr0(a_addr),
    .din0(a_wdata),
    .dout0(a_rdata),
    .clk1(clk),
    .csb1(~b_en),
    .addr1(b_addr),
    .dout1(b_rdata)
  );

endmodule
