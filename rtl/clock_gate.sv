// Clock gate around the kit's latch-based gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  sg13g2_slgcp_1 gate_cell (
    .GCLK (clk_gated),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_mode)
  );

endmodule
