// Sweep front end of the fitter: block exponent, peak search, bin combination and Doppler bins.
module fitter_front (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [223:0]      points,
  input  logic [4:0]        doppler_tap,
  output logic [2:0]        sweeps,          // sweeps completed in this fit
  output logic              busy,            // a point is still in the pipeline
  output logic [3:0][11:0]  bin_i,
  output logic [3:0][11:0]  bin_q,
  output logic [3:0]        bin_enabled,
  output logic [2:0]        reference_class,
  output logic              z_write,
  output logic [4:0]        z_addr,
  output logic [31:0]       z_data
);

  // SWEEP COUNT
  logic point;
  logic last_point;

  assign point = points[53];
  assign last_point = points[54] & points[53];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps <= 3'd0;
    end else if (start) begin
      sweeps <= 3'd0;
    end else if (last_point && sweeps != 3'd7) begin
      sweeps <= sweeps + 3'd1;
    end
  end

  // BLOCK EXPONENT
  logic [23:0] pattern;
  logic [3:0]  exponent;

  logic [23:0] point_pattern;

  always_comb begin
    point_pattern = '0;
    for (int j = 0; j < 4; j++) begin
      if (points[56 * j + 55]) begin
        point_pattern = point_pattern
                      | (points[56 * j +: 24] ^ {24{points[56 * j + 23]}})
                      | (points[56 * j + 24 +: 24] ^ {24{points[56 * j + 47]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pattern <= '0;
    end else if (point && sweeps == 3'd0) begin
      pattern <= pattern | point_pattern;
    end
  end

  function automatic logic [3:0] exponent_of(input logic [23:0] bits);
    logic [3:0] result;
    result = 4'd0;
    for (int b = 11; b < 24; b++) begin
      if (bits[b]) begin
        result = 4'(b - 10);
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    exponent <= exponent_of(pattern);
  end

  // SCALED POINTS
  logic             scaled_valid;
  logic             scaled_last;
  logic [1:0]       scaled_sweep;
  logic [4:0]       scaled_tap;
  logic [3:0][11:0] scaled_i;
  logic [3:0][11:0] scaled_q;
  logic [3:0]       scaled_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= point & ~start;
    end
  end

  always_ff @(posedge clk) begin
    scaled_last <= last_point;
    scaled_sweep <= sweeps[1:0];
    scaled_tap <= points[52:48];
    for (int j = 0; j < 4; j++) begin
      scaled_i[j] <= 12'($signed(points[56 * j +: 24]) >>> exponent);
      scaled_q[j] <= 12'($signed(points[56 * j + 24 +: 24]) >>> exponent);
      scaled_enabled[j] <= points[56 * j + 55];
    end
  end

  // PEAK SEARCH
  function automatic logic [11:0] magnitude(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  logic [14:0] metric;
  logic [14:0] best;
  logic        have_best;
  logic        take_bins;

  always_comb begin
    metric = '0;
    for (int j = 0; j < 4; j++) begin
      if (scaled_enabled[j]) begin
        metric = metric + 15'(magnitude(scaled_i[j])) + 15'(magnitude(scaled_q[j]));
      end
    end
  end

  assign take_bins = scaled_valid
                   & ((scaled_sweep == 2'd1 & (~have_best | metric > best))
                    | (scaled_sweep == 2'd3 & scaled_tap == doppler_tap));

  always_ff @(posedge clk) begin
    if (start) begin
      have_best <= 1'b0;
    end else if (take_bins && scaled_sweep == 2'd1) begin
      have_best <= 1'b1;
      best <= metric;
    end
    if (take_bins) begin
      bin_i <= scaled_i;
      bin_q <= scaled_q;
      bin_enabled <= scaled_enabled;
    end
  end

  // BIN SELECTION
  // Runs in the three cycles after the peak sweep, long before the store sweep.
  function automatic logic [2:0] phase_class(input logic [11:0] i, input logic [11:0] q);
    logic smaller_q;
    smaller_q = magnitude(q) < magnitude(i);
    case ({i[11], q[11]})
      2'b00:   return smaller_q ? 3'd0 : 3'd1;
      2'b10:   return smaller_q ? 3'd3 : 3'd2;
      2'b11:   return smaller_q ? 3'd4 : 3'd5;
      default: return smaller_q ? 3'd7 : 3'd6;
    endcase
  endfunction

  logic [2:0]       select_step;
  logic [3:0][12:0] bin_magnitude;
  logic [3:0][2:0]  bin_class;
  logic [12:0]      strongest;
  logic [3:0]       mask;
  logic [12:0]      strongest_next;

  always_comb begin
    strongest_next = '0;
    for (int j = 0; j < 4; j++) begin
      if (bin_enabled[j] && bin_magnitude[j] > strongest_next) begin
        strongest_next = bin_magnitude[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_step <= 3'd0;
    end else begin
      select_step <= {select_step[1:0], scaled_valid & scaled_last & (scaled_sweep == 2'd1)};
    end
  end

  always_ff @(posedge clk) begin
    if (select_step[0]) begin
      for (int j = 0; j < 4; j++) begin
        bin_magnitude[j] <= 13'(magnitude(bin_i[j])) + 13'(magnitude(bin_q[j]));
        bin_class[j] <= phase_class(bin_i[j], bin_q[j]);
      end
    end
    if (select_step[1]) begin
      strongest <= strongest_next;
    end
    if (select_step[2]) begin
      reference_class <= bin_class[0];
      for (int j = 3; j >= 0; j--) begin
        mask[j] <= bin_enabled[j] && {bin_magnitude[j], 1'b0} >= {1'b0, strongest};
        if (bin_enabled[j] && bin_magnitude[j] == strongest) begin
          reference_class <= bin_class[j];
        end
      end
    end
  end

  // BIN COMBINATION
  function automatic logic signed [15:0] rotate(input logic [11:0] x, input logic [11:0] y,
                                                input logic signed [2:0] c,
                                                input logic signed [2:0] s);
    return 16'($signed(x) * c + $signed(y) * s);
  endfunction

  logic signed [2:0] cosine [8];
  logic signed [2:0] sine [8];

  assign cosine = '{3'sd2, 3'sd1, -3'sd1, -3'sd2, -3'sd2, -3'sd1, 3'sd1, 3'sd2};
  assign sine = '{3'sd1, 3'sd2, 3'sd2, 3'sd1, -3'sd1, -3'sd2, -3'sd2, -3'sd1};

  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int j = 0; j < 4; j++) begin
      if (mask[j]) begin
        sum_re = sum_re + rotate(scaled_i[j], scaled_q[j], cosine[bin_class[j]], sine[bin_class[j]]);
        sum_im = sum_im + rotate(scaled_q[j], scaled_i[j], cosine[bin_class[j]], -sine[bin_class[j]]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_write <= 1'b0;
    end else begin
      z_write <= scaled_valid & (scaled_sweep == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    z_addr <= scaled_tap;
    z_data <= {sum_im, sum_re};
  end

  assign busy = scaled_valid | z_write | (select_step != 3'd0);

endmodule
