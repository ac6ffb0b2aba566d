// Gauss-Newton fit of a direct path and one echo to the returned surface.
module fitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [9:0]   frame_cycle,
  // the pass that has just ended
  input  logic         fit_start,       // one cycle at frame cycle 0, only after an active pass
  input  logic [3:0]   job_chan,
  input  logic         job_boc,
  input  logic [25:0]  job_start,       // replica start p of that pass, 2^-16 chip
  input  logic [19:0]  job_dopp,
  input  logic [7:0]   job_delay,       // echo delay of the previous fit, 1/8 tap
  input  logic         job_echo,        // job_delay holds a fitted echo
  // sweeps
  output logic         sweep_req,
  output logic [3:0]   sweep_chan,
  input  logic [223:0] points,          // fitter input register, slot j from correlator j
  // node 0 registers
  input  logic         enable,
  input  logic [7:0]   mp_threshold,
  input  logic [15:0]  pivot,
  output logic         stopped,
  input  logic         shape_write,
  input  logic         shape_table,
  input  logic [7:0]   shape_addr,
  input  logic [31:0]  shape_data,
  // update, by frame cycle 896
  output logic         fit_done,
  output logic [25:0]  fit_code,
  output logic [19:0]  fit_dopp,
  output logic [11:0]  fit_a1_re,
  output logic [11:0]  fit_a1_im,
  output logic [11:0]  fit_a2_re,
  output logic [11:0]  fit_a2_im,
  output logic [7:0]   fit_delay,
  output logic         fit_echo,
  output logic         fit_multipath,
  output logic         fit_direct,
  output logic         fit_fitted
);
endmodule
