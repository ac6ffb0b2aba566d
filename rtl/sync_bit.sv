// Two-stage synchronizer for one level signal.
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      stage_first <= data_in;
      data_out <= stage_first;
    end
  end

endmodule
