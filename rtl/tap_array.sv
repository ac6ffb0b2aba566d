// Correlation taps: masked beat sums, window accumulators and the holding bank.
module tap_array
  import refiner_pkg::*;
#(
  parameter int SUM_BITS = 14
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [7:0][4:0]               rotated_i,
  input  logic [7:0][4:0]               rotated_q,
  input  logic [7:0]                    replica,
  input  logic                          first,
  input  logic                          valid,
  input  logic                          window_start,
  input  logic [TAPS-2:0]               preload,
  output logic                          window_turn,   // accumulators hold a finished window
  input  logic                          hold_load,
  input  logic [$clog2(TAPS/2)-1:0]     pair_select,
  output logic [1:0][SUM_BITS-1:0]      window_i,      // taps 2 pair_select and 2 pair_select + 1
  output logic [1:0][SUM_BITS-1:0]      window_q
);

  localparam int HISTORY = TAPS - 1;
  localparam int SPAN = 8 + HISTORY;
  localparam int PAIR_BITS = $clog2(TAPS / 2);

  // The products r x are formed as x - 2 (r & x), so every tap only adds the samples
  // whose replica bit is 1 (the masked sum), and the plain sum of the beat is kept once
  // for all taps. The dump path recombines them as total - 2 masked.

  // INPUT STAGE
  logic [7:0][4:0]  term_i;
  logic [7:0][4:0]  term_q;
  logic [3:0][5:0]  pair_i;
  logic [3:0][5:0]  pair_q;
  logic [7:0]       replica_now;
  logic [HISTORY-1:0] history;
  logic             first_now;
  logic             valid_now;
  logic             window_start_now;

  always_ff @(posedge clk) begin
    term_i <= rotated_i;
    term_q <= rotated_q;
    for (int p = 0; p < 4; p++) begin
      pair_i[p] <= 6'(signed'(rotated_i[2*p])) + 6'(signed'(rotated_i[2*p+1]));
      pair_q[p] <= 6'(signed'(rotated_q[2*p])) + 6'(signed'(rotated_q[2*p+1]));
    end
    replica_now <= replica;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_now <= 1'b0;
      valid_now <= 1'b0;
      window_start_now <= 1'b0;
    end else begin
      first_now <= first;
      valid_now <= valid;
      window_start_now <= window_start;
    end
  end

  // REPLICA WINDOW
  // Bit i is the replica of sample 8 b + i - HISTORY.
  logic [SPAN-1:0] span;

  always_comb begin
    span[SPAN-1:HISTORY] = replica_now;
    for (int i = 0; i < HISTORY; i++) begin
      span[i] = first_now ? preload[HISTORY-1-i] : history[i];
    end
  end

  always_ff @(posedge clk) begin
    history <= span[SPAN-1:8];
  end

  // MASKED BEAT SUMS
  function automatic logic [7:0] select_term(input logic [1:0] mask, input logic [4:0] even,
                                             input logic [4:0] odd, input logic [5:0] both);
    case (mask)
      2'b01:   return 8'(signed'(even));
      2'b10:   return 8'(signed'(odd));
      2'b11:   return 8'(signed'(both));
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [7:0] add_four(input logic [3:0][7:0] terms);
    logic [7:0] sum_first;
    logic [7:0] carry_first;
    logic [7:0] sum_second;
    logic [7:0] carry_second;
    sum_first = terms[0] ^ terms[1] ^ terms[2];
    carry_first = ((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1;
    sum_second = sum_first ^ carry_first ^ terms[3];
    carry_second = ((sum_first & carry_first) | (sum_first & terms[3]) | (carry_first & terms[3])) << 1;
    return sum_second + carry_second;
  endfunction

  logic [TAPS-1:0][7:0] masked_i;
  logic [TAPS-1:0][7:0] masked_q;
  logic [7:0]           beat_i;
  logic [7:0]           beat_q;
  logic                 valid_sum;

  for (genvar t = 0; t < TAPS; t++) begin : taps
    logic [3:0][7:0] selected_i;
    logic [3:0][7:0] selected_q;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        selected_i[p] = select_term(span[2*p+HISTORY-t +: 2], term_i[2*p], term_i[2*p+1], pair_i[p]);
        selected_q[p] = select_term(span[2*p+HISTORY-t +: 2], term_q[2*p], term_q[2*p+1], pair_q[p]);
      end
    end

    always_ff @(posedge clk) begin
      masked_i[t] <= add_four(selected_i);
      masked_q[t] <= add_four(selected_q);
    end
  end

  always_ff @(posedge clk) begin
    beat_i <= add_four({8'(signed'(pair_i[3])), 8'(signed'(pair_i[2])), 8'(signed'(pair_i[1])), 8'(signed'(pair_i[0]))});
    beat_q <= add_four({8'(signed'(pair_q[3])), 8'(signed'(pair_q[2])), 8'(signed'(pair_q[1])), 8'(signed'(pair_q[0]))});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sum <= 1'b0;
      window_turn <= 1'b0;
    end else begin
      valid_sum <= valid_now;
      window_turn <= window_start_now;
    end
  end

  // WINDOW ACCUMULATORS
  // Gated off while no beat counts, which is every idle pass after its first window turn.
  logic clk_sums;
  logic [TAPS-1:0][SUM_BITS-1:0] sum_i;
  logic [TAPS-1:0][SUM_BITS-1:0] sum_q;
  logic [SUM_BITS-1:0]           total_i;
  logic [SUM_BITS-1:0]           total_q;

  clock_gate sums_gate (
    .clk       (clk),
    .enable    (valid_sum | window_turn),
    .test_mode (test_mode),
    .clk_gated (clk_sums)
  );

  function automatic logic [SUM_BITS-1:0] accumulate(input logic [SUM_BITS-1:0] sum, input logic [7:0] beat,
                                                      input logic restart, input logic counts);
    logic [SUM_BITS-1:0] base;
    logic [SUM_BITS-1:0] addend;
    base = restart ? '0 : sum;
    addend = counts ? SUM_BITS'(signed'(beat)) : '0;
    return base + addend;
  endfunction

  always_ff @(posedge clk_sums) begin
    for (int t = 0; t < TAPS; t++) begin
      sum_i[t] <= accumulate(sum_i[t], masked_i[t], window_turn, valid_sum);
      sum_q[t] <= accumulate(sum_q[t], masked_q[t], window_turn, valid_sum);
    end
    total_i <= accumulate(total_i, beat_i, window_turn, valid_sum);
    total_q <= accumulate(total_q, beat_q, window_turn, valid_sum);
  end

  // HOLDING BANK
  logic clk_held;
  logic [TAPS-1:0][SUM_BITS-1:0] held_i;
  logic [TAPS-1:0][SUM_BITS-1:0] held_q;
  logic [SUM_BITS-1:0]           held_total_i;
  logic [SUM_BITS-1:0]           held_total_q;

  clock_gate held_gate (
    .clk       (clk),
    .enable    (hold_load),
    .test_mode (test_mode),
    .clk_gated (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_i <= sum_i;
    held_q <= sum_q;
    held_total_i <= total_i;
    held_total_q <= total_q;
  end

  // DUMP READ PORT
  // The pair is picked by an AND-OR mux, so that the schedule's unused groups past the last
  // pair read zero rather than past the end of the bank when TAPS / 2 is not a power of two.
  // The true sum stays within +/-4608, so the difference is exact modulo 2^SUM_BITS.
  for (genvar j = 0; j < 2; j++) begin : pair_taps
    logic [SUM_BITS-1:0] selected_i;
    logic [SUM_BITS-1:0] selected_q;

    always_comb begin
      selected_i = '0;
      selected_q = '0;
      for (int p = 0; p < TAPS / 2; p++) begin
        selected_i |= held_i[2*p+j] & {SUM_BITS{pair_select == PAIR_BITS'(p)}};
        selected_q |= held_q[2*p+j] & {SUM_BITS{pair_select == PAIR_BITS'(p)}};
      end
    end

    assign window_i[j] = held_total_i - (selected_i << 1);
    assign window_q[j] = held_total_q - (selected_q << 1);
  end

endmodule
