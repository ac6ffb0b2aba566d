// Clock gate around the kit's latch-based gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);
endmodule
