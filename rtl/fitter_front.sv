// Sweep front end of the fitter: block exponent and peak search, bin combination and Doppler bins.
module fitter_front (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              start,
  input  logic [223:0]      points,
  input  logic [4:0]        doppler_tap,
  output logic [1:0]        sweeps,          // sweeps completed in this fit
  output logic [3:0]        block_exponent,  // of the peak sweep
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
  logic [3:0][23:0] point_l1;
  logic [3:0]       enabled;
  logic [23:0]      point_pattern;
  logic [25:0]      point_metric;

  always_comb begin
    point_pattern = '0;
    point_metric = '0;
    for (int j = 0; j < 4; j++) begin
      magnitude_i[j] = points[56 * j +: 23] ^ {23{points[56 * j + 23]}};
      magnitude_q[j] = points[56 * j + 24 +: 23] ^ {23{points[56 * j + 47]}};
      point_l1[j] = 24'(magnitude_i[j]) + 24'(magnitude_q[j]);
      enabled[j] = points[56 * j + 55];
      if (enabled[j]) begin
        point_pattern = point_pattern | {1'b0, magnitude_i[j] | magnitude_q[j]};
        point_metric = point_metric + 26'(point_l1[j]);
      end
    end
  end

  // BLOCK EXPONENT
  logic [23:0]     pattern;
  logic [1:0][3:0] exponent;                 // one copy a bin, to keep the shift selects light
  logic            pattern_clk;

  clock_gate pattern_gate (
    .clk       (clk),
    .enable    (start | point),
    .test_mode (test_mode),
    .clk_gated (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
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
    for (int b = 0; b < 2; b++) begin
      exponent[b] <= exponent_of(pattern);
    end
  end

  assign block_exponent = exponent[0];

  // HALF POINTS
  // The later sweeps scale and rotate two bins a cycle. Points come in pairs with two free
  // cycles behind them, so bins 0 and 1 are taken on arrival and bins 2 and 3 two cycles
  // later.
  logic [1:0]       upper_valid;
  logic [1:0][97:0] upper_delay;             // enable, Q, I of bins 3 and 2
  logic [1:0][48:0] half;
  logic             half_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= '0;
    end else begin
      upper_valid <= {upper_valid[0] & ~start, point & ~start};
    end
  end

  // The upper halves and their taps shift only in a point's cycle and the one after it.
  logic upper_clk;

  clock_gate upper_gate (
    .clk       (clk),
    .enable    (point | upper_valid[0]),
    .test_mode (test_mode),
    .clk_gated (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_delay <= {upper_delay[0], points[223], points[215:168], points[167], points[159:112]};
  end

  assign half_upper = !point;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      half[b] = point ? {points[56 * b + 55], points[56 * b +: 48]}
                      : upper_delay[1][49 * b +: 49];
    end
  end

  // POINT STAGE
  // A bin's word holds its raw L1 magnitude in the peak sweep. In the later sweeps the
  // first two words hold the scaled I and Q of the half point.
  logic             staged_valid;
  logic             staged_upper;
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
  logic [1:0]       half_sweep;
  logic [4:0]       half_tap;

  function automatic logic [2:0] phase_class(input logic negative_i, input logic negative_q,
                                             input logic smaller_q);
    case ({negative_i, negative_q})
      2'b00:   return smaller_q ? 3'd0 : 3'd1;
      2'b10:   return smaller_q ? 3'd3 : 3'd2;
      2'b11:   return smaller_q ? 3'd4 : 3'd5;
      default: return smaller_q ? 3'd7 : 3'd6;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= (point | upper_valid[1]) & ~start;
    end
  end

  // A delayed half keeps the tap and sweep of its point.
  logic [1:0][6:0] point_delay;              // sweep, tap

  always_ff @(posedge upper_clk) begin
    point_delay <= {point_delay[0], sweeps, points[52:48]};
  end

  assign {half_sweep, half_tap} = point ? {sweeps, points[52:48]} : point_delay[1];

  // Every reader of the point stage waits for staged_valid.
  logic staged_clk;

  clock_gate staged_gate (
    .clk       (clk),
    .enable    (point | upper_valid[1]),
    .test_mode (test_mode),
    .clk_gated (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_upper <= half_upper;
    staged_last <= last_point;
    staged_sweep <= half_sweep;
    staged_tap <= half_tap;
    staged_enabled <= {enabled[3:2], half[1][48], half[0][48]};
    metric <= point_metric;
    for (int j = 0; j < 4; j++) begin
      staged_class[j] <= phase_class(points[56 * j + 23], points[56 * j + 47],
                                     magnitude_q[j] < magnitude_i[j]);
      if (j >= 2 || half_sweep == 2'd0) begin
        staged[j] <= point_l1[j];
      end else if (half_sweep == 2'd1 && !mask[{half_upper, j[0]}]) begin
        staged[j] <= '0;
      end else begin
        staged[j][11:0] <= 12'($signed(half[j][23:0]) >>> exponent[j]);
        staged[j][23:12] <= 12'($signed(half[j][47:24]) >>> exponent[j]);
      end
    end
  end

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

  // ROTATED BINS
  // Each bin turned by the conjugate of its class. A bin that is not selected arrives as
  // zero and leaves as zero once its kept one is added.
  logic             rotated_valid;
  logic             rotated_upper;
  logic [4:0]       rotated_tap;
  logic [1:0][29:0] rotated_bin;
  logic [1:0][1:0]  rotated_one;               // im, re
  logic [1:0][1:0]  half_cos;
  logic [1:0][1:0]  half_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= staged_valid & (staged_sweep == 2'd1);
    end
  end

  // The weights of the half are picked a cycle ahead, off the adder's path.
  always_ff @(posedge staged_clk) begin
    half_cos <= half_upper ? bin_cos[3:2] : bin_cos[1:0];
    half_sin <= half_upper ? bin_sin[3:2] : bin_sin[1:0];
  end

  // The rotated bins and their sums load while a half is in the point or the rotation stage.
  // The sum of a lower half then still moves two places before its upper half arrives.
  logic rotated_clk;

  clock_gate rotated_gate (
    .clk       (clk),
    .enable    (staged_valid | rotated_valid),
    .test_mode (test_mode),
    .clk_gated (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated_upper <= staged_upper;
    rotated_tap <= staged_tap;
    for (int b = 0; b < 2; b++) begin
      rotated_bin[b][14:0] <= rotated(staged[b][11:0], half_cos[b], staged[b][23:12],
                                      half_sin[b]);
      rotated_bin[b][29:15] <= rotated(staged[b][23:12], half_cos[b], staged[b][11:0],
                                       {~half_sin[b][1], half_sin[b][0]});
      rotated_one[b] <= {~half_sin[b][1], half_sin[b][1]};
    end
  end

  // PEAK SEARCH
  logic [25:0]      best;
  logic             have_best;
  logic             new_peak;
  logic [1:0]       doppler_bins;
  logic [3:0][23:0] kept;

  // Compares are built from short group compares, because a single chain leaves too little
  // time for the fanout of the result.
  function automatic logic greater(input logic [25:0] a, input logic [25:0] b);
    logic result;
    result = 1'b0;
    for (int g = 0; g < 26; g += 7) begin
      logic [6:0] a_group;
      logic [6:0] b_group;
      a_group = 7'(a >> g);
      b_group = 7'(b >> g);
      if (a_group > b_group) begin
        result = 1'b1;
      end else if (a_group != b_group) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  assign new_peak = staged_valid & ~staged_upper & (staged_sweep == 2'd0)
                  & (~have_best | greater(metric, best));
  assign doppler_bins[0] = staged_valid & ~staged_upper & (staged_sweep == 2'd2)
                         & (staged_tap == doppler_tap);
  assign doppler_bins[1] = staged_valid & staged_upper & (staged_sweep == 2'd2)
                         & (staged_tap == doppler_tap);

  logic peak_clk;

  clock_gate peak_gate (
    .clk       (clk),
    .enable    (start | new_peak | doppler_bins[0] | doppler_bins[1]),
    .test_mode (test_mode),
    .clk_gated (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (start) begin
      have_best <= 1'b0;
    end else if (new_peak) begin
      have_best <= 1'b1;
      best <= metric;
      peak <= staged_tap;
      kept_class <= staged_class;
    end
    if (new_peak) begin
      kept <= staged;
      bin_enabled <= staged_enabled;
    end else if (doppler_bins[0]) begin
      kept[1:0] <= staged[1:0];
      bin_enabled[1:0] <= staged_enabled[1:0];
    end else if (doppler_bins[1]) begin
      kept[3:2] <= staged[1:0];
      bin_enabled[3:2] <= staged_enabled[1:0];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bin_i[j] = kept[j][11:0];
      bin_q[j] = kept[j][23:12];
    end
  end

  // BIN SELECTION
  // Takes one bin a cycle after the first sweep, long before the store sweep: the
  // strongest bin in steps 0 to 3, then the mask and the reference bin in steps 4 to 7.
  logic [7:0]  select_step;
  logic [1:0]  select_bin;                   // step number modulo 4
  logic [23:0] strongest;
  logic [23:0] candidate;
  logic        candidate_enabled;
  logic        found;
  logic        select_start;

  assign select_start = staged_valid & staged_last & (staged_sweep == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_step <= '0;
      select_bin <= '0;
    end else begin
      select_step <= {select_step[6:0], select_start};
      select_bin <= select_start ? 2'd0 : select_bin + 2'd1;
    end
  end

  assign candidate = kept[select_bin];
  assign candidate_enabled = bin_enabled[select_bin];

  logic select_clk;

  clock_gate select_gate (
    .clk       (clk),
    .enable    (select_step != 8'd0),
    .test_mode (test_mode),
    .clk_gated (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (select_step[0]) begin
      strongest <= bin_enabled[0] ? kept[0] : 24'd0;
    end
    if (select_step[3:1] != 3'd0 && candidate_enabled
        && greater(26'(candidate), 26'(strongest))) begin
      strongest <= candidate;
    end
    if (select_step[7:4] != 4'd0) begin
      mask[select_bin] <= candidate_enabled && !greater(26'(strongest), 26'({candidate, 1'b0}));
    end
    if (select_step[4]) begin
      for (int j = 0; j < 4; j++) begin
        bin_cos[j] <= weight_cos[kept_class[j]];
        bin_sin[j] <= weight_sin[kept_class[j]];
      end
      reference_class <= kept_class[0];
      found <= candidate_enabled && candidate == strongest;
    end
    if (select_step[7:5] != 3'd0 && candidate_enabled && candidate == strongest) begin
      found <= 1'b1;
      if (!found) begin
        reference_class <= kept_class[select_bin];
      end
    end
  end

  // BIN COMBINATION
  // The sum of the lower half waits two cycles for the upper half of the same point.
  logic signed [15:0] half_re;
  logic signed [15:0] half_im;
  logic [1:0][31:0]   lower_sum;

  always_comb begin
    half_re = '0;
    half_im = '0;
    for (int b = 0; b < 2; b++) begin
      half_re = half_re + 16'($signed(rotated_bin[b][14:0])) + 16'(rotated_one[b][0]);
      half_im = half_im + 16'($signed(rotated_bin[b][29:15])) + 16'(rotated_one[b][1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_write <= 1'b0;
    end else begin
      z_write <= rotated_valid & rotated_upper;
    end
  end

  always_ff @(posedge rotated_clk) begin
    lower_sum <= {lower_sum[0], half_im, half_re};
    z_addr <= rotated_tap;
    z_data[15:0] <= half_re + lower_sum[1][15:0];
    z_data[31:16] <= half_im + lower_sum[1][31:16];
  end

  assign busy = (upper_valid != 2'b00) | staged_valid | rotated_valid | z_write
              | (select_step != 8'd0);

endmodule
