// Two-stage reset synchronizer, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Scan drives the reset pins directly
  assign rst_n_sync = test_mode ? rst_n_raw : stage_second;

endmodule
