// Carrier NCO giving the top three phase bits of the eight samples of every beat.
module carrier_nco (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             start,             // first beat of a pass, one cycle past the input register
  input  logic             carrier_written,   // upper half of the carrier changed at the last edge
  input  logic [31:0]      carrier,           // carrier word of the next pass
  input  logic [1:0]       position,
  output logic [7:0][2:0]  phase              // two cycles after the beat of the start
);

  logic [15:0]       bin_high;
  logic [31:0]       next_step;
  logic [31:0]       step;
  logic              start_delayed;

  // BIN OFFSET
  // Bins sit at (2 position - 3) x 2^16, so only the upper half of the word moves.
  // The offset reloads after each write of the upper half and at the start. A write that
  // lands with a first beat is too late for carrier_written and is taken at the start, so
  // the step keeps the earlier offset while the lane offsets take the new one. Release 1.1
  // behaves the same way.
  logic clk_bin;

  clock_gate bin_gate (
    .clk       (clk),
    .enable    (carrier_written | start),
    .test_mode (test_mode),
    .clk_gated (clk_bin)
  );

  always_ff @(posedge clk_bin) begin
    bin_high <= carrier[31:16] + {{13{1'b0}}, position, 1'b0} - 16'd3;
  end

  assign next_step = {bin_high, carrier[15:0]};

  // STEP AND START CLOCKS
  logic clk_start;
  logic clk_start_delayed;

  clock_gate start_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .clk_gated (clk_start)
  );

  clock_gate start_delayed_gate (
    .clk       (clk),
    .enable    (start_delayed),
    .test_mode (test_mode),
    .clk_gated (clk_start_delayed)
  );

  always_ff @(posedge clk_start) begin
    step <= next_step;
  end

  always_ff @(posedge clk) begin
    start_delayed <= start;
  end

  // BEAT ACCUMULATOR
  // Holds (8 b) x step. The upper half runs one cycle behind the lower half on a
  // registered carry, and both restart from zero.
  logic [15:0] beat_low;
  logic        beat_carry;
  logic [15:0] beat_high;
  logic [16:0] beat_sum;

  assign beat_sum = start ? 17'd0 : {1'b0, beat_low} + {1'b0, step[12:0], 3'b000};

  always_ff @(posedge clk) begin
    beat_low <= beat_sum[15:0];
    beat_carry <= beat_sum[16];
    beat_high <= start_delayed ? 16'd0 : beat_high + step[28:13] + {15'd0, beat_carry};
  end

  assign phase[0] = beat_high[15:13];

  // SAMPLE LANES
  // Lane k adds the offset k x step to the accumulator. The offset is built at the start
  // from two shifted copies, its upper half one cycle later, and then held. Only the carry
  // into each lane's upper half, taken from the accumulator's lower half of the cycle
  // before, is clocked in every cycle.
  logic [7:1][15:0] offset_low;
  logic [7:1]       offset_carry;
  logic [7:1][15:0] offset_high;
  logic [7:1]       lane_carry;

  for (genvar k = 1; k < 8; k++) begin : lanes
    logic [31:0] start_first;
    logic [31:0] start_second;
    logic        start_carry;
    logic [16:0] offset_sum;
    logic [16:0] lane_sum;
    logic [15:0] lane_high;

    always_comb begin
      start_carry = 1'b0;
      case (k)
        1: begin
          start_first  = next_step;
          start_second = '0;
        end
        2: begin
          start_first  = next_step << 1;
          start_second = '0;
        end
        3: begin
          start_first  = next_step << 1;
          start_second = next_step;
        end
        4: begin
          start_first  = next_step << 2;
          start_second = '0;
        end
        5: begin
          start_first  = next_step << 2;
          start_second = next_step;
        end
        6: begin
          start_first  = next_step << 2;
          start_second = next_step << 1;
        end
        default: begin
          start_first  = next_step << 3;
          start_second = ~next_step;
          start_carry  = 1'b1;
        end
      endcase
    end

    assign offset_sum = {1'b0, start_first[15:0]} + {1'b0, start_second[15:0]} + {16'd0, start_carry};

    always_ff @(posedge clk_start) begin
      offset_low[k] <= offset_sum[15:0];
      offset_carry[k] <= offset_sum[16];
    end

    always_ff @(posedge clk_start_delayed) begin
      offset_high[k] <= start_first[31:16] + start_second[31:16] + {15'd0, offset_carry[k]};
    end

    assign lane_sum = {1'b0, beat_low} + {1'b0, offset_low[k]};

    always_ff @(posedge clk) begin
      lane_carry[k] <= lane_sum[16];
    end

    assign lane_high = beat_high + offset_high[k] + {15'd0, lane_carry[k]};
    assign phase[k] = lane_high[15:13];
  end

endmodule
