// Word former of the fit engine: shift with rounding half up, then saturation to 16 or 12 bits.
module fitter_rounder (
  input  logic               clk,
  input  logic signed [35:0] value,
  input  logic [5:0]         length,         // bits of the value that differ from its sign
  input  logic [5:0]         amount,         // right shift plus 13, a left shift below 13
  input  logic               floor_only,
  input  logic               narrow,         // saturate to 12 bits
  output logic signed [15:0] result
);

  // SHIFT
  // The shifted value keeps one fraction bit for the rounding in the next cycle.
  logic [49:0]        scaled;
  logic signed [17:0] kept;
  logic               fits;
  logic               round_q;
  logic               narrow_q;
  logic               negative;

  assign scaled = 50'($signed({value, 14'd0}) >>> amount);

  // The word fits when no bit from the kept top upward differs from the sign, which is
  // found on the value itself so that the test runs beside the shifter.
  always_ff @(posedge clk) begin
    kept <= scaled[17:0];
    fits <= 7'(length) <= 7'(amount) + 7'd3;
    negative <= value[35];
    round_q <= !floor_only;
    narrow_q <= narrow;
  end

  // ROUND AND SATURATE
  // The overflow tests look at the kept bits beside the increment. A value just below a
  // limit overflows only when it rounds up.
  logic [18:0] incremented;
  logic [15:0] rounded;
  logic        ones_low;
  logic        ones_narrow;
  logic        above;
  logic        below;

  assign incremented = 19'(kept) + {18'd0, round_q};
  assign rounded = incremented[16:1];
  assign ones_low = &kept[15:0];
  assign ones_narrow = &kept[11:0];

  always_comb begin
    if (narrow_q) begin
      above = (!kept[17] && kept[16:12] != 5'd0)
            || (round_q && kept[17:12] == 6'd0 && ones_narrow);
      below = kept[17] && kept[16:12] != 5'h1f
            && !(round_q && kept[16:12] == 5'h1e && ones_narrow);
    end else begin
      above = kept[17:16] == 2'b01 || (round_q && kept[17:16] == 2'b00 && ones_low);
      below = kept[17:16] == 2'b10 && !(round_q && ones_low);
    end
  end

  always_comb begin
    if (!fits ? !negative : above) begin
      result = narrow_q ? 16'sd2047 : 16'sd32767;
    end else if (!fits || below) begin
      result = narrow_q ? -16'sd2048 : -16'sd32768;
    end else begin
      result = rounded;
    end
  end

endmodule
