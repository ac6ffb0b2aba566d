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
  logic        backward;             // the seek steps back one chip at a time
  logic signed [10:0] difference;
  logic [9:0]  distance;             // chips left to seek

  // SHIFT REGISTERS
  localparam logic [9:0] G1_TAPS = 10'b1000000100;
  localparam logic [9:0] G2_TAPS = 10'b1110100110;

  // Row i of the n-chip step holds the stages that stage i takes its next value from
  function automatic logic [9:0][9:0] step_rows(input logic [9:0] taps, input int chips);
    logic [9:0][9:0] rows;
    logic [9:0]      feedback;
    for (int i = 0; i < 10; i++) begin
      rows[i] = 10'(1) << i;
    end
    for (int n = 0; n < chips; n++) begin
      feedback = '0;
      for (int j = 0; j < 10; j++) begin
        if (taps[j]) begin
          feedback = feedback ^ rows[j];
        end
      end
      rows = {rows[8:0], feedback};
    end
    return rows;
  endfunction

  localparam logic [9:0][9:0] G1_EIGHT = step_rows(G1_TAPS, 8);
  localparam logic [9:0][9:0] G2_EIGHT = step_rows(G2_TAPS, 8);
  localparam logic [9:0][9:0] G1_SIXTY_FOUR = step_rows(G1_TAPS, 64);
  localparam logic [9:0][9:0] G2_SIXTY_FOUR = step_rows(G2_TAPS, 64);

  logic [9:0] g1_forward;
  logic [9:0] g2_forward;
  logic [9:0] g1_backward;
  logic [9:0] g2_backward;
  logic [9:0] g1_eight;
  logic [9:0] g2_eight;
  logic [9:0] g1_sixty_four;
  logic [9:0] g2_sixty_four;

  assign g1_forward = {g1[8:0], g1[2] ^ g1[9]};
  assign g2_forward = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
  assign g1_backward = {g1[0] ^ g1[3], g1[9:1]};
  assign g2_backward = {g2[0] ^ g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9], g2[9:1]};

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      g1_eight[i] = ^(g1 & G1_EIGHT[i]);
      g2_eight[i] = ^(g2 & G2_EIGHT[i]);
      g1_sixty_four[i] = ^(g1 & G1_SIXTY_FOUR[i]);
      g2_sixty_four[i] = ^(g2 & G2_SIXTY_FOUR[i]);
    end
  end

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
  // A target under 16 chips behind, as after a fit, is reached by stepping back one
  // chip a cycle. Any other target is reached forward in steps of 64, 8 and 1 chips, so no
  // seek takes more than 28 steps.
  logic        seek_step;
  logic        step_back;
  logic        step_sixty_four;
  logic        step_eight;
  logic        step_one;
  logic [6:0]  step_chips;
  logic [10:0] chip_sum;
  logic [10:0] chip_wrapped;
  logic [9:0]  ahead;
  logic        behind;
  logic [16:0] fraction_sum;

  assign fraction_sum = {1'b0, fraction} + {1'b0, BEAT_STEP};
  assign seek_step = seeking & (distance != 10'd0);
  assign step_back = seek_step & backward;
  assign step_sixty_four = seek_step & ~backward & (distance[9:6] != 4'd0);
  assign step_eight = seek_step & ~backward & (distance[9:6] == 4'd0) & (distance[5:3] != 3'd0);
  assign step_one = (seek_step & ~backward & (distance[9:3] == 7'd0)) | (beat_step & fraction_sum[16]);

  always_comb begin
    if (step_sixty_four) begin
      step_chips = 7'd64;
    end else if (step_eight) begin
      step_chips = 7'd8;
    end else begin
      step_chips = 7'd1;
    end
  end

  // Chip after a forward step, with the wrap at 1,023 taken from a second adder one higher
  assign chip_sum = {1'b0, chip} + 11'(step_chips);
  assign chip_wrapped = {1'b0, chip} + 11'(step_chips) + 11'd1;

  // Distance forward round the 1,023-chip code. A target 1 to 15 chips behind lies 1,008 to
  // 1,022 chips ahead, and the inverse of that distance is then the count back.
  assign ahead = difference[10] ? 10'(difference + 11'sd1023) : difference[9:0];
  assign behind = ahead[9:4] == 6'b111111;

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
      seeking <= seek_step | distance_pending;

      if (target_load || beat_step) begin
        positioned <= 1'b0;
      end else if (seeking && distance == 10'd0) begin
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
      backward <= 1'b0;
      distance <= '0;
    end else begin
      if (target_load) begin
        target_chip <= target[25:16];
      end

      if (difference_pending) begin
        difference <= $signed({1'b0, target_chip}) - $signed({1'b0, chip});
      end

      if (distance_pending) begin
        backward <= behind;
        distance <= behind ? ~ahead : ahead;
      end else if (seek_step) begin
        distance <= distance - 10'(step_chips);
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

      if (step_sixty_four) begin
        g1 <= g1_sixty_four;
        g2 <= g2_sixty_four;
      end else if (step_eight) begin
        g1 <= g1_eight;
        g2 <= g2_eight;
      end else if (step_one) begin
        g1 <= g1_forward;
        g2 <= g2_forward;
      end else if (step_back) begin
        g1 <= g1_backward;
        g2 <= g2_backward;
      end

      if (step_back) begin
        chip <= (chip == 10'd0) ? 10'd1022 : chip - 10'd1;
      end else if (step_sixty_four || step_eight || step_one) begin
        chip <= chip_wrapped[10] ? chip_wrapped[9:0] : chip_sum[9:0];
      end
    end
  end

endmodule
