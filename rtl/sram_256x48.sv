// 256 x 48 single-port SRAM with its test pins tied off.
module sram_256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);
endmodule
