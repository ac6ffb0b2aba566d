// One multiply-accumulate lane of the fit engine: 16 x 16 products into a 36-bit sum.
module fitter_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               beat,
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  input  logic               negate,
  input  logic               double,
  input  logic               first,
  input  logic               last,
  output logic signed [35:0] total           // held from the cycle after the last beat's sum
);

  // CONTROLS
  logic            valid;
  logic [3:0][3:0] control;                   // negate, double, first, last per stage

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      control <= '0;
    end else begin
      valid <= beat;
      control <= {control[2:0], {negate, double, first & beat, last & beat}};
    end
  end

  // OPERANDS AND SLICES
  // The product is taken as eight slices of y[14:0], unsigned, seven of two bits and one
  // of one, and x times the weight of the sign of y. The accumulator adds them in
  // carry-save form, so no stage holds a carry chain longer than 18 bits.
  logic [1:0][15:0]   x_q;                    // one copy for the low and one for the high slices
  logic [15:0]        y_q;
  logic [7:0][17:0]   slice;
  logic signed [15:0] x_sign;                 // x when y is negative, else 0

  always_ff @(posedge clk) begin
    x_q <= {2{x}};
    y_q <= y;
    for (int k = 0; k < 7; k++) begin
      slice[k] <= 18'($signed(x_q[k / 4]) * $signed({1'b0, y_q[2 * k +: 2]}));
    end
    slice[7] <= y_q[14] ? 18'($signed(x_q[1])) : 18'd0;
    x_sign <= y_q[15] ? x_q[1] : 16'sd0;
  end

  // CARRY-SAVE ACCUMULATOR
  // The sign of y takes x times 2^15 away, entered as its inverse plus 1. A negated product
  // enters as the inverted slices plus 8, and the sign term then adds x times 2^15. The sign
  // term is zero, inverse plus 1, when y is positive.
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b,
                                           input logic [35:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  logic [7:0][35:0] term;
  logic [35:0]      sign_term;
  logic [35:0]      correction;
  logic [35:0]      sum_row;
  logic [35:0]      carry_row;
  logic [35:0]      base_sum;
  logic [35:0]      base_carry;
  logic [71:0]      level1a;
  logic [71:0]      level1b;
  logic [71:0]      level1c;
  logic [71:0]      level1d;
  logic [71:0]      level2a;
  logic [71:0]      level2b;
  logic [71:0]      level3a;
  logic [71:0]      level3b;
  logic [71:0]      level4;
  logic [71:0]      level5;

  // Every term has its own copy of the beat's controls, to keep their fanout small.
  logic [8:0] term_valid;
  logic [8:0] term_negate;
  logic [8:0] term_double;
  logic [1:0] restart;                         // first beat of a sum, one copy a row

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= '0;
    end else begin
      term_valid <= {9{valid}};
    end
  end

  always_ff @(posedge clk) begin
    term_negate <= {9{control[0][3]}};
    term_double <= {9{control[0][2]}};
    restart <= {2{control[0][1]}};
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      term[k] = 36'($signed(slice[k])) << (2 * k + int'(term_double[k]));
      if (term_negate[k]) begin
        term[k] = ~term[k];
      end
      if (!term_valid[k]) begin
        term[k] = '0;
      end
    end
    sign_term = 36'(x_sign) << (15 + int'(term_double[8]));
    if (!term_negate[8]) begin
      sign_term = ~sign_term;
    end
    correction = {32'd0, term_negate[8], 2'b00, !term_negate[8]};
    if (!term_valid[8]) begin
      sign_term = '0;
      correction = '0;
    end
    base_sum = restart[0] ? 36'd0 : sum_row;
    base_carry = restart[1] ? 36'd0 : carry_row;
    level1a = compress(term[0], term[1], term[2]);
    level1b = compress(term[3], term[4], term[5]);
    level1c = compress(term[6], term[7], sign_term);
    level1d = compress(correction, base_sum, base_carry);
    level2a = compress(level1a[35:0], level1a[71:36], level1b[35:0]);
    level2b = compress(level1b[71:36], level1c[35:0], level1c[71:36]);
    level3a = compress(level2a[35:0], level2a[71:36], level2b[35:0]);
    level3b = compress(level2b[71:36], level1d[35:0], level1d[71:36]);
    level4 = compress(level3a[35:0], level3a[71:36], level3b[35:0]);
    level5 = compress(level4[35:0], level4[71:36], level3b[71:36]);
  end

  always_ff @(posedge clk) begin
    sum_row <= level5[35:0];
    carry_row <= level5[71:36];
  end

  // RESOLVE
  // The finished rows add in two halves of 18 bits.
  logic [17:0] low_half;
  logic        low_carry;
  logic [17:0] high_sum;
  logic [17:0] high_carry;

  always_ff @(posedge clk) begin
    if (control[2][0]) begin
      {low_carry, low_half} <= {1'b0, sum_row[17:0]} + {1'b0, carry_row[17:0]};
      high_sum <= sum_row[35:18];
      high_carry <= carry_row[35:18];
    end
    if (control[3][0]) begin
      total <= {high_sum + high_carry + 18'(low_carry), low_half};
    end
  end

endmodule
