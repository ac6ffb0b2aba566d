// Gold code generator of one job slot: seeks a code phase, then gives eight replica bits a beat.
module replica_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [4:0]  prn,
  input  logic        boc,
  input  logic        target_load,
  input  logic [25:0] target,        // 2^-16 chip
  input  logic        beat_step,     // advance by the eight samples of beat_bits
  output logic        positioned,    // at the target, no beat taken since
  output logic [7:0]  beat_bits
);

  localparam int SAMPLE_STEP = 8184;
  localparam logic [15:0] BEAT_STEP = 16'(8 * SAMPLE_STEP);

  logic [9:0]  g1;                   // bit 0 is stage 1
  logic [9:0]  g2;
  logic [9:0]  chip;
  logic [15:0] fraction;
  logic [9:0]  target_chip;
  logic [9:0]  tap_mask;
  logic        difference_pending;
  logic        distance_pending;
  logic        seeking;
  logic signed [10:0] difference;
  logic signed [10:0] distance;

  // SHIFT REGISTERS
  logic [9:0] g1_forward;
  logic [9:0] g2_forward;
  logic [9:0] g1_backward;
  logic [9:0] g2_backward;

  assign g1_forward = {g1[8:0], g1[2] ^ g1[9]};
  assign g2_forward = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
  assign g1_backward = {g1[0] ^ g1[3], g1[9:1]};
  assign g2_backward = {g2[0] ^ g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9], g2[9:1]};

  // C/A phase selector taps
  always_ff @(posedge clk) begin
    case (prn)
      5'd0:  tap_mask <= 10'b0000100010;
      5'd1:  tap_mask <= 10'b0001000100;
      5'd2:  tap_mask <= 10'b0010001000;
      5'd3:  tap_mask <= 10'b0100010000;
      5'd4:  tap_mask <= 10'b0100000001;
      5'd5:  tap_mask <= 10'b1000000010;
      5'd6:  tap_mask <= 10'b0010000001;
      5'd7:  tap_mask <= 10'b0100000010;
      5'd8:  tap_mask <= 10'b1000000100;
      5'd9:  tap_mask <= 10'b0000000110;
      5'd10: tap_mask <= 10'b0000001100;
      5'd11: tap_mask <= 10'b0000110000;
      5'd12: tap_mask <= 10'b0001100000;
      5'd13: tap_mask <= 10'b0011000000;
      5'd14: tap_mask <= 10'b0110000000;
      5'd15: tap_mask <= 10'b1100000000;
      5'd16: tap_mask <= 10'b0000001001;
      5'd17: tap_mask <= 10'b0000010010;
      5'd18: tap_mask <= 10'b0000100100;
      5'd19: tap_mask <= 10'b0001001000;
      5'd20: tap_mask <= 10'b0010010000;
      5'd21: tap_mask <= 10'b0100100000;
      5'd22: tap_mask <= 10'b0000000101;
      5'd23: tap_mask <= 10'b0000101000;
      5'd24: tap_mask <= 10'b0001010000;
      5'd25: tap_mask <= 10'b0010100000;
      5'd26: tap_mask <= 10'b0101000000;
      5'd27: tap_mask <= 10'b1010000000;
      5'd28: tap_mask <= 10'b0000100001;
      5'd29: tap_mask <= 10'b0001000010;
      5'd30: tap_mask <= 10'b0010000100;
      default: tap_mask <= 10'b0100001000;
    endcase
  end

  // BEAT BITS
  logic chip_now;
  logic chip_next;

  assign chip_now = g1[9] ^ (^(g2 & tap_mask));
  assign chip_next = g1[8] ^ (^(g2_forward & tap_mask));

  // At most one chip edge falls in a beat, because eight samples span less than a chip
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [16:0] phase;
      phase = {1'b0, fraction} + 17'(k * SAMPLE_STEP);
      beat_bits[k] = (phase[16] ? chip_next : chip_now) ^ (boc & phase[15]);
    end
  end

  // SEEK
  logic step_forward;
  logic step_backward;
  logic [16:0] fraction_sum;

  assign fraction_sum = {1'b0, fraction} + {1'b0, BEAT_STEP};
  assign step_forward = (seeking & ~distance[10] & (distance != 11'sd0)) | (beat_step & fraction_sum[16]);
  assign step_backward = seeking & distance[10];

  // A simulation that starts in reset sees no falling reset edge, so the gate of the reset
  // registers below also opens while resetting is high, and the reset is applied on the clock.
  logic resetting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
      difference_pending <= 1'b0;
      distance_pending <= 1'b0;
      seeking <= 1'b0;
      positioned <= 1'b0;
    end else begin
      resetting <= 1'b0;
      difference_pending <= target_load;
      distance_pending <= difference_pending;
      seeking <= (seeking & (distance != 11'sd0)) | distance_pending;

      if (target_load || beat_step) begin
        positioned <= 1'b0;
      end else if (seeking && distance == 11'sd0) begin
        positioned <= 1'b1;
      end
    end
  end

  // The seek and the code registers move only on a load, a seek or a beat
  logic step_clk;

  clock_gate step_gate (
    .clk       (clk),
    .enable    (target_load | beat_step | difference_pending | distance_pending | seeking | resetting),
    .test_mode (test_mode),
    .clk_gated (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_chip <= '0;
      difference <= '0;
      distance <= '0;
    end else begin
      if (target_load) begin
        target_chip <= target[25:16];
      end

      if (difference_pending) begin
        difference <= $signed({1'b0, target_chip}) - $signed({1'b0, chip});
      end

      // Shortest way round the 1,023-chip code
      if (distance_pending) begin
        if (difference > 11'sd511) begin
          distance <= difference - 11'sd1023;
        end else if (difference < -11'sd511) begin
          distance <= difference + 11'sd1023;
        end else begin
          distance <= difference;
        end
      end else if (step_backward) begin
        distance <= distance + 11'sd1;
      end else if (seeking && distance != 11'sd0) begin
        distance <= distance - 11'sd1;
      end
    end
  end

  // STEP
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= '1;
      g2 <= '1;
      chip <= '0;
      fraction <= '0;
    end else begin
      if (target_load) begin
        fraction <= target[15:0];
      end else if (beat_step) begin
        fraction <= fraction_sum[15:0];
      end

      if (step_forward) begin
        g1 <= g1_forward;
        g2 <= g2_forward;
        chip <= (chip == 10'd1022) ? 10'd0 : chip + 10'd1;
      end else if (step_backward) begin
        g1 <= g1_backward;
        g2 <= g2_backward;
        chip <= (chip == 10'd0) ? 10'd1022 : chip - 10'd1;
      end
    end
  end

endmodule
