// Adds a fixed offset to a code phase, modulo 1,023 chips, in two register stages.
module code_phase_offset #(
  parameter int unsigned OFFSET = 0           // 2^-16 chip, below 1,023 chips
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        load_sum,               // phase_in changed at the last edge
  input  logic        load_out,               // the fraction sum changed at the last edge
  input  logic [25:0] phase_in,               // chip field below 1,023
  output logic [25:0] phase_out
);

  localparam logic [15:0] OFFSET_FRACTION = 16'(OFFSET % 65536);
  localparam logic [10:0] OFFSET_CHIP = 11'(OFFSET / 65536);

  logic [15:0] fraction;
  logic        carry;
  logic [9:0]  chip;
  logic [10:0] chip_sum;
  logic [10:0] chip_wrapped;

  // CLOCK GATES
  logic sum_clk;
  logic out_clk;

  clock_gate sum_gate (
    .clk       (clk),
    .enable    (load_sum),
    .test_mode (test_mode),
    .clk_gated (sum_clk)
  );

  clock_gate out_gate (
    .clk       (clk),
    .enable    (load_out),
    .test_mode (test_mode),
    .clk_gated (out_clk)
  );

  // Fraction
  always_ff @(posedge sum_clk) begin
    {carry, fraction} <= {1'b0, phase_in[15:0]} + {1'b0, OFFSET_FRACTION};
    chip <= phase_in[25:16];
  end

  // Chip, with the wrap at 1,023 taken from a second adder one higher
  assign chip_sum = {1'b0, chip} + OFFSET_CHIP + 11'(carry);
  assign chip_wrapped = {1'b0, chip} + OFFSET_CHIP + 11'(carry) + 11'd1;

  always_ff @(posedge out_clk) begin
    phase_out <= {chip_wrapped[10] ? chip_wrapped[9:0] : chip_sum[9:0], fraction};
  end

endmodule
