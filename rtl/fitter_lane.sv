// One multiply-accumulate lane of the fit engine: 16 x 16 product into a 36-bit sum.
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
  output logic               done,           // total holds a finished sum
  output logic signed [35:0] total
);

  // OPERANDS
  logic signed [15:0] x_q;
  logic signed [15:0] y_q;
  logic [4:0]         valid;
  logic [4:0][3:0]    control;                // negate, double, first, last per stage

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      control <= '0;
    end else begin
      valid <= {valid[3:0], beat};
      control <= {control[3:0], {negate, double, first & beat, last & beat}};
    end
  end

  always_ff @(posedge clk) begin
    x_q <= x;
    y_q <= y;
  end

  // PRODUCT
  // The multiplier is split on the bytes of y, so each stage keeps a carry chain of 24 bits.
  logic signed [23:0] part_low;
  logic signed [23:0] part_high;
  logic signed [31:0] product;

  always_ff @(posedge clk) begin
    part_low <= 24'(x_q * $signed({1'b0, y_q[7:0]}));
    part_high <= 24'(x_q * $signed(y_q[15:8]));
    product <= 32'(part_low) + (32'(part_high) <<< 8);
  end

  // ACCUMULATOR
  // The low 18 bits add one cycle ahead of the high 18 bits.
  logic signed [35:0] addend;
  logic [17:0]        sum_low;
  logic [17:0]        sum_low_last;
  logic [17:0]        addend_high;
  logic               carry;
  logic [17:0]        sum_high;
  logic               add_valid;
  logic               add_first;

  always_comb begin
    addend = control[2][2] ? 36'(product) <<< 1 : 36'(product);
    if (control[2][3]) begin
      addend = ~addend;
    end
    if (!valid[2]) begin
      addend = '0;
    end
  end

  always_ff @(posedge clk) begin
    {carry, sum_low} <= {1'b0, control[2][1] ? 18'd0 : sum_low} + {1'b0, addend[17:0]}
                      + 19'(valid[2] & control[2][3]);
    addend_high <= addend[35:18];
    add_valid <= valid[2];
    add_first <= control[2][1];
    sum_low_last <= sum_low;
    if (add_valid) begin
      sum_high <= (add_first ? 18'd0 : sum_high) + addend_high + 18'(carry);
    end else begin
      sum_high <= sum_high + 18'(carry);
    end
  end

  assign done = control[4][0];
  assign total = {sum_high, sum_low_last};

endmodule
