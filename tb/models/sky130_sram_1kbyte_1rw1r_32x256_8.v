// Behavioural model of the 256x32 sky130 SRAM macro (port 0 read or write, port 1 read).
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  integer byte_index;

  // PORT 0
  // Inputs are registered on the rising edge and the access happens on the
  // falling edge. The output is undefined from the rising edge on, as in the
  // macro, so a read captured a cycle late shows up as X.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg <= csb0;
      web0_reg <= web0;
      wmask0_reg <= wmask0;
      addr0_reg <= addr0;
      din0_reg <= din0;
      dout0 <= 32'bx;
    end else if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_reg[byte_index]) begin
          memory[addr0_reg][8*byte_index +: 8] <= din0_reg[8*byte_index +: 8];
        end
      end
    end else if (!csb0_reg) begin
      dout0 <= memory[addr0_reg];
    end
  end

  // PORT 1
  // A read of the word that port 0 writes in the same cycle returns X.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg <= csb1;
      addr1_reg <= addr1;
      dout1 <= 32'bx;
    end else if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
        dout1 <= 32'bx;
      end else begin
        dout1 <= memory[addr1_reg];
      end
    end
  end

endmodule
