// Ring node: forwards each byte one cycle later and serves its registers.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        reg_write,     // one cycle, while byte 3 of a write frame to this node passes
  output logic [7:0]  reg_addr,      // valid from byte 2 to byte 4 of a frame to this node
  output logic [15:0] reg_wdata,     // valid with reg_write
  input  logic [15:0] reg_rdata,     // read data at reg_addr, needed from byte 2 on
  input  logic [3:0]  reg_status     // status bits ORed into byte 4 of a frame to this node, with bit 0
);
endmodule
