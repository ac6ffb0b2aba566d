`timescale 1ns/1ps

module refiner_smoke_tb;

  import refiner_pkg::TAPS;
  import refiner_pkg::CODE_STEP;
  import refiner_pkg::START_OFFSET;

  localparam int BLOCK_BEATS = 1024;
  localparam int STREAM_BEATS = 2 * BLOCK_BEATS;
  localparam int FRAME_CYCLES = 1024;
  localparam int FIRST_FRAME_DELAY = 8;
  localparam int TIMEOUT_CYCLES = 48 * FRAME_CYCLES;
  localparam int JOBS = 4;
  localparam int unsigned CODE_MODULUS = 1023 * 65536;
  localparam int ACTIVE_PASSES = 10;

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = '0;
  logic        command_valid = 1'b0;
  logic        command_ready;
  logic [63:0] command_data = '0;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [63:0] result_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [19:0] scan_out;

  always #3.75 clk = ~clk;

  initial begin
    #0.6;
    forever #20 ring_clk = ~ring_clk;
  end

  refiner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .command_data  (command_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // BOOKKEEPING
  int errors = 0;
  int passes = 0;
  int cycles_after_reset = -1;         // at the falling edge, 0 in the first cycle out of reset
  int edge_count = 0;
  int beats_taken = 0;
  int blocks_completed = 0;
  int releases = 0;
  int beat_checks = 0;
  int frames_seen = 0;
  logic [31:0] beat_stream [STREAM_BEATS];
  int block_map [2];

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  function automatic logic [63:0] command(input int chan, input int prn, input int boc, input int pass_count,
                                          input int chip, input int fraction, input int dopp);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'(chan);
    word[8:4] = 5'(prn - 1);
    word[9] = 1'(boc);
    word[12:10] = 3'(pass_count - 1);
    word[41:32] = 10'(chip);
    word[31:16] = 16'(fraction);
    word[61:42] = 20'(dopp);
    return word;
  endfunction

  // RESET AND READY RULES
  initial begin
    for (int b = 0; b < STREAM_BEATS; b++) begin
      beat_stream[b] = $urandom;
    end
    #100 ring_rst_n = 1'b1;
    #103 rst_n = 1'b1;
  end

  int full_since = -1;

  // Checks at the falling edge, after the cycle count moves on
  always @(negedge clk) begin
    if (!dut.clk_rst_n) begin
      if (sample_ready || command_ready) begin
        fail("ready high during reset");
      end
    end else begin
      cycles_after_reset++;
      if (cycles_after_reset == 0 && (sample_ready || command_ready)) begin
        fail("ready high in the first cycle after reset");
      end
      if (cycles_after_reset == 1) begin
        if (!sample_ready || !command_ready) begin
          fail("ready low in the second cycle after reset");
        end else begin
          passes++;
        end
      end

      // Frame timing
      if (dut.broadcast[41] != (cycles_after_reset >= FIRST_FRAME_DELAY
                                && (cycles_after_reset - FIRST_FRAME_DELAY) % FRAME_CYCLES == 0)) begin
        fail($sformatf("first flag %0b at cycle %0d after reset", dut.broadcast[41], cycles_after_reset));
      end
      if (dut.broadcast[42] != (cycles_after_reset >= FIRST_FRAME_DELAY
                                && (cycles_after_reset - FIRST_FRAME_DELAY) % FRAME_CYCLES == FRAME_CYCLES - 1)) begin
        fail($sformatf("last flag %0b at cycle %0d after reset", dut.broadcast[42], cycles_after_reset));
      end
      if (dut.broadcast[41]) begin
        frames_seen++;
      end

      // Both blocks are held until the first is released
      if (beats_taken == STREAM_BEATS && full_since < 0) begin
        full_since = cycles_after_reset;
      end
      if (full_since >= 0 && cycles_after_reset == full_since + 1) begin
        if (releases != 0) begin
          fail("block 0 released before block 1 completed");
        end else if (sample_ready) begin
          fail("sample_ready high with both blocks held");
        end else begin
          passes++;
        end
      end
    end
  end

  // SAMPLE STREAM
  always @(negedge clk) begin
    sample_valid <= beats_taken < STREAM_BEATS && $urandom_range(9) != 0;
    sample_data <= beats_taken < STREAM_BEATS ? beat_stream[beats_taken] : '0;
  end

  // BROADCAST LATENCY
  // A macro read at edge e is in the launch register after e + 2 and in every correlator after e + 3
  typedef struct {
    int          check_edge;
    int          beat;
    logic [31:0] expected;
  } read_event_t;

  read_event_t launch_checks [$];
  read_event_t correlator_checks [$];
  int last_read_macro = -1;
  int last_read_addr = -1;
  int last_read_edge = -1;

  function automatic logic [63:0] macro_word(input int macro, input int addr);
    case (macro)
      0: return dut.g_sample_sram[0].u_sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      1: return dut.g_sample_sram[1].u_sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      2: return dut.g_sample_sram[2].u_sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      default: return dut.g_sample_sram[3].u_sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
    endcase
  endfunction

  function automatic logic read_at(input int macro);
    case (macro)
      0: return dut.g_sample_sram[0].u_sram.enable && !dut.g_sample_sram[0].u_sram.write;
      1: return dut.g_sample_sram[1].u_sram.enable && !dut.g_sample_sram[1].u_sram.write;
      2: return dut.g_sample_sram[2].u_sram.enable && !dut.g_sample_sram[2].u_sram.write;
      default: return dut.g_sample_sram[3].u_sram.enable && !dut.g_sample_sram[3].u_sram.write;
    endcase
  endfunction

  function automatic logic correlators_hold(input read_event_t entry);
    return dut.u_correlator_0.bus_samples == entry.expected && dut.u_correlator_0.bus_valid
           && dut.u_correlator_0.bus_first == (entry.beat == 0)
           && dut.u_correlator_1.bus_samples == entry.expected && dut.u_correlator_1.bus_valid
           && dut.u_correlator_2.bus_samples == entry.expected && dut.u_correlator_2.bus_valid
           && dut.u_correlator_3.bus_samples == entry.expected && dut.u_correlator_3.bus_valid
           && dut.u_correlator_3.bus_first == (entry.beat == 0);
  endfunction

  // Every check below sees the values from before this edge
  always @(posedge clk) begin
    edge_count++;
    if (sample_valid && sample_ready) begin
      beats_taken++;
    end
    if (dut.u_sample_writer.complete) begin
      block_map[dut.u_sample_writer.complete_block] = blocks_completed;
      blocks_completed++;
    end
    if (dut.u_scheduler.release_valid) begin
      releases++;
    end

    if (correlator_checks.size() > 0 && correlator_checks[0].check_edge == edge_count) begin
      read_event_t entry;
      entry = correlator_checks.pop_front();
      if (!correlators_hold(entry)) begin
        fail($sformatf("correlator input registers miss beat %0d", entry.beat));
      end
      beat_checks++;
    end

    if (launch_checks.size() > 0 && launch_checks[0].check_edge == edge_count) begin
      read_event_t entry;
      entry = launch_checks.pop_front();
      if (dut.broadcast[31:0] != entry.expected || !dut.broadcast[40] || dut.broadcast[41] != (entry.beat == 0)) begin
        fail($sformatf("launch register misses beat %0d", entry.beat));
      end
      entry.check_edge++;
      correlator_checks.push_back(entry);
    end

    for (int m = 0; m < 4; m++) begin
      if (read_at(m)) begin
        read_event_t entry;
        int addr;
        int half;
        int word;
        logic [63:0] data;
        addr = int'(dut.read_addr);
        half = (m == last_read_macro && addr == last_read_addr && last_read_edge == edge_count - 1) ? 1 : 0;
        word = (m % 2) * 256 + addr;
        data = macro_word(m, addr);
        entry.check_edge = edge_count + 3;
        entry.beat = 2 * word + half;
        entry.expected = half ? data[63:32] : data[31:0];
        if (entry.expected != beat_stream[block_map[m / 2] * BLOCK_BEATS + entry.beat]) begin
          fail($sformatf("macro %0d word %0d does not hold the streamed beats", m, word));
        end
        launch_checks.push_back(entry);
        last_read_macro = m;
        last_read_addr = addr;
        last_read_edge = edge_count;
      end
    end
  end

  // COMMANDS
  typedef struct {
    int chan;
    int code;
    int dopp;
  } expected_t;

  expected_t expected [JOBS];

  // Latest command of each channel; every one here reaches its block before it completes
  logic [63:0] channel_command [16];

  task automatic post(input logic [63:0] word);
    channel_command[word[3:0]] = word;
    command_valid <= 1'b1;
    command_data <= word;
    do begin
      @(posedge clk);
    end while (!command_ready);
    @(negedge clk);
    command_valid <= 1'b0;
  endtask

  initial begin
    wait (cycles_after_reset == 2);
    @(negedge clk);
    post(command(3, 1, 0, 1, 123, 4567, -1000));
    expected[0] = '{3, 123 * 65536 + 4567, -1000};

    // Block 1: channel 5 replaced later, channel 9 replaced at once
    wait (beats_taken >= BLOCK_BEATS + 8);
    @(negedge clk);
    post(command(5, 7, 0, 1, 10, 0, 500));
    post(command(9, 11, 1, 1, 600, 1, 0));
    command_valid <= 1'b1;
    command_data <= command(9, 11, 1, 2, 1023, 32768, -7);
    channel_command[9] = command(9, 11, 1, 2, 1023, 32768, -7);
    @(posedge clk);
    if (!command_ready) begin
      fail("back-to-back command not taken");
    end
    @(negedge clk);
    command_valid <= 1'b0;
    repeat (5) @(negedge clk);
    post(command(12, 21, 0, 3, 1022, 65535, 123456));
    repeat (3) @(negedge clk);
    post(command(5, 7, 0, 4, 500, 12345, -99999));
    expected[1] = '{9, 32768, -7};
    expected[2] = '{5, 500 * 65536 + 12345, -99999};
    expected[3] = '{12, 1022 * 65536 + 65535, 123456};
  end

  // REPLICA AND PRELOAD
  // With the fitter off every pass of a job starts at p = c + START_OFFSET. Each beat's
  // replica bits and the preload bits sent with the configuration are compared with the
  // Gold code at p + CODE_STEP n.
  int selector [32][2] = '{
    '{2, 6}, '{3, 7}, '{4, 8}, '{5, 9}, '{1, 9}, '{2, 10}, '{1, 8}, '{2, 9},
    '{3, 10}, '{2, 3}, '{3, 4}, '{5, 6}, '{6, 7}, '{7, 8}, '{8, 9}, '{9, 10},
    '{1, 4}, '{2, 5}, '{3, 6}, '{4, 7}, '{5, 8}, '{6, 9}, '{1, 3}, '{4, 6},
    '{5, 7}, '{6, 8}, '{7, 9}, '{8, 10}, '{1, 6}, '{2, 7}, '{3, 8}, '{4, 9}
  };
  bit gold [32][1023];

  initial begin
    bit [9:0] g1;
    bit [9:0] g2;
    for (int prn = 0; prn < 32; prn++) begin
      g1 = '1;
      g2 = '1;
      for (int k = 0; k < 1023; k++) begin
        gold[prn][k] = g1[9] ^ g2[selector[prn][0] - 1] ^ g2[selector[prn][1] - 1];
        g1 = {g1[8:0], g1[2] ^ g1[9]};
        g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
      end
    end
  end

  function automatic bit replica(input logic [63:0] word, input longint n);
    longint code;
    longint phase;
    code = (word[41:32] == 10'd1023) ? longint'(word[31:16]) : longint'(word[41:16]);
    phase = (code + START_OFFSET + longint'(CODE_STEP) * n) % CODE_MODULUS;
    if (phase < 0) begin
      phase += CODE_MODULUS;
    end
    return gold[word[8:4]][phase >> 16] ^ (word[9] & phase[15]);
  endfunction

  int          launch_cycle = 0;
  logic [79:0] config_word;
  bit          config_seen = 1'b0;
  bit          pass_on = 1'b0;
  logic [63:0] pass_command;
  int          replica_errors = 0;
  int          preload_errors = 0;
  int          replica_passes = 0;

  always @(negedge clk) begin
    if (dut.clk_rst_n) begin
      launch_cycle = dut.broadcast[41] ? 0 : launch_cycle + 1;

      // Pass boundary: close the last pass and check the next one's configuration
      if (dut.broadcast[41]) begin
        if (pass_on && replica_errors == 0) begin
          replica_passes++;
        end
        pass_on = config_seen && config_word[4];
        replica_errors = 0;
        if (pass_on) begin
          pass_command = channel_command[config_word[3:0]];
          if (config_word[39:8] != 32'($signed(pass_command[61:42])) << 8) begin
            fail($sformatf("carrier word %h for channel %0d", config_word[39:8], config_word[3:0]));
          end
          for (int j = 1; j < 33; j++) begin
            if (config_word[40 + j - 1] != ((j < TAPS) ? replica(pass_command, -j) : 1'b0)) begin
              preload_errors++;
              if (preload_errors <= 5) begin
                fail($sformatf("preload bit %0d of channel %0d", j - 1, config_word[3:0]));
              end
            end
          end
        end
        config_seen = 1'b0;
      end

      if (launch_cycle >= 960 && launch_cycle < 980) begin
        config_word[4 * (launch_cycle - 960) +: 4] = dut.broadcast[47:44];
        config_seen = 1'b1;
      end

      if (pass_on && dut.broadcast[40]) begin
        int beat_errors;
        beat_errors = 0;
        for (int k = 0; k < 8; k++) begin
          if (dut.broadcast[32 + k] != replica(pass_command, 8 * launch_cycle + k)) begin
            beat_errors++;
          end
        end
        if (replica_errors == 0 && beat_errors != 0) begin
          fail($sformatf("replica of channel %0d wrong from beat %0d", pass_command[3:0], launch_cycle));
        end
        replica_errors += beat_errors;
      end
    end
  end

  // RESULTS
  logic [63:0] words [$];

  always @(negedge clk) begin
    result_ready <= $urandom_range(3) != 0;
  end

  always @(posedge clk) begin
    if (result_valid && result_ready) begin
      words.push_back(result_data);
    end
  end

  task automatic check_results();
    if (words.size() != 2 * JOBS) begin
      fail($sformatf("%0d result words, expected %0d", words.size(), 2 * JOBS));
      return;
    end
    for (int j = 0; j < JOBS; j++) begin
      logic [63:0] first_word;
      logic [63:0] second_word;
      first_word = words[2 * j];
      second_word = words[2 * j + 1];
      if (first_word[4] != 1'b0 || second_word[4] != 1'b1) begin
        fail($sformatf("job %0d words out of order", j));
      end
      if (int'(first_word[3:0]) != expected[j].chan || int'(second_word[3:0]) != expected[j].chan) begin
        fail($sformatf("job %0d channel %0d/%0d, expected %0d", j, first_word[3:0], second_word[3:0],
                       expected[j].chan));
      end
      if (first_word[7:5] != 3'b000) begin
        fail($sformatf("job %0d flags %03b with the fitter disabled", j, first_word[7:5]));
      end
      if (int'(first_word[33:8]) != expected[j].code) begin
        fail($sformatf("job %0d code %0d, expected %0d", j, first_word[33:8], expected[j].code));
      end
      if (first_word[53:34] != 20'(expected[j].dopp)) begin
        fail($sformatf("job %0d Doppler %0d, expected %0d", j, $signed(first_word[53:34]), expected[j].dopp));
      end
      if (first_word[63:54] != '0 || second_word[63:5] != '0) begin
        fail($sformatf("job %0d nonzero amplitudes or padding", j));
      end
    end
    passes++;
  endtask

  initial begin
    wait (words.size() == 2 * JOBS || cycles_after_reset >= TIMEOUT_CYCLES);
    repeat (2 * FRAME_CYCLES) @(negedge clk);
    check_results();
    if (beat_checks < 6 * BLOCK_BEATS) begin
      fail($sformatf("only %0d replayed beats checked", beat_checks));
    end else begin
      passes++;
    end
    if (replica_passes != ACTIVE_PASSES || preload_errors != 0) begin
      fail($sformatf("%0d of %0d passes with a correct replica, %0d preload errors", replica_passes,
                     ACTIVE_PASSES, preload_errors));
    end else begin
      passes++;
    end
    if (!sample_ready) begin
      fail("sample_ready low with both blocks released");
    end else begin
      passes++;
    end
    $display("refiner smoke: %0d frames, %0d replayed beats, %0d result words, %0d passes with the right replica",
             frames_seen, beat_checks, words.size(), replica_passes);
    $display("%0d passed, %0d failed", passes, errors);
    if (errors != 0) begin
      $fatal(1, "refiner smoke failed");
    end
    $finish;
  end

endmodule
