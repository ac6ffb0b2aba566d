// Word former of the fit engine: shift with rounding half up, then saturation to 16 or 12 bits.
module fitter_rounder (
  input  logic               clk,
  input  logic signed [35:0] value,
  input  logic signed [6:0]  shift,          // right shift, negative shifts left
  input  logic               floor_only,
  input  logic               narrow,         // saturate to 12 bits
  output logic signed [15:0] result
);

  // SHIFT
  // The shifted value keeps one fraction bit for the rounding in the next cycle.
  logic signed [49:0] scaled;
  logic signed [17:0] kept;
  logic               fits;
  logic               round_q;
  logic               narrow_q;
  logic               negative;

  always_comb begin
    if (shift >= 7'sd1) begin
      scaled = 50'(value) >>> (shift - 7'sd1);
    end else begin
      scaled = 50'(value) <<< (7'sd1 - shift);
    end
  end

  always_ff @(posedge clk) begin
    kept <= scaled[17:0];
    fits <= scaled[49:17] == {33{scaled[17]}};
    negative <= scaled[49];
    round_q <= ~floor_only;
    narrow_q <= narrow;
  end

  // ROUND AND SATURATE
  logic signed [18:0] incremented;
  logic signed [17:0] rounded;

  assign incremented = 19'(kept) + $signed({18'd0, round_q});
  assign rounded = 18'(incremented >>> 1);

  always_comb begin
    if (narrow_q) begin
      if (!fits) begin
        result = negative ? -16'sd2048 : 16'sd2047;
      end else if (rounded > 18'sd2047) begin
        result = 16'sd2047;
      end else if (rounded < -18'sd2048) begin
        result = -16'sd2048;
      end else begin
        result = 16'(rounded);
      end
    end else begin
      if (!fits) begin
        result = negative ? -16'sd32768 : 16'sd32767;
      end else if (rounded > 18'sd32767) begin
        result = 16'sd32767;
      end else if (rounded < -18'sd32768) begin
        result = -16'sd32768;
      end else begin
        result = 16'(rounded);
      end
    end
  end

endmodule
