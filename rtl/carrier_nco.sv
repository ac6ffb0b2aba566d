// Carrier NCO giving the top three phase bits of the eight samples of every beat.
module carrier_nco (
  input  logic             clk,
  input  logic             start,      // first beat of a pass in the input register
  input  logic [31:0]      carrier,    // carrier word of the next pass
  input  logic [1:0]       position,
  output logic [7:0][2:0]  phase       // two cycles after the beat left the input register
);

  logic [15:0]       bin_high;
  logic [31:0]       next_step;
  logic [31:0]       step;
  logic              start_delayed;
  logic [7:0][15:0]  lane_low;
  logic [7:0]        lane_carry;
  logic [7:0][15:0]  lane_high;

  // BIN OFFSET
  // Bins sit at (2 position - 3) x 2^16, so only the upper half of the word moves.
  always_ff @(posedge clk) begin
    bin_high <= carrier[31:16] + {{13{1'b0}}, position, 1'b0} - 16'd3;
  end

  assign next_step = {bin_high, carrier[15:0]};

  always_ff @(posedge clk) begin
    if (start) begin
      step <= next_step;
    end
    start_delayed <= start;
  end

  // SAMPLE LANES
  // Lane k holds (8 b + k) x step. At the start it is loaded with k x step, built as
  // the sum of two shifted copies so that the lane adder does the work. The upper
  // half runs one cycle behind the lower half on a registered carry.
  for (genvar k = 0; k < 8; k++) begin : lanes
    logic [31:0] start_first;
    logic [31:0] start_second;
    logic        start_carry;
    logic [15:0] low_first;
    logic [15:0] low_second;
    logic [15:0] high_first;
    logic [15:0] high_second;
    logic [16:0] low_sum;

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
        7: begin
          start_first  = next_step << 3;
          start_second = ~next_step;
          start_carry  = 1'b1;
        end
        default: begin
          start_first  = '0;
          start_second = '0;
        end
      endcase
    end

    assign low_first   = start ? start_first[15:0] : lane_low[k];
    assign low_second  = start ? start_second[15:0] : {step[12:0], 3'b000};
    assign high_first  = start_delayed ? start_first[31:16] : lane_high[k];
    assign high_second = start_delayed ? start_second[31:16] : step[28:13];

    assign low_sum = {1'b0, low_first} + {1'b0, low_second} + {16'd0, start_carry & start};

    always_ff @(posedge clk) begin
      lane_low[k]   <= low_sum[15:0];
      lane_carry[k] <= low_sum[16];
      lane_high[k]  <= high_first + high_second + {15'd0, lane_carry[k]};
    end

    assign phase[k] = lane_high[k][15:13];
  end

endmodule
