// 256 x 32 single-port SRAM with its test pins tied off.
module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);
endmodule
