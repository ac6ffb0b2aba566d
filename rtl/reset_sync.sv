// Two-stage reset synchronizer, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n_sync
);
endmodule
