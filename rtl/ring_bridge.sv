// Ring node 0: holds each frame while its clk-domain writes cross, then sends it on.
module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // synchronized ring reset
  input  logic        clk,
  input  logic        rst_n,            // synchronized clk reset
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_next_valid,  // to correlator 0
  output logic [7:0]  ring_next_data,
  // clk domain
  output logic        fit_enable,
  output logic [7:0]  mp_threshold,
  output logic [15:0] pivot,
  input  logic        fitter_stopped,
  output logic        shape_write,
  output logic        shape_table,      // 0 value, 1 slope
  output logic [7:0]  shape_addr,
  output logic [31:0] shape_data
);
endmodule
