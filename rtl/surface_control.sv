// Surface memory schedule: window dumps by read-modify-write and sweeps onto the own return slot.
module surface_control
  import refiner_pkg::*;
#(
  parameter int SUM_BITS = 14
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [9:0]                    frame_cycle,    // of the word in the input register
  input  logic                          sweep_strobe,
  input  logic [3:0]                    sweep_request,  // channel named by the strobe
  input  logic                          pass_active,
  input  logic [3:0]                    pass_channel,
  input  logic                          pass_enable,
  input  logic                          window_turn,
  output logic                          hold_load,
  output logic [$clog2(TAPS/2)-1:0]     pair_select,
  input  logic [1:0][SUM_BITS-1:0]      window_i,
  input  logic [1:0][SUM_BITS-1:0]      window_q,
  output logic [SLOT_BITS-1:0]          slot
);

  localparam int PAIRS = TAPS / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);

  // WINDOW BOOKKEEPING
  logic       clk_turn;
  logic       window_active;
  logic       window_first;
  logic [3:0] window_channel;
  logic       dump_pending;
  logic       dump_first;
  logic [3:0] dump_channel;
  logic       sweep_running;
  logic [3:0] running_channel;
  logic       sweep_active;
  logic [3:0] sweep_channel;

  // Gates of groups with reset flops also open in reset, because a simulation that
  // starts in reset sees no reset edge and resets them only on a clock edge.
  clock_gate turn_gate (
    .clk       (clk),
    .enable    (window_turn | ~rst_n),
    .test_mode (test_mode),
    .clk_gated (clk_turn)
  );

  always_ff @(posedge clk_turn or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      dump_pending <= 1'b0;
      sweep_active <= 1'b0;
    end else begin
      window_active <= pass_active;
      dump_pending <= window_active;
      sweep_active <= sweep_running;
    end
  end

  always_ff @(posedge clk_turn) begin
    if (window_turn) begin
      window_first <= frame_cycle[9:6] == 4'd0;
      window_channel <= pass_channel;
      dump_first <= window_first;
      dump_channel <= window_channel;
      sweep_channel <= running_channel;
    end
  end

  assign hold_load = window_turn & window_active;

  // SWEEP REQUESTS
  // A strobe waits for the next window boundary of the input register and is dropped
  // while another sweep waits or runs.
  logic       window_boundary;
  logic       sweep_accept;
  logic       clk_request;
  logic       sweep_pending;
  logic [3:0] pending_channel;

  assign window_boundary = frame_cycle[5:0] == 6'd0;
  assign sweep_accept = sweep_strobe & ~sweep_pending & (window_boundary | ~sweep_running);

  clock_gate request_gate (
    .clk       (clk),
    .enable    (window_boundary | sweep_accept | ~rst_n),
    .test_mode (test_mode),
    .clk_gated (clk_request)
  );

  // Between boundaries the clock only runs for an accepted strobe.
  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
      sweep_running <= 1'b0;
    end else if (window_boundary) begin
      sweep_running <= sweep_pending;
      sweep_pending <= sweep_accept;
    end else begin
      sweep_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk_request) begin
    if (sweep_accept) begin
      pending_channel <= sweep_request;
    end
    if (window_boundary) begin
      running_channel <= pending_channel;
    end
  end

  // MEMORY SCHEDULE
  // Each group of four cycles serves one tap pair at channel x 16 + group in both macros:
  // dump read, sweep read of macro 0, sweep read of macro 1, dump write. The schedule
  // counter names the cycle being set up, which runs one cycle later from the pin registers.
  logic [5:0]           schedule;
  logic [3:0]           group;
  logic [1:0]           phase;
  logic                 group_used;
  logic                 dump_read;
  logic                 dump_write;
  logic [1:0]           sweep_read;
  logic                 macro_access;
  logic [1:0]           macro_enable;
  logic                 macro_write;
  logic [1:0]           read_done;
  logic [7:0]           macro_addr;
  logic [1:0][47:0]     macro_wdata;
  logic [1:0][47:0]     macro_rdata;
  logic [1:0][47:0]     read_data;
  logic [2:0]           point_valid;
  logic [2:0][4:0]      point_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule <= 6'd0;
    end else if (window_turn) begin
      schedule <= 6'd0;
    end else begin
      schedule <= schedule + 6'd1;
    end
  end

  assign group = schedule[5:2];
  assign phase = schedule[1:0];
  assign group_used = 5'(group) < 5'(PAIRS);
  assign pair_select = PAIR_BITS'(group);

  assign dump_read = dump_pending & ~dump_first & group_used & (phase == 2'd0);
  assign dump_write = dump_pending & group_used & (phase == 2'd3);
  assign sweep_read[0] = sweep_active & group_used & (phase == 2'd1);
  assign sweep_read[1] = sweep_active & group_used & (phase == 2'd2);
  assign macro_access = dump_read | dump_write | (sweep_read != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 2'b00;
      macro_write <= 1'b0;
      read_done <= 2'b00;
    end else begin
      macro_enable[0] <= dump_read | dump_write | sweep_read[0];
      macro_enable[1] <= dump_read | dump_write | sweep_read[1];
      macro_write <= dump_write;
      read_done <= macro_enable & {2{~macro_write}};
    end
  end

  // The address and the tap numbers of the sweep points move only in the cycles that
  // set up an access or carry a point towards the slot.
  logic clk_access;

  clock_gate access_gate (
    .clk       (clk),
    .enable    (macro_access | point_valid[0] | point_valid[1]),
    .test_mode (test_mode),
    .clk_gated (clk_access)
  );

  always_ff @(posedge clk_access) begin
    macro_addr <= {(sweep_read != 2'b00) ? sweep_channel : dump_channel, group};
  end

  for (genvar m = 0; m < 2; m++) begin : macros
    sram_256x48 surface (
      .clk    (clk),
      .enable (macro_enable[m]),
      .write  (macro_write),
      .addr   (macro_addr),
      .wdata  (macro_wdata[m]),
      .rdata  (macro_rdata[m])
    );
  end

  // Read registers sit at the macro pins because DOUT arrives late in the cycle. Each
  // loads only in the cycle after a read of its own macro, which is the only data that a
  // dump or a sweep point takes from it.
  for (genvar m = 0; m < 2; m++) begin : read_registers
    logic clk_read;

    clock_gate read_gate (
      .clk       (clk),
      .enable    (read_done[m]),
      .test_mode (test_mode),
      .clk_gated (clk_read)
    );

    always_ff @(posedge clk_read) begin
      read_data[m] <= macro_rdata[m];
    end
  end

  // DUMP ARITHMETIC
  // The window sum is sign-extended to 24 bits. The upper bits take -1, 0 or +1, picked
  // by the sign of the sum and the carry of the lower bits, to keep one short adder per cycle.
  function automatic logic [23:0] add_window(input logic [23:0] word, input logic [SUM_BITS-1:0] sum);
    logic [SUM_BITS:0]      low;
    logic [23-SUM_BITS:0]   high;
    low = {1'b0, word[SUM_BITS-1:0]} + {1'b0, sum};
    case ({sum[SUM_BITS-1], low[SUM_BITS]})
      2'b01:   high = word[23:SUM_BITS] + 1'b1;
      2'b10:   high = word[23:SUM_BITS] - 1'b1;
      default: high = word[23:SUM_BITS];
    endcase
    return {high, low[SUM_BITS-1:0]};
  endfunction

  // The held sums of a pair are selected one cycle ahead of the add. Note that the holding
  // bank reloads at the end of the last group's add cycle, so no later read of it is possible.
  // Only the cycle before a dump write loads the corrections, since that write is their
  // one reader.
  logic                     correction_load;
  logic                     clk_correction;
  logic [1:0][SUM_BITS-1:0] correction_i;
  logic [1:0][SUM_BITS-1:0] correction_q;
  logic                     clk_wdata;

  assign correction_load = dump_pending & group_used & (phase == 2'd2);

  clock_gate correction_gate (
    .clk       (clk),
    .enable    (correction_load),
    .test_mode (test_mode),
    .clk_gated (clk_correction)
  );

  always_ff @(posedge clk_correction) begin
    correction_i <= window_i;
    correction_q <= window_q;
  end

  clock_gate wdata_gate (
    .clk       (clk),
    .enable    (dump_write),
    .test_mode (test_mode),
    .clk_gated (clk_wdata)
  );

  for (genvar m = 0; m < 2; m++) begin : dump_adders
    logic [47:0] base;

    assign base = dump_first ? 48'd0 : read_data[m];

    always_ff @(posedge clk_wdata) begin
      macro_wdata[m] <= {add_window(base[47:24], correction_q[m]), add_window(base[23:0], correction_i[m])};
    end
  end

  // SWEEP POINTS
  // A point leaves on the slot two cycles after the macro read it.
  logic [47:0]      point_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 3'b000;
    end else begin
      point_valid <= {point_valid[1:0], sweep_read != 2'b00};
    end
  end

  always_ff @(posedge clk_access) begin
    point_tap <= {point_tap[1:0], 5'({group, sweep_read[1]})};
  end

  assign point_word = read_data[point_tap[2][0]];

  // The slot clears in the cycle after a point, so it is clocked while a point arrives,
  // while its point flag (bit 53) is set and in reset.
  logic clk_slot;

  clock_gate slot_gate (
    .clk       (clk),
    .enable    (point_valid[2] | slot[53] | ~rst_n),
    .test_mode (test_mode),
    .clk_gated (clk_slot)
  );

  always_ff @(posedge clk_slot or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (point_valid[2]) begin
      slot <= {pass_enable, point_tap[2] == 5'(TAPS - 1), 1'b1, point_tap[2], point_word};
    end else begin
      slot <= '0;
    end
  end

endmodule
