// One multiply-accumulate lane of the fit engine: 16 x 16 products into a 36-bit sum.
module fitter_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               beat,
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  input  logic               negate,
  input  logic               double,
  input  logic               first,
  output logic signed [35:0] total           // valid for one cycle, two after the last beat's rows
);

  // OPERANDS
  // The Booth rows are formed in front of the accumulator from registered operands.
  logic signed [16:0] multiplicand;
  logic [16:0]        digits;
  logic               flip;
  logic               restart;
  logic [2:0]         beat_history;        // beats of the last three cycles

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip <= 1'b0;
      restart <= 1'b0;
      beat_history <= '0;
    end else begin
      flip <= negate;
      restart <= first & beat;
      beat_history <= {beat_history[1:0], beat};
    end
  end

  // A beat takes three more cycles from the operand registers to the total. Outside them
  // the digits are zero, the rows add nothing and the total holds its value.
  logic lane_clk;

  clock_gate lane_gate (
    .clk       (clk),
    .enable    (beat || beat_history != 3'd0),
    .test_mode (test_mode),
    .clk_gated (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    multiplicand <= double ? {x, 1'b0} : 17'(x);
    digits <= beat ? {y, 1'b0} : 17'd0;
  end

  // BOOTH ROWS
  // Radix-4 digits of y, each flipped in sign when the product is negated. A row holds
  // the 18-bit partial product with its sign bit inverted, so that the sign extensions
  // fold into one constant. A negative digit enters as the inverted multiple, and its
  // one is added in a free low bit of the next row.
  logic [7:0][17:0] row;
  logic [7:0]       negative;

  function automatic logic [17:0] multiple(input logic signed [16:0] m, input logic [2:0] digit,
                                           input logic negated);
    logic signed [17:0] result;
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: result = 18'(m);
      3'b011, 3'b100:                 result = {m, 1'b0};
      default:                        result = '0;
    endcase
    if (digit[2] ^ negated) begin
      result = ~result;
    end
    return {~result[17], result[16:0]};
  endfunction

  // An idle beat has zero digits, and its rows then just cancel the constant.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row[k] = multiple(multiplicand, digits[2 * k +: 3], flip);
      negative[k] = digits[2 * k + 2] ^ flip;
    end
  end

  // CARRY-SAVE ACCUMULATOR
  localparam logic [35:0] SIGN_FOLD = 36'hf_5556_0000;    // minus 2^17, 2^19 ... 2^31

  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b,
                                           input logic [35:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  logic [8:0][35:0] term;
  logic [35:0]      sum_row;
  logic [35:0]      carry_row;
  logic [35:0]      base_sum;
  logic [35:0]      base_carry;
  logic [71:0]      level1a;
  logic [71:0]      level1b;
  logic [71:0]      level1c;
  logic [71:0]      level2a;
  logic [71:0]      level2b;
  logic [71:0]      level3a;
  logic [71:0]      level3b;
  logic [71:0]      level4;
  logic [71:0]      level5;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      term[k] = 36'(row[k]) << (2 * k);
      if (k > 0) begin
        term[k][2 * k - 2] = negative[k - 1];
      end
    end
    term[8] = SIGN_FOLD;
    term[8][14] = negative[7];
    base_sum = restart ? 36'd0 : sum_row;
    base_carry = restart ? 36'd0 : carry_row;
    level1a = compress(term[0], term[1], term[2]);
    level1b = compress(term[3], term[4], term[5]);
    level1c = compress(term[6], term[7], term[8]);
    level2a = compress(level1a[35:0], level1a[71:36], level1b[35:0]);
    level2b = compress(level1b[71:36], level1c[35:0], level1c[71:36]);
    level3a = compress(level2a[35:0], level2a[71:36], level2b[35:0]);
    level3b = compress(level2b[71:36], base_sum, base_carry);
    level4 = compress(level3a[35:0], level3a[71:36], level3b[35:0]);
    level5 = compress(level4[35:0], level4[71:36], level3b[71:36]);
  end

  always_ff @(posedge lane_clk) begin
    sum_row <= level5[35:0];
    carry_row <= level5[71:36];
  end

  // RESOLVE
  // The finished rows add in two halves of 18 bits. Every reader takes the total in the
  // one cycle it is valid, so the halves need no enables.
  logic [17:0] low_half;
  logic        low_carry;
  logic [17:0] high_sum;
  logic [17:0] high_carry;

  always_ff @(posedge lane_clk) begin
    {low_carry, low_half} <= {1'b0, sum_row[17:0]} + {1'b0, carry_row[17:0]};
    high_sum <= sum_row[35:18];
    high_carry <= carry_row[35:18];
    total <= {high_sum + high_carry + 18'(low_carry), low_half};
  end

endmodule
