`timescale 1ns/1ps

module epoch_tb;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] SHAPE_ADDR = 8'h03;
  localparam logic [7:0] SHAPE_LO = 8'h04;
  localparam logic [7:0] SHAPE_HI = 8'h05;

  localparam int  BLOCKS = 16;
  localparam int  CHANNELS = 16;
  localparam int  BLOCK_BEATS = 1024;
  localparam int  FRAME_CYCLES = 1024;
  localparam int  CODE_CHIPS = 1023;
  localparam real BEAT_NS = 976.5625;      // eight samples at 8.192 MS/s
  localparam int  EPOCH_LIMIT = 133333;    // 1 ms at 7.5 ns
  localparam int  SURE_CYCLE = 898;        // a block complete by this frame cycle makes the next frame
  localparam int  FIRST_ENTRY = 64;        // shape entries that a fit reads
  localparam int  LAST_ENTRY = 192;
  localparam real CHIP_TAPS = 8192.0 / 1023.0;

  // BLOCK PLAN
  // Each block may wait for a chosen frame cycle before its last beat, and its first two jobs
  // (channels 0 and 1, one a slot) lie a chosen distance ahead of the last jobs of the block
  // before (channels 14 and 15), which are the phases their slots hold. A cycle of -1 keeps
  // the stream's own timing.
  int hold_cycles [BLOCKS] = '{-1, 150, 898, 899, -1, 470, -1, 620, 905, 260, 700, -1, 1023, 780, 550, 897};
  int slot_distances [BLOCKS] = '{0, 0, 500, 511, 8, 500, 200, 511, 500, 1022, 500, 959, 1020, 200, 1007, 511};

  // Steps of channels 2 to 15 from their own phase in the block before
  int channel_distances [16] = '{0, 8, 200, 500, 511, 1020, 1022, 959, 1007, 1008, 16, 333, 700, 64, 127, 900};

  // DESIGN
  `include "refiner_ports.svh"

  `define VALUE_TABLE dut.u_fitter.u_values.macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define SLOPE_TABLE dut.u_fitter.u_slopes.macro.i_SRAM_1P_behavioral_bm_bist.memory

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  function automatic void fail(input string message);
    failed++;
    $display("FAIL at %0t: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      fail(message);
    end
  endfunction

  function automatic string grouped(input int value);
    if (value >= 1000) begin
      return $sformatf("%0d,%03d", value / 1000, value % 1000);
    end
    return $sformatf("%0d", value);
  endfunction

  // CLOCKS
  // The period is split into whole picoseconds, the low half rounded down, so that clk does
  // not drift against the beat times.
  real clock_period_ns = 7.5;

  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
      clock_period_ns = 7.5;
    end
    period_ps = longint'(clock_period_ns * 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #0.6;
    forever #20 ring_clk = ~ring_clk;
  end

  // FRAMES
  // The launch register's first flag marks frame cycle 0 of every pass. The bench acts 0.5 ns
  // after each falling edge, and what it sees and drives then belongs to the cycle that ends
  // at the next rising edge.
  int cycle = 0;
  int frame_index = -1;
  int frame_cycle = 0;
  bit active [int];

  always @(negedge clk) begin
    cycle++;
    if (dut.broadcast[41]) begin
      frame_index++;
      frame_cycle = 0;
      active[frame_index] = dut.broadcast[40];
    end else begin
      frame_cycle++;
    end
  end

  task automatic step();
    @(negedge clk);
    #0.5;
  endtask

  // RING
  int         frames_sent = 0;
  int         frames_returned = 0;
  int         frames_refused = 0;
  logic [7:0] returned [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      returned.push_back(ring_out_data);
      if (returned.size() == 5) begin
        frames_returned++;
        if (returned[4] !== 8'h01) begin
          frames_refused++;
          fail($sformatf("ring frame to register %h came back with status %h", returned[1], returned[4]));
        end
        returned.delete();
      end
    end
  end

  // Node 0 holds ring_in_ready low while it holds a frame, so frames can follow back to back
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [7:0] bytes [5];
    bytes = '{8'h80, address, data[15:8], data[7:0], 8'h00};
    for (int i = 0; i < 5; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      while (!ring_in_ready) begin
        @(negedge ring_clk);
      end
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    frames_sent++;
  endtask

  task automatic ring_drain();
    int waited = 0;
    while (frames_returned < frames_sent && waited < 1000) begin
      @(negedge ring_clk);
      waited++;
    end
    check(frames_returned == frames_sent, $sformatf("%0d of %0d ring frames came back", frames_returned, frames_sent));
  endtask

  // SHAPES
  // Triangle and BOC(1,1) correlation at x chips, in units of 2^-14, and their slopes per
  // tap in units of 2^-15. BPSK goes in bits 15:0 and BOC(1,1) in bits 31:16.
  function automatic real shape_value(input bit boc, input real x);
    real size;
    size = x < 0.0 ? -x : x;
    if (size >= 1.0) begin
      return 0.0;
    end
    if (!boc) begin
      return 1.0 - size;
    end
    return size <= 0.5 ? 1.0 - 3.0 * size : size - 1.0;
  endfunction

  function automatic real shape_slope(input bit boc, input real x);
    real size;
    real sign;
    size = x < 0.0 ? -x : x;
    sign = x < 0.0 ? -1.0 : 1.0;
    if (x == 0.0 || size >= 1.0) begin
      return 0.0;
    end
    if (!boc) begin
      return -sign;
    end
    if (size < 0.5) begin
      return -3.0 * sign;
    end
    return size == 0.5 ? -sign : sign;
  endfunction

  function automatic logic [31:0] shape_word(input bit slope, input int entry);
    real        x;
    logic [15:0] halves [2];
    x = (entry - 128) / 8.0 / CHIP_TAPS;
    for (int boc = 0; boc < 2; boc++) begin
      if (slope) begin
        halves[boc] = 16'(int'(shape_slope(boc[0], x) / CHIP_TAPS * 32768.0));
      end else begin
        halves[boc] = 16'(int'(shape_value(boc[0], x) * 16384.0));
      end
    end
    return {halves[1], halves[0]};
  endfunction

  // COMMANDS
  logic [63:0] commands [BLOCKS][CHANNELS];
  int          phases [BLOCKS][CHANNELS];

  function automatic logic [63:0] command(input int block, input int chan, input int chip);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'(chan);
    word[8:4] = 5'(chan * 2 + block % 2);
    word[9] = chan % 4 == 3;
    word[12:10] = 3'd7;
    word[31:16] = 16'(block * 7919 + chan * 10007);
    word[41:32] = 10'(chip);
    word[61:42] = 20'(chan * 1237 - 9000 + block * 40);
    return word;
  endfunction

  task automatic plan_commands();
    for (int block = 0; block < BLOCKS; block++) begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (block == 0) begin
          phases[block][chan] = (chan * 61 + 17) % CODE_CHIPS;
        end else if (chan < 2) begin
          phases[block][chan] = (phases[block - 1][chan + 14] + slot_distances[block]) % CODE_CHIPS;
        end else begin
          phases[block][chan] = (phases[block - 1][chan] + channel_distances[(block + 3 * chan) % 16]) % CODE_CHIPS;
        end
        commands[block][chan] = command(block, chan, phases[block][chan]);
      end
    end
  endtask

  // STREAM STATE
  int      beats_taken = 0;
  bit      beat_in_flight = 1'b0;
  realtime beat_due;
  int      beats_held = 0;               // cycles a due beat waited for sample_ready
  int      commands_taken = 0;
  bit      command_in_flight = 1'b0;
  int      command_cycles [BLOCKS * CHANNELS];
  int      blocks_complete = 0;
  int      complete_cycles [BLOCKS];
  int      complete_frames [BLOCKS];
  int      complete_at [BLOCKS];

  // RESULT STATE
  // Every block has one job a channel and runs after the block before, so the n-th result
  // of a channel belongs to block n.
  int         channel_words [CHANNELS];
  int         block_channels [BLOCKS];
  int         end_cycles [BLOCKS];
  int         blocks_done = 0;
  bit         second_word = 1'b0;
  logic [3:0] job_channel;

  task automatic take_result();
    int block;
    int chan;
    chan = int'(result_data[3:0]);
    if (result_data[4] !== second_word || (second_word && result_data[3:0] !== job_channel)) begin
      fail($sformatf("result word %h out of order after a word of channel %0d", result_data, job_channel));
    end
    if (!result_data[4]) begin
      check(result_data[7], $sformatf("channel %0d word 0 %h without the fitted flag", chan, result_data));
    end
    second_word = !result_data[4];
    job_channel = result_data[3:0];

    block = channel_words[chan] / 2;
    channel_words[chan]++;
    if (block >= blocks_complete) begin
      fail($sformatf("result word %h of channel %0d for block %0d, %0d blocks complete", result_data, chan, block,
                     blocks_complete));
      return;
    end
    if (channel_words[chan] % 2 == 0) begin
      block_channels[block]++;
      if (block_channels[block] == CHANNELS) begin
        end_cycles[block] = cycle;
        blocks_done++;
      end
    end
  endtask

  // One cycle of samples, commands and results, seen 0.5 ns after the falling edge
  task automatic tick();
    int block;
    bit held;

    // Results
    if (result_valid) begin
      take_result();
    end

    // Commands
    if (command_in_flight) begin
      command_valid = 1'b0;
      command_in_flight = 1'b0;
    end
    block = commands_taken / CHANNELS;
    if (!command_valid && block < BLOCKS && block <= blocks_complete) begin
      command_valid = 1'b1;
      command_data = commands[block][commands_taken % CHANNELS];
    end
    if (command_valid && command_ready) begin
      command_cycles[commands_taken] = cycle;
      commands_taken++;
      command_in_flight = 1'b1;
    end

    // Samples
    if (beat_in_flight) begin
      sample_valid = 1'b0;
      beat_in_flight = 1'b0;
    end
    block = beats_taken / BLOCK_BEATS;
    if (!sample_valid && block < BLOCKS && $realtime >= beat_due) begin
      held = beats_taken % BLOCK_BEATS == BLOCK_BEATS - 1 && hold_cycles[block] >= 0;
      if (!held || frame_cycle == hold_cycles[block]) begin
        sample_valid = 1'b1;
        sample_data = $urandom;
        // A held beat moves the rest of the stream along with it
        beat_due = (held ? $realtime : beat_due) + BEAT_NS;
      end
    end
    if (sample_valid) begin
      if (sample_ready) begin
        beats_taken++;
        beat_in_flight = 1'b1;
        if (beats_taken % BLOCK_BEATS == 0) begin
          complete_cycles[block] = cycle;
          complete_frames[block] = frame_index;
          complete_at[block] = frame_cycle;
          blocks_complete++;
        end
      end else begin
        beats_held++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int      words_limit;
    int      worst = 0;
    int      worst_block = 0;
    bit      eighths [8];
    int      eighth_count = 0;
    int      margin = EPOCH_LIMIT;

    $timeformat(-9, 1, " ns", 0);
    plan_commands();
    step();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) step();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) step();

    // Shape tables, then the fitter on
    // The fitter must run even though no result is checked, because a disabled fit ends at
    // frame cycle 4 and every result would then leave about 870 cycles early.
    for (int slope = 0; slope < 2; slope++) begin
      ring_write(SHAPE_ADDR, 16'(slope * 256 + FIRST_ENTRY));
      for (int entry = FIRST_ENTRY; entry <= LAST_ENTRY; entry++) begin
        logic [31:0] word;
        word = shape_word(slope[0], entry);
        ring_write(SHAPE_LO, word[15:0]);
        ring_write(SHAPE_HI, word[31:16]);
      end
    end
    ring_write(CONTROL, 16'h0001);
    ring_drain();
    check(`VALUE_TABLE[128] === shape_word(1'b0, 128) && `SLOPE_TABLE[100] === shape_word(1'b1, 100),
          $sformatf("shape tables hold %h and %h", `VALUE_TABLE[128], `SLOPE_TABLE[100]));
    check(frames_refused == 0, $sformatf("%0d ring frames refused", frames_refused));

    // Stream
    step();
    beat_due = $realtime;
    while (blocks_complete < BLOCKS) begin
      tick();
      step();
    end
    sample_valid = 1'b0;
    command_valid = 1'b0;
    words_limit = cycle + 2 * EPOCH_LIMIT;
    while (blocks_done < BLOCKS && cycle < words_limit) begin
      if (result_valid) begin
        take_result();
      end
      step();
    end
    repeat (2 * FRAME_CYCLES) begin
      if (result_valid) begin
        take_result();
      end
      step();
    end

    // Blocks
    for (int block = 0; block < BLOCKS; block++) begin
      int first_frame;
      int expected_frames;
      int epoch;
      string name;

      name = $sformatf("block %0d complete at frame cycle %0d", block, complete_at[block]);
      if (hold_cycles[block] >= 0) begin
        check(complete_at[block] == hold_cycles[block],
              $sformatf("%s, held for frame cycle %0d", name, hold_cycles[block]));
      end
      if (complete_at[block] < 0 || complete_at[block] >= FRAME_CYCLES) begin
        fail($sformatf("%s, outside the frame", name));
      end else if (!eighths[complete_at[block] / 128]) begin
        eighths[complete_at[block] / 128] = 1'b1;
        eighth_count++;
      end

      for (int chan = 0; chan < CHANNELS; chan++) begin
        int taken;
        taken = command_cycles[block * CHANNELS + chan];
        check(taken < complete_cycles[block] && (block == 0 || taken > complete_cycles[block - 1]),
              $sformatf("%s: channel %0d's command taken at cycle %0d, outside its block", name, chan, taken));
        margin = complete_cycles[block] - taken < margin ? complete_cycles[block] - taken : margin;
      end

      first_frame = complete_frames[block] + 1;
      while (first_frame < frame_index && !active[first_frame]) begin
        first_frame++;
      end
      expected_frames = complete_at[block] <= SURE_CYCLE ? 1 : 2;
      check(first_frame - complete_frames[block] == expected_frames,
            $sformatf("%s: first pass at frame +%0d, expected +%0d", name, first_frame - complete_frames[block],
                      expected_frames));

      if (block_channels[block] != CHANNELS) begin
        fail($sformatf("%s: results of %0d of %0d jobs", name, block_channels[block], CHANNELS));
        continue;
      end
      epoch = end_cycles[block] - complete_cycles[block];
      check(epoch <= EPOCH_LIMIT, $sformatf("%s: epoch of %s cycles, limit %s", name, grouped(epoch), grouped(EPOCH_LIMIT)));
      if (epoch > worst) begin
        worst = epoch;
        worst_block = block;
      end
      $display("epoch block %0d: completed at frame cycle %0d, slots %0d chips on, first pass at frame +%0d, %s cycles",
               block, complete_at[block], block == 0 ? 0 : slot_distances[block], first_frame - complete_frames[block],
               grouped(epoch));
    end

    // Whole run
    for (int chan = 0; chan < CHANNELS; chan++) begin
      check(channel_words[chan] == 2 * BLOCKS,
            $sformatf("channel %0d returned %0d result words for %0d commands", chan, channel_words[chan], BLOCKS));
    end
    check(second_word == 1'b0, "the last result ended after word 0");
    check(eighth_count >= 7, $sformatf("blocks completed in %0d of the frame's eighths", eighth_count));
    check(beats_held == 0, $sformatf("beats waited %0d cycles for sample_ready", beats_held));
    $display("blocks completed in %0d of the frame's eighths, beats waited %0d cycles for sample_ready",
             eighth_count, beats_held);
    $display("every block's last command was taken %s cycles or more before the block completed", grouped(margin));
    $display("worst epoch %s cycles of %s (block %0d)", grouped(worst), grouped(EPOCH_LIMIT), worst_block);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #((BLOCKS + 4) * 1ms);
    fail("time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
