// Surface memory schedule: window dumps by read-modify-write and sweeps onto the own return slot.
module surface_control
  import refiner_pkg::*;
#(
  parameter int SUM_BITS = 14
) (
  input  logic                          clk,
  input  logic                          rst_n,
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
  logic       window_active;
  logic       window_first;
  logic [3:0] window_channel;
  logic       dump_pending;
  logic       dump_first;
  logic [3:0] dump_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      dump_pending <= 1'b0;
    end else if (window_turn) begin
      window_active <= pass_active;
      dump_pending <= window_active;
    end
  end

  always_ff @(posedge clk) begin
    if (window_turn) begin
      window_first <= frame_cycle[9:6] == 4'd0;
      window_channel <= pass_channel;
      dump_first <= window_first;
      dump_channel <= window_channel;
    end
  end

  assign hold_load = window_turn & window_active;

  // SWEEP REQUESTS
  // A strobe waits for the next window boundary of the input register and is dropped
  // while another sweep waits or runs.
  logic       window_boundary;
  logic       sweep_accept;
  logic       sweep_pending;
  logic [3:0] pending_channel;
  logic       sweep_running;
  logic [3:0] running_channel;
  logic       sweep_active;
  logic [3:0] sweep_channel;

  assign window_boundary = frame_cycle[5:0] == 6'd0;
  assign sweep_accept = sweep_strobe & ~sweep_pending & (window_boundary | ~sweep_running);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
      sweep_running <= 1'b0;
      sweep_active <= 1'b0;
    end else begin
      if (window_boundary) begin
        sweep_running <= sweep_pending;
        sweep_pending <= sweep_accept;
      end else if (sweep_accept) begin
        sweep_pending <= 1'b1;
      end
      if (window_turn) begin
        sweep_active <= sweep_running;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_accept) begin
      pending_channel <= sweep_request;
    end
    if (window_boundary) begin
      running_channel <= pending_channel;
    end
    if (window_turn) begin
      sweep_channel <= running_channel;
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
  logic [1:0]           macro_enable;
  logic                 macro_write;
  logic [7:0]           macro_addr;
  logic [1:0][47:0]     macro_wdata;
  logic [1:0][47:0]     macro_rdata;
  logic [1:0][47:0]     read_data;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 2'b00;
      macro_write <= 1'b0;
    end else begin
      macro_enable[0] <= dump_read | dump_write | sweep_read[0];
      macro_enable[1] <= dump_read | dump_write | sweep_read[1];
      macro_write <= dump_write;
    end
  end

  always_ff @(posedge clk) begin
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

  // Read registers sit at the macro pins because DOUT arrives late in the cycle.
  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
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
  logic [1:0][SUM_BITS-1:0] correction_i;
  logic [1:0][SUM_BITS-1:0] correction_q;

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      correction_i <= window_i;
      correction_q <= window_q;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : dump_adders
    logic [47:0] base;

    assign base = dump_first ? 48'd0 : read_data[m];

    always_ff @(posedge clk) begin
      if (dump_write) begin
        macro_wdata[m] <= {add_window(base[47:24], correction_q[m]), add_window(base[23:0], correction_i[m])};
      end
    end
  end

  // SWEEP POINTS
  // A point leaves on the slot two cycles after the macro read it.
  logic [2:0]       point_valid;
  logic [2:0][4:0]  point_tap;
  logic [47:0]      point_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 3'b000;
    end else begin
      point_valid <= {point_valid[1:0], sweep_read != 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    point_tap <= {point_tap[1:0], 5'({group, sweep_read[1]})};
  end

  assign point_word = read_data[point_tap[2][0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (point_valid[2]) begin
      slot <= {pass_enable, point_tap[2] == 5'(TAPS - 1), 1'b1, point_tap[2], point_word};
    end else begin
      slot <= '0;
    end
  end

endmodule
