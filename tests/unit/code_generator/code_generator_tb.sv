`timescale 1ns/1ps

module code_generator_tb;

  localparam int unsigned CODE_MODULUS = 1023 * 65536;
  localparam int unsigned BEAT_STEP = 8 * 8184;
  localparam int unsigned TARGET_OFFSET = CODE_MODULUS + 94116 - 24 * 8184;   // start less three beats
  localparam int SEEK_LIMIT = 32;
  localparam int DECIDE_CYCLE = 944;
  localparam int CONFIG_CYCLE = 960;
  localparam int LAST_LOAD_CYCLE = 900;
  localparam int LAST_STEP_CYCLE = 1000;
  localparam int WAIT_LIMIT = 1200;
  localparam int PASS_BEATS = 1024;

  // What follows a seek, as written by gen_seeks.py
  localparam int NONE = 0;
  localparam int PRELOAD = 1;
  localparam int PASS = 2;
  localparam int IDLE = 3;

  // Distances that must be covered, as chips ahead round the code: 0, 1, 7, 8, 9, 15 and
  // 16 behind, then the forward ones
  localparam int DISTANCES = 19;
  localparam int REQUIRED [DISTANCES] = '{
    0, 1022, 1016, 1015, 1014, 1008, 1007,
    1, 7, 8, 63, 64, 65, 511, 959, 960, 1007, 1008, 1022
  };

  // DESIGN
  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [9:0]      frame_cycle;
  logic            current_slot;
  logic            pass_active;
  logic            next_active;
  logic            frame_preload;
  logic            seek_preload = 1'b0;
  logic            preload_step;
  logic [1:0][4:0] slot_prn = '0;
  logic [1:0]      slot_boc = '0;
  logic [1:0]      target_load;
  logic [25:0]     target;
  logic [1:0]      positioned;
  logic [7:0]      replica_bits;
  logic [31:0]     preload;

  always #3.3335 clk = ~clk;

  // PHASE PIPELINE
  // As in the scheduler, a code phase reaches the offset stage one cycle after it is issued,
  // and the target load comes two cycles later.
  logic        issue_valid = 1'b0;
  logic        issue_target = 1'b0;
  logic        issue_slot = 1'b0;
  logic [25:0] issue_code = '0;
  logic [2:0]  phase_valid;
  logic [2:0]  phase_target;
  logic [2:0]  phase_slot;
  logic [25:0] phase_code;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= '0;
      phase_target <= '0;
      phase_slot <= '0;
      phase_code <= '0;
    end else begin
      phase_valid <= {phase_valid[1:0], issue_valid};
      phase_target <= {phase_target[1:0], issue_target};
      phase_slot <= {phase_slot[1:0], issue_slot};
      if (issue_valid) begin
        phase_code <= issue_code;
      end
    end
  end

  code_phase_offset #(
    .OFFSET (TARGET_OFFSET)
  ) u_target_offset (
    .clk       (clk),
    .test_mode (1'b0),
    .load_sum  (phase_valid[0]),
    .load_out  (phase_valid[1]),
    .phase_in  (phase_code),
    .phase_out (target)
  );

  for (genvar s = 0; s < 2; s++) begin : g_load
    assign target_load[s] = phase_valid[2] & phase_target[2] & (phase_slot[2] == s[0]);
  end

  // FRAMES
  // The scheduler's frame counter and decision. A pass starts when the seek process asks for it.
  logic start_wanted = 1'b0;
  logic decide;
  logic frame_end;

  assign decide = frame_cycle == 10'(DECIDE_CYCLE);
  assign frame_end = frame_cycle == 10'd1023;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= 10'd1016;
      current_slot <= 1'b1;
      pass_active <= 1'b0;
      next_active <= 1'b0;
      frame_preload <= 1'b0;
    end else begin
      frame_cycle <= frame_cycle + 10'd1;
      frame_preload <= (decide ? start_wanted : next_active)
                       && frame_cycle >= 10'(DECIDE_CYCLE) && frame_cycle < 10'(DECIDE_CYCLE + 3);
      if (decide) begin
        next_active <= start_wanted;
      end
      if (frame_end) begin
        current_slot <= ~current_slot;
        pass_active <= next_active;
        next_active <= 1'b0;
      end
    end
  end

  assign preload_step = frame_preload | seek_preload;

  code_generator dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .frame_cycle  (frame_cycle),
    .current_slot (current_slot),
    .pass_active  (pass_active),
    .next_active  (next_active),
    .preload_step (preload_step),
    .slot_prn     (slot_prn),
    .slot_boc     (slot_boc),
    .target_load  (target_load),
    .target       (target),
    .positioned   (positioned),
    .replica_bits (replica_bits),
    .preload      (preload)
  );

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endfunction

  // BEAT MONITOR
  // Follows each generator's code phase through loads and beats, and compares every beat of
  // a pass with the model's bits.
  logic [PASS_BEATS*8-1:0] pass_bits [2];
  int                      pass_seek [2];
  int                      pass_errors [2];
  int                      passes_checked = 0;
  int unsigned             loading [2];             // target of the load in flight
  int unsigned             position [2];

  function automatic bit beat_taken(input int slot);
    if (slot[0] == current_slot) begin
      return pass_active && !frame_end;
    end
    return (next_active && frame_end) || preload_step;
  endfunction

  task automatic check_beat(input int slot, input int beat);
    logic [7:0] expected;
    expected = pass_bits[slot][8 * beat +: 8];
    if (replica_bits != expected) begin
      pass_errors[slot]++;
      if (pass_errors[slot] <= 3) begin
        $display("FAIL at %0t: slot %0d seek %0d beat %0d: replica bits %02h, expected %02h",
                 $realtime, slot, pass_seek[slot], beat, replica_bits, expected);
      end
    end
    if (beat == PASS_BEATS - 1) begin
      passes_checked++;
      check(pass_errors[slot] == 0, $sformatf("slot %0d seek %0d: %0d of %0d beats of the pass differ",
                                              slot, pass_seek[slot], pass_errors[slot], PASS_BEATS));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (next_active && frame_end) begin
        pass_errors[!current_slot] = 0;
        check_beat(!current_slot, 0);
      end
      if (pass_active && !frame_end) begin
        check_beat(current_slot, int'(frame_cycle) + 1);
      end
      for (int s = 0; s < 2; s++) begin
        if (target_load[s]) begin
          position[s] <= loading[s];
        end else if (beat_taken(s)) begin
          position[s] <= (position[s] + BEAT_STEP) % CODE_MODULUS;
        end
      end
    end
  end

  // PLAN OF THE SEEK
  function automatic int plan_steps(input int ahead);
    if (ahead == 0) begin
      return 0;
    end else if (ahead >= 1008) begin
      return 1023 - ahead;
    end
    return ahead / 64 + (ahead % 64) / 8 + ahead % 8;
  endfunction

  function automatic bit wraps(input int chip, input int ahead);
    if (ahead >= 1008) begin
      return chip < 1023 - ahead;
    end
    return chip + ahead > 1022;
  endfunction

  // COVERAGE
  int seen [2][DISTANCES];
  int wrapped [2][DISTANCES];
  int with_fraction [2][DISTANCES];
  int turns [2][2];                                 // forward then back, back then forward
  int last_direction [2] = '{0, 0};                 // 1 forward, -1 back
  int modes_seen [2][4];
  int boc_passes [2][2];
  int latency_count [int];                       // seeks by cycles beyond the plan's steps
  int latency_of [$];
  string latency_name [$];
  int longest = 0;

  // SEEK PROCESS
  int          file;
  string       path;
  int          slot;
  int          prn;
  int          boc;
  int          first;
  int          start_cycle;
  int          mode;
  logic [25:0] code_phase;
  logic [22:0] expected_preload;
  logic [PASS_BEATS*8-1:0] expected_pass;
  int          seek_number = 0;
  int          passes_planned = 0;
  int          latency;
  int          other;
  string       label;

  // The process reads and drives just after the edge, so it sees the values of the cycle that
  // has begun, and the design takes its drives at the next edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Waits for a cycle in which the seek's generator is not running a pass and the frame leaves
  // room for what is next
  task automatic wait_free(input int earliest, input int latest);
    while (!(current_slot != slot[0] && !next_active && int'(frame_cycle) >= earliest
             && int'(frame_cycle) <= latest)) begin
      tick();
    end
  endtask

  task automatic run_seek();
    int          cycles;
    int          ahead;
    int          chip;
    int          steps;
    int unsigned expected_target;
    bit          stale;
    bit          arrived;
    string       name;

    expected_target = (int'(code_phase) + TARGET_OFFSET) % CODE_MODULUS;
    wait_free(first != 0 ? start_cycle : 0, LAST_LOAD_CYCLE);

    // New job
    if (slot_prn[slot] != 5'(prn - 1) || slot_boc[slot] != boc[0]) begin
      slot_prn[slot] <= 5'(prn - 1);
      slot_boc[slot] <= boc[0];
      tick();
    end

    // Target load
    issue_valid <= 1'b1;
    issue_target <= 1'b1;
    issue_slot <= slot[0];
    issue_code <= code_phase;
    loading[slot] = expected_target;
    tick();
    issue_valid <= 1'b0;
    issue_target <= 1'b0;
    while (!target_load[slot]) begin
      tick();
    end
    check(target == 26'(expected_target), $sformatf("seek %0d: target %07h from code phase %07h, expected %07h",
                                                    seek_number, target, code_phase, expected_target));
    chip = int'(position[slot] / 65536);
    ahead = (int'(expected_target / 65536) - chip + 1023) % 1023;
    steps = plan_steps(ahead);
    name = $sformatf("seek %0d (slot %0d, PRN %0d, %s, %0d chips ahead of chip %0d, to %07h)", seek_number,
                     slot, prn, boc != 0 ? "BOC" : "BPSK", ahead, chip, expected_target);

    // Seek time, from the cycle of the load to the first with positioned high. Another phase
    // passes through the offset stage meanwhile, as a job's start follows its target.
    cycles = 0;
    stale = 1'b0;
    arrived = 1'b0;
    while (cycles < WAIT_LIMIT && !arrived && !stale) begin
      tick();
      cycles++;
      issue_valid <= cycles == 1;
      if (cycles == 1) begin
        issue_code <= 26'($urandom_range(CODE_MODULUS - 1));
        stale = positioned[slot];
      end
      arrived = positioned[slot] && !stale;
    end
    issue_valid <= 1'b0;
    check(!stale && arrived && cycles <= SEEK_LIMIT,
          $sformatf("%s: positioned %s", name,
                    stale ? "still high after the load" :
                    !arrived ? $sformatf("not within %0d cycles", WAIT_LIMIT) :
                    $sformatf("after %0d cycles, more than %0d", cycles, SEEK_LIMIT)));
    if (arrived) begin
      longest = cycles > longest ? cycles : longest;
      latency_count[cycles - steps]++;
      latency_of.push_back(cycles - steps);
      latency_name.push_back($sformatf("%s: positioned after %0d cycles for %0d steps", name, cycles, steps));
    end

    // Coverage
    for (int d = 0; d < DISTANCES; d++) begin
      if (ahead == REQUIRED[d]) begin
        seen[slot][d]++;
        wrapped[slot][d] += int'(ahead != 0 && wraps(chip, ahead));
        with_fraction[slot][d] += int'(expected_target % 65536 != 0 && position[slot] % 65536 != 0);
      end
    end
    if (ahead != 0) begin
      if (ahead >= 1008 && last_direction[slot] == 1) begin
        turns[slot][0]++;
      end
      if (ahead < 1008 && last_direction[slot] == -1) begin
        turns[slot][1]++;
      end
      last_direction[slot] = ahead >= 1008 ? -1 : 1;
    end
    modes_seen[slot][mode]++;

    if (!arrived) begin
      return;
    end

    // Preload steps without a pass
    if (mode == PRELOAD) begin
      wait_free(0, LAST_STEP_CYCLE);
      seek_preload <= 1'b1;
      repeat (3) tick();
      seek_preload <= 1'b0;
      repeat (2) tick();
      check(preload[22:0] == expected_preload && preload[31:23] == '0,
            $sformatf("%s: preload %06h, expected %06h", name, preload, expected_preload));
    end

    // The decision starts a pass, with the preload beats right after it
    if (mode == PASS) begin
      wait_free(0, DECIDE_CYCLE - 1);
      pass_bits[slot] = expected_pass;
      pass_seek[slot] = seek_number;
      start_wanted <= 1'b1;
      while (!decide) begin
        tick();
      end
      check(positioned[slot], $sformatf("%s: positioned low at the decision", name));
      tick();
      start_wanted <= 1'b0;
      while (int'(frame_cycle) != CONFIG_CYCLE) begin
        tick();
      end
      check(preload[22:0] == expected_preload && preload[31:23] == '0,
            $sformatf("%s: preload %06h at the configuration, expected %06h", name, preload, expected_preload));
      passes_planned++;
      boc_passes[slot][boc]++;
    end
  endtask

  initial begin
    if (!$value$plusargs("seeks=%s", path)) begin
      path = "seeks.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end

    repeat (4) tick();
    rst_n <= 1'b1;
    tick();

    while ($fscanf(file, "%d %d %d %d %d %d %h %h %h\n", slot, prn, boc, first, start_cycle, mode,
                   code_phase, expected_preload, expected_pass) == 9) begin
      run_seek();
      seek_number++;
    end
    $fclose(file);
    check(seek_number > 0, $sformatf("%0d seeks read from %s", seek_number, path));

    // The last pass
    repeat (2 * PASS_BEATS + 8) tick();
    check(passes_checked == passes_planned, $sformatf("%0d passes checked of %0d", passes_checked, passes_planned));

    // Seek times
    // Every seek should take the plan's number of steps, one a cycle, plus the same fixed
    // latency. The latency found most often is taken as the design's.
    latency = -1;
    foreach (latency_count[extra]) begin
      if (latency < 0 || latency_count[extra] > latency_count[latency]) begin
        latency = extra;
      end
    end
    other = 0;
    foreach (latency_of[k]) begin
      if (latency_of[k] != latency) begin
        other++;
        if (other <= 5) begin
          $display("FAIL: %s, not %0d more", latency_name[k], latency);
        end
      end
    end
    check(latency >= 0 && other == 0,
          $sformatf("%0d seeks not done in the plan's steps plus %0d cycles", other, latency));

    // Coverage
    for (int s = 0; s < 2; s++) begin
      for (int d = 0; d < DISTANCES; d++) begin
        label = d < 7 ? $sformatf("%0d chips behind", (1023 - REQUIRED[d]) % 1023)
                      : $sformatf("%0d chips ahead", REQUIRED[d]);
        $display("slot %0d, %s: %0d seeks, %0d with fractions, %0d across chip 0",
                 s, label, seen[s][d], with_fraction[s][d], wrapped[s][d]);
        check(seen[s][d] > 0 && with_fraction[s][d] > 0 && (REQUIRED[d] == 0 || wrapped[s][d] > 0),
              $sformatf("slot %0d, %s: %0d seeks, %0d with fractions, %0d across chip 0",
                        s, label, seen[s][d], with_fraction[s][d], wrapped[s][d]));
      end
      check(turns[s][0] > 0 && turns[s][1] > 0,
            $sformatf("slot %0d: %0d turns back and %0d forward", s, turns[s][0], turns[s][1]));
      check(boc_passes[s][0] > 0 && boc_passes[s][1] > 0,
            $sformatf("slot %0d: %0d BPSK and %0d BOC passes", s, boc_passes[s][0], boc_passes[s][1]));
      check(modes_seen[s][NONE] > 0 && modes_seen[s][IDLE] > 0,
            $sformatf("slot %0d: %0d seeks followed by a seek, %0d by an idle frame",
                      s, modes_seen[s][NONE], modes_seen[s][IDLE]));
    end

    $display("code generator: %0d seeks, %0d passes, seek time the plan's steps plus %0d cycles, longest %0d",
             seek_number, passes_checked, latency, longest);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stops a run that hangs
  initial begin
    #20ms;
    $display("FAIL: time-out at %0t", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
