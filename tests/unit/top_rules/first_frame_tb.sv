`timescale 1ns/1ps

module first_frame_tb;

  localparam int BLOCK_BEATS = 1024;
  localparam int FRAME_CYCLES = 1024;
  localparam int SURE_CYCLE = 898;        // a block complete by this frame cycle makes the next frame
  localparam int FIRST_CHIP = 100;
  localparam int FRACTION = 16'h3a7c;

  // DESIGN
  `include "refiner_ports.svh"

  // CLOCKS
  always begin
    #3.333 clk = 1'b1;
    #3.334 clk = 1'b0;
  end

  initial begin
    #0.6;
    forever #20 ring_clk = ~ring_clk;
  end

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

  // FRAMES
  // The launch register's first flag marks frame cycle 0 of every pass, idle or active.
  // Outputs are read at the falling edge of clk, and the bench acts 0.5 ns after it.
  int frame_index = -1;
  int frame_cycle = 0;
  int active_frames [$];

  always @(negedge clk) begin
    if (dut.broadcast[41]) begin
      frame_index++;
      frame_cycle = 0;
      if (dut.broadcast[40]) begin
        active_frames.push_back(frame_index);
      end
    end else begin
      frame_cycle++;
    end
  end

  task automatic step();
    @(negedge clk);
    #0.5;
  endtask

  // RESULTS
  int words = 0;

  always @(negedge clk) begin
    if (result_valid) begin
      words++;
    end
  end

  // STIMULUS
  function automatic logic [63:0] command(input int chan, input int chip);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'(chan);
    word[8:4] = 5'(chan + 3);
    word[41:32] = 10'(chip);
    word[31:16] = 16'(FRACTION);
    word[61:42] = 20'(chan * 1000 - 7000);
    return word;
  endfunction

  task automatic post(input logic [63:0] word);
    step();
    command_valid = 1'b1;
    command_data = word;
    while (!command_ready) begin
      step();
    end
    step();
    command_valid = 1'b0;
  endtask

  // Offers count beats, one a cycle while sample_ready is 1
  task automatic offer_beats(input int count);
    int taken = 0;
    step();
    while (taken < count) begin
      sample_valid = 1'b1;
      sample_data = $urandom;
      if (sample_ready) begin
        taken++;
      end
      step();
    end
    sample_valid = 1'b0;
  endtask

  // The last beat of a block, taken at the end of the given frame cycle
  task automatic complete_at(input int frame, input int cycle, output bit placed);
    while (frame_index < frame || (frame_index == frame && frame_cycle < cycle)) begin
      step();
    end
    placed = frame_index == frame && frame_cycle == cycle && sample_ready;
    sample_valid = 1'b1;
    sample_data = $urandom;
    step();
    sample_valid = 1'b0;
  endtask

  // Frame of the next active pass, or -1
  task automatic next_pass(input int after, input int limit, output int frame);
    frame = -1;
    while (frame < 0 && frame_index <= limit) begin
      while (active_frames.size() > 0 && frame < 0) begin
        int candidate;
        candidate = active_frames.pop_front();
        if (candidate > after) begin
          frame = candidate;
        end
      end
      step();
    end
  endtask

  task automatic wait_words(input int count);
    int waited = 0;
    while (words < count && waited < 8 * FRAME_CYCLES) begin
      step();
      waited++;
    end
    check(words == count, $sformatf("%0d result words, expected %0d", words, count));
  endtask

  // SEQUENCE
  int distances [5] = '{0, 8, 200, 500, 511};
  int cycles [9] = '{0, 300, 600, 700, 850, SURE_CYCLE, SURE_CYCLE + 1, 940, 1000};
  int delays [9][5];
  int slot_a_parity;
  int chip = FIRST_CHIP;
  int chan = 0;

  initial begin
    int first_frame;
    int words_before;
    bit placed;

    $timeformat(-9, 1, " ns", 0);
    step();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) step();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) step();

    // A first job sets slot A's generator to FIRST_CHIP and gives the parity of slot A's frames
    post(command(chan, chip));
    offer_beats(BLOCK_BEATS);
    next_pass(-1, 8, first_frame);
    check(first_frame >= 0, "no pass of the first job");
    slot_a_parity = first_frame % 2;
    wait_words(2);
    repeat (2 * FRAME_CYCLES) step();

    // Each job is the only one of its block, so slot A runs it
    for (int c = 0; c < 9; c++) begin
      for (int d = 0; d < 5; d++) begin
        int target;
        int frame;
        chan = (chan + 1) % 16;
        chip = (chip + distances[d]) % 1023;
        words_before = words;
        post(command(chan, chip));
        offer_beats(BLOCK_BEATS - 1);

        // The block completes in the next frame of slot B that leaves time to reach the cycle
        target = frame_index + 1;
        if (target % 2 == slot_a_parity) begin
          target++;
        end
        complete_at(target, cycles[c], placed);
        check(placed, $sformatf("block of the job %0d chips on could not complete at frame %0d cycle %0d",
                                distances[d], target, cycles[c]));
        next_pass(target, target + 8, frame);
        delays[c][d] = frame < 0 ? -1 : frame - target;
        // A later completion misses the next frame of slot A and takes the one after
        check(delays[c][d] == (cycles[c] <= SURE_CYCLE ? 1 : 3),
              $sformatf("job %0d chips from slot A's last phase, block complete at frame cycle %0d: first pass %0d frames after that frame, expected %0d",
                        distances[d], cycles[c], delays[c][d], cycles[c] <= SURE_CYCLE ? 1 : 3));
        wait_words(words_before + 2);
        repeat (FRAME_CYCLES) step();
      end

      for (int d = 1; d < 5; d++) begin
        check(delays[c][d] == delays[c][0],
              $sformatf("block complete at frame cycle %0d: first pass %0d frames later at %0d chips, %0d at 0 chips",
                        cycles[c], delays[c][d], distances[d], delays[c][0]));
      end
      $display("block complete at frame cycle %3d: first pass %0d %0d %0d %0d %0d frames later at %0d %0d %0d %0d %0d chips",
               cycles[c], delays[c][0], delays[c][1], delays[c][2], delays[c][3], delays[c][4],
               distances[0], distances[1], distances[2], distances[3], distances[4]);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    fail("time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
