// Copy of a synchronized reset that is asserted on a clk edge as well as released on one.
module reset_sync_clocked (
  input  logic clk,
  input  logic rst_n_sync,       // asserted asynchronously
  input  logic test_mode,
  output logic rst_n_clocked
);

  logic stage_first;
  logic stage_second;

  // No reset here, so that an assertion reaches the output only through both stages
  always_ff @(posedge clk) begin
    stage_first <= rst_n_sync;
    stage_second <= stage_first;
  end

  // Scan drives the reset pins directly
  assign rst_n_clocked = test_mode ? rst_n_sync : stage_second;

endmodule
