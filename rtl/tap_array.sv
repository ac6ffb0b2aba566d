// Correlation taps: window accumulators of the masked beat sums and the holding bank.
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
  // Beats that do not count enter as zero, so the accumulators need no valid term.
  logic [7:0][4:0]  term_i;
  logic [7:0][4:0]  term_q;
  logic [3:0][5:0]  pair_i;
  logic [3:0][5:0]  pair_q;
  logic [7:0]       replica_now;
  logic [HISTORY-1:0] history;
  logic             valid_now;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      term_i[k] <= valid ? rotated_i[k] : 5'd0;
      term_q[k] <= valid ? rotated_q[k] : 5'd0;
    end
    for (int p = 0; p < 4; p++) begin
      pair_i[p] <= valid ? 6'(signed'(rotated_i[2*p])) + 6'(signed'(rotated_i[2*p+1])) : 6'd0;
      pair_q[p] <= valid ? 6'(signed'(rotated_q[2*p])) + 6'(signed'(rotated_q[2*p+1])) : 6'd0;
    end
    replica_now <= replica;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_now <= 1'b0;
      window_turn <= 1'b0;
    end else begin
      valid_now <= valid;
      window_turn <= window_start;
    end
  end

  // REPLICA WINDOW
  // Bit i is the replica of sample 8 b + i - HISTORY. The history takes the preload
  // together with the first beat, which keeps the preload mux off the accumulate path.
  logic [SPAN-1:0] span;

  assign span = {replica_now, history};

  always_ff @(posedge clk) begin
    if (first) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= preload[HISTORY-1-i];
      end
    end else begin
      history <= span[SPAN-1:8];
    end
  end

  // WINDOW ACCUMULATORS
  // Gated off while no beat counts, which is every idle pass after its first window turn.
  // Each tap adds its four selected pair terms straight to the sum, so that one carry-save
  // tree and one adder serve the beat.
  logic clk_sums;
  logic [TAPS-1:0][SUM_BITS-1:0] sum_i;
  logic [TAPS-1:0][SUM_BITS-1:0] sum_q;
  logic [SUM_BITS-1:0]           total_i;
  logic [SUM_BITS-1:0]           total_q;

  clock_gate sums_gate (
    .clk       (clk),
    .enable    (valid_now | window_turn),
    .test_mode (test_mode),
    .clk_gated (clk_sums)
  );

  function automatic logic [SUM_BITS-1:0] select_term(input logic [1:0] mask, input logic [4:0] even,
                                                       input logic [4:0] odd, input logic [5:0] both);
    case (mask)
      2'b01:   return SUM_BITS'(signed'(even));
      2'b10:   return SUM_BITS'(signed'(odd));
      2'b11:   return SUM_BITS'(signed'(both));
      default: return '0;
    endcase
  endfunction

  for (genvar t = 0; t < TAPS; t++) begin : taps
    logic [3:0][SUM_BITS-1:0] selected_i;
    logic [3:0][SUM_BITS-1:0] selected_q;
    logic [SUM_BITS-1:0]      base_i;
    logic [SUM_BITS-1:0]      base_q;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        selected_i[p] = select_term(span[2*p+HISTORY-t +: 2], term_i[2*p], term_i[2*p+1], pair_i[p]);
        selected_q[p] = select_term(span[2*p+HISTORY-t +: 2], term_q[2*p], term_q[2*p+1], pair_q[p]);
      end
    end

    assign base_i = window_turn ? '0 : sum_i[t];
    assign base_q = window_turn ? '0 : sum_q[t];

    always_ff @(posedge clk_sums) begin
      sum_i[t] <= base_i + selected_i[0] + selected_i[1] + selected_i[2] + selected_i[3];
      sum_q[t] <= base_q + selected_q[0] + selected_q[1] + selected_q[2] + selected_q[3];
    end
  end

  // BEAT TOTALS
  logic [3:0][SUM_BITS-1:0] counted_i;
  logic [3:0][SUM_BITS-1:0] counted_q;
  logic [SUM_BITS-1:0]      total_base_i;
  logic [SUM_BITS-1:0]      total_base_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      counted_i[p] = SUM_BITS'(signed'(pair_i[p]));
      counted_q[p] = SUM_BITS'(signed'(pair_q[p]));
    end
  end

  assign total_base_i = window_turn ? '0 : total_i;
  assign total_base_q = window_turn ? '0 : total_q;

  always_ff @(posedge clk_sums) begin
    total_i <= total_base_i + counted_i[0] + counted_i[1] + counted_i[2] + counted_i[3];
    total_q <= total_base_q + counted_q[0] + counted_q[1] + counted_q[2] + counted_q[3];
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
