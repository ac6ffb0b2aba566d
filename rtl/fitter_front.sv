// Sweep front end of the fitter: block exponent and peak search, bin combination and Doppler bins.
module fitter_front (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [223:0]      points,
  input  logic [4:0]        doppler_tap,
  output logic [1:0]        sweeps,          // sweeps completed in this fit
  output logic              busy,            // a point or the bin selection is still in the pipeline
  output logic [4:0]        peak,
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
      sweeps <= 2'd0;
    end else if (start) begin
      sweeps <= 2'd0;
    end else if (last_point && sweeps != 2'd3) begin
      sweeps <= sweeps + 2'd1;
    end
  end

  // RAW MAGNITUDES
  logic [3:0][22:0] magnitude_i;
  logic [3:0][22:0] magnitude_q;
  logic [3:0]       enabled;
  logic [23:0]      point_pattern;

  always_comb begin
    point_pattern = '0;
    for (int j = 0; j < 4; j++) begin
      magnitude_i[j] = points[56 * j +: 23] ^ {23{points[56 * j + 23]}};
      magnitude_q[j] = points[56 * j + 24 +: 23] ^ {23{points[56 * j + 47]}};
      enabled[j] = points[56 * j + 55];
      if (enabled[j]) begin
        point_pattern = point_pattern | {1'b0, magnitude_i[j] | magnitude_q[j]};
      end
    end
  end

  logic [25:0] point_metric;

  always_comb begin
    point_metric = '0;
    for (int j = 0; j < 4; j++) begin
      if (enabled[j]) begin
        point_metric = point_metric + 26'(magnitude_i[j]) + 26'(magnitude_q[j]);
      end
    end
  end

  // BLOCK EXPONENT
  logic [23:0]     pattern;
  logic [3:0][3:0] exponent;                 // one copy a bin, to keep the shift selects light

  always_ff @(posedge clk) begin
    if (start) begin
      pattern <= '0;
    end else if (point && sweeps == 2'd0) begin
      pattern <= pattern | point_pattern;
    end
  end

  function automatic logic [3:0] exponent_of(input logic [23:0] bits);
    logic [3:0] result;
    result = 4'd0;
    for (int b = 11; b < 23; b++) begin
      if (bits[b]) begin
        result = 4'(b - 10);
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      exponent[j] <= exponent_of(pattern);
    end
  end

  // POINT STAGE
  // A bin's word holds its raw L1 magnitude in the peak sweep, later the scaled I and Q.
  logic             staged_valid;
  logic             staged_last;
  logic [1:0]       staged_sweep;
  logic [4:0]       staged_tap;
  logic [3:0][23:0] staged;
  logic [25:0]      metric;
  logic [3:0][2:0]  staged_class;
  logic [3:0]       staged_enabled;
  logic [3:0][2:0]  kept_class;
  logic [3:0]       mask;
  logic [3:0][1:0]  bin_cos;
  logic [3:0][1:0]  bin_sin;

  function automatic logic [2:0] phase_class(input logic negative_i, input logic negative_q,
                                             input logic smaller_q);
    case ({negative_i, negative_q})
      2'b00:   return smaller_q ? 3'd0 : 3'd1;
      2'b10:   return smaller_q ? 3'd3 : 3'd2;
      2'b11:   return smaller_q ? 3'd4 : 3'd5;
      default: return smaller_q ? 3'd7 : 3'd6;
    endcase
  endfunction

  // The conjugate class rotation takes each of I and Q times 1 or 2, with a sign.
  logic [7:0][1:0] weight_cos;
  logic [7:0][1:0] weight_sin;

  // sign, double
  assign weight_cos = {2'b01, 2'b00, 2'b10, 2'b11, 2'b11, 2'b10, 2'b00, 2'b01};
  assign weight_sin = {2'b10, 2'b11, 2'b11, 2'b10, 2'b00, 2'b01, 2'b01, 2'b00};

  // Negated terms are inverted. The one of the first term enters as a carry, the one of
  // the second is kept aside and added with the sum over the bins.
  function automatic logic [14:0] weighted(input logic [11:0] x, input logic [1:0] weight);
    logic [14:0] scaled;
    scaled = weight[0] ? 15'($signed({x, 1'b0})) : 15'($signed(x));
    return weight[1] ? ~scaled : scaled;
  endfunction

  function automatic logic [14:0] rotated(input logic [11:0] x, input logic [1:0] weight_x,
                                          input logic [11:0] y, input logic [1:0] weight_y);
    return weighted(x, weight_x) + weighted(y, weight_y) + 15'(weight_x[1]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= point & ~start;
    end
  end

  always_ff @(posedge clk) begin
    staged_last <= last_point;
    staged_sweep <= sweeps;
    staged_tap <= points[52:48];
    staged_enabled <= enabled;
    for (int j = 0; j < 4; j++) begin
      staged_class[j] <= phase_class(points[56 * j + 23], points[56 * j + 47],
                                     magnitude_q[j] < magnitude_i[j]);
      if (sweeps == 2'd0) begin
        staged[j] <= 24'(magnitude_i[j]) + 24'(magnitude_q[j]);
        metric <= point_metric;
      end else if (sweeps == 2'd1 && !mask[j]) begin
        staged[j] <= '0;
      end else begin
        staged[j][11:0] <= 12'($signed(points[56 * j +: 24]) >>> exponent[j]);
        staged[j][23:12] <= 12'($signed(points[56 * j + 24 +: 24]) >>> exponent[j]);
      end
    end
  end

  // ROTATED BINS
  // Each bin turned by the conjugate of its class. A bin that is not selected arrives as
  // zero and leaves as zero once its kept one is added.
  logic             rotated_valid;
  logic [4:0]       rotated_tap;
  logic [3:0][29:0] rotated_bin;
  logic [3:0][1:0]  rotated_one;               // im, re

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= staged_valid & (staged_sweep == 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    rotated_tap <= staged_tap;
    for (int j = 0; j < 4; j++) begin
      rotated_bin[j][14:0] <= rotated(staged[j][11:0], bin_cos[j], staged[j][23:12], bin_sin[j]);
      rotated_bin[j][29:15] <= rotated(staged[j][23:12], bin_cos[j], staged[j][11:0],
                                       {~bin_sin[j][1], bin_sin[j][0]});
      rotated_one[j] <= {~bin_sin[j][1], bin_sin[j][1]};
    end
  end

  // PEAK SEARCH
  logic [25:0] best;
  logic        have_best;
  logic        new_peak;
  logic        doppler_bins;
  logic [3:0][23:0] kept;


  assign new_peak = staged_valid & (staged_sweep == 2'd0) & (~have_best | metric > best);
  assign doppler_bins = staged_valid & (staged_sweep == 2'd2) & (staged_tap == doppler_tap);

  always_ff @(posedge clk) begin
    if (start) begin
      have_best <= 1'b0;
    end else if (new_peak) begin
      have_best <= 1'b1;
      best <= metric;
      peak <= staged_tap;
      kept_class <= staged_class;
    end
    if (new_peak || doppler_bins) begin
      kept <= staged;
      bin_enabled <= staged_enabled;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bin_i[j] = kept[j][11:0];
      bin_q[j] = kept[j][23:12];
    end
  end

  // BIN SELECTION
  // Takes one bin a cycle after the first sweep, long before the store sweep.
  logic [4:0]  select_step;
  logic [23:0] strongest;
  logic [23:0] candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_step <= 5'd0;
    end else begin
      select_step <= {select_step[3:0], staged_valid & staged_last & (staged_sweep == 2'd0)};
    end
  end

  always_comb begin
    candidate = '0;
    for (int k = 1; k < 4; k++) begin
      if (select_step[k] && bin_enabled[k]) begin
        candidate = candidate | kept[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_step[0]) begin
      strongest <= bin_enabled[0] ? kept[0] : 24'd0;
    end
    if (candidate > strongest) begin
      strongest <= candidate;
    end
    if (select_step[4]) begin
      for (int j = 0; j < 4; j++) begin
        bin_cos[j] <= weight_cos[kept_class[j]];
        bin_sin[j] <= weight_sin[kept_class[j]];
      end
      reference_class <= kept_class[0];
      for (int j = 3; j >= 0; j--) begin
        mask[j] <= bin_enabled[j] && {kept[j], 1'b0} >= {1'b0, strongest};
        if (bin_enabled[j] && kept[j] == strongest) begin
          reference_class <= kept_class[j];
        end
      end
    end
  end

  // BIN COMBINATION
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int j = 0; j < 4; j++) begin
      sum_re = sum_re + 16'($signed(rotated_bin[j][14:0])) + 16'(rotated_one[j][0]);
      sum_im = sum_im + 16'($signed(rotated_bin[j][29:15])) + 16'(rotated_one[j][1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_write <= 1'b0;
    end else begin
      z_write <= rotated_valid;
    end
  end

  always_ff @(posedge clk) begin
    z_addr <= rotated_tap;
    z_data <= {sum_im, sum_re};
  end

  assign busy = staged_valid | rotated_valid | z_write | (select_step != 5'd0);

endmodule
