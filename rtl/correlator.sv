// One Doppler bin of the multi-correlator bank, hardened once and placed four times.
module correlator (
  // forwarded clocks, resets and test controls
  input  logic           clk,
  input  logic           ring_clk,
  input  logic           rst_n,
  input  logic           ring_rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  output logic           clk_out,
  output logic           ring_clk_out,
  output logic           rst_n_out,
  output logic           ring_rst_n_out,
  output logic           scan_en_out,
  output logic           test_mode_out,
  // broadcast
  input  logic [47:0]    broadcast_in,
  output logic [47:0]    broadcast_out,
  // return slots
  output logic [223:0]   return_out,
  input  logic [167:0]   return_in,
  // ring
  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_next_valid,
  output logic [7:0]     ring_next_data,
  output logic           ring_back_out_valid,
  output logic [7:0]     ring_back_out_data,
  input  logic           ring_back_in_valid,
  input  logic [7:0]     ring_back_in_data,
  // scan lanes
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_next,
  output logic [15:0]    scan_back_out,
  input  logic [15:0]    scan_back_in,
  input  logic [1:0]     position
);
endmodule
