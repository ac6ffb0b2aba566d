// Replica bits of the running pass and preload bits of the next, from one generator per slot.
module code_generator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [9:0]      frame_cycle,
  input  logic            current_slot,
  input  logic            pass_active,
  input  logic            next_active,
  input  logic            preload_step,
  input  logic [1:0][4:0] slot_prn,
  input  logic [1:0]      slot_boc,
  input  logic [1:0]      target_load,
  input  logic [25:0]     target,
  output logic [1:0]      positioned,
  output logic [7:0]      replica_bits,     // beat that enters the launch register next
  output logic [31:0]     preload           // bit j-1: replica bit of sample -j
);

  import refiner_pkg::*;

  localparam int SHIFT_BITS = 8 * PRELOAD_BEATS - 1;

  logic                  last_cycle;
  logic                  run_slot;
  logic [7:0]            beat_bits [2];
  logic [SHIFT_BITS-1:0] preload_shift;

  // The next frame's generator gives beat 0 while the launch register holds beat 1023
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_cycle <= 1'b0;
    end else begin
      last_cycle <= frame_cycle == 10'd1022;
    end
  end

  assign run_slot = last_cycle ? ~current_slot : current_slot;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic beat_step;

    assign beat_step = (s[0] == current_slot)
                       ? (pass_active & ~last_cycle)
                       : ((next_active & last_cycle) | preload_step);

    replica_generator u_replica_generator (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .prn         (slot_prn[s]),
      .boc         (slot_boc[s]),
      .target_load (target_load[s]),
      .target      (target),
      .beat_step   (beat_step),
      .positioned  (positioned[s]),
      .beat_bits   (beat_bits[s])
    );
  end

  assign replica_bits = beat_bits[run_slot];

  // PRELOAD
  // The beats before sample 0 shift in oldest first, and the oldest sample falls off the end
  logic preload_clk;

  clock_gate preload_gate (
    .clk       (clk),
    .enable    (preload_step),
    .test_mode (test_mode),
    .clk_gated (preload_clk)
  );

  always_ff @(posedge preload_clk) begin
    preload_shift <= {beat_bits[~current_slot], preload_shift[SHIFT_BITS-1:8]};
  end

  always_comb begin
    preload = '0;
    for (int j = 1; j < TAPS; j++) begin
      preload[j - 1] = preload_shift[SHIFT_BITS - j];
    end
  end

endmodule
