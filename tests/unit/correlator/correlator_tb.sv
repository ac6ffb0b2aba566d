`timescale 1ns / 1ps

// Unit testbench of one correlator partition against a sample-by-sample reference.
module correlator_tb;
  import refiner_pkg::*;

  localparam int FRAMES = 9;
  localparam int SAMPLES = 8 * FRAME_CYCLES;
  localparam int PRELOAD = TAPS - 1;
  localparam int ALIGNED_TAP = TAPS / 2 - 1;

  // DUT PORTS
  logic           clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           ring_rst_n = 1'b0;
  logic           clk_out;
  logic           ring_clk_out;
  logic           rst_n_out;
  logic           ring_rst_n_out;
  logic           scan_en_out;
  logic           test_mode_out;
  logic [47:0]    broadcast_in = '0;
  logic [47:0]    broadcast_out;
  logic [223:0]   return_out;
  logic [167:0]   return_in = '0;
  logic           ring_in_valid = 1'b0;
  logic [7:0]     ring_in_data = '0;
  logic           ring_next_valid;
  logic [7:0]     ring_next_data;
  logic           ring_back_out_valid;
  logic [7:0]     ring_back_out_data;
  logic           ring_back_in_valid = 1'b0;
  logic [7:0]     ring_back_in_data = '0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_next;
  logic [15:0]    scan_back_out;
  logic [15:0]    scan_back_in = '0;
  logic [1:0]     position;

  correlator dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .clk_out             (clk_out),
    .ring_clk_out        (ring_clk_out),
    .rst_n_out           (rst_n_out),
    .ring_rst_n_out      (ring_rst_n_out),
    .scan_en_out         (scan_en_out),
    .test_mode_out       (test_mode_out),
    .broadcast_in        (broadcast_in),
    .broadcast_out       (broadcast_out),
    .return_out          (return_out),
    .return_in           (return_in),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_next_valid     (ring_next_valid),
    .ring_next_data      (ring_next_data),
    .ring_back_out_valid (ring_back_out_valid),
    .ring_back_out_data  (ring_back_out_data),
    .ring_back_in_valid  (ring_back_in_valid),
    .ring_back_in_data   (ring_back_in_data),
    .scan_in             (scan_in),
    .scan_next           (scan_next),
    .scan_back_out       (scan_back_out),
    .scan_back_in        (scan_back_in),
    .position            (position)
  );

  always #3.75 clk = ~clk;

  initial begin
    #3.3;
    forever #20 ring_clk = ~ring_clk;
  end

  // RESULT COUNT
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endfunction

  // STIMULUS OF EVERY FRAME
  bit        pass_active [FRAMES];
  bit [3:0]  pass_channel [FRAMES];
  bit [31:0] pass_carrier [FRAMES];
  bit        pass_enabled [FRAMES];
  bit        pass_signal [FRAMES];     // samples follow the code instead of noise
  bit [3:0]  sample_code [FRAMES][SAMPLES];
  bit        replica_bit [FRAMES][SAMPLES + PRELOAD];   // index n + PRELOAD for sample n

  // Strobes: frame, frame cycle, channel, and whether the correlator must take it
  int        strobe_frame [$];
  int        strobe_cycle [$];
  bit [3:0]  strobe_channel [$];
  bit        strobe_taken [$];

  // REFERENCE
  // Rotation of one sample by the wipe-off table, I' = I cos + Q sin, Q' = Q cos - I sin.
  function automatic int sample_value(input bit sign, input bit magnitude);
    int value;
    value = magnitude ? 3 : 1;
    return sign ? -value : value;
  endfunction

  function automatic void rotate(input bit [3:0] code, input bit [2:0] phase, output int rotated_i,
                                 output int rotated_q);
    int cosine_table [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    int sine_table [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    int value_i;
    int value_q;
    value_i = sample_value(code[1], code[0]);
    value_q = sample_value(code[3], code[2]);
    rotated_i = value_i * cosine_table[phase] + value_q * sine_table[phase];
    rotated_q = value_q * cosine_table[phase] - value_i * sine_table[phase];
  endfunction

  longint surface_i [16][TAPS];
  longint surface_q [16][TAPS];
  longint result_i [FRAMES][TAPS];
  longint result_q [FRAMES][TAPS];

  task automatic compute_pass(input int frame);
    bit [31:0] bin_step;
    bit [31:0] phase;
    int        rotated_i [SAMPLES];
    int        rotated_q [SAMPLES];
    bin_step = pass_carrier[frame] + 32'((2 * int'(position) - 3) * 65536);
    for (int n = 0; n < SAMPLES; n++) begin
      phase = 32'(n) * bin_step;
      rotate(sample_code[frame][n], phase[31:29], rotated_i[n], rotated_q[n]);
    end
    for (int t = 0; t < TAPS; t++) begin
      longint sum_i = 0;
      longint sum_q = 0;
      for (int n = 0; n < SAMPLES; n++) begin
        if (replica_bit[frame][n - t + PRELOAD]) begin
          sum_i -= longint'(rotated_i[n]);
          sum_q -= longint'(rotated_q[n]);
        end else begin
          sum_i += longint'(rotated_i[n]);
          sum_q += longint'(rotated_q[n]);
        end
      end
      result_i[frame][t] = sum_i;
      result_q[frame][t] = sum_q;
    end
  endtask

  // SCENARIO
  task automatic fill_frame(input int frame, input bit active, input bit [3:0] channel, input bit signal);
    int doppler;
    pass_active[frame] = active;
    pass_channel[frame] = channel;
    pass_signal[frame] = signal;
    doppler = int'($urandom_range(0, 1 << 20)) - (1 << 19);
    pass_carrier[frame] = 32'(doppler) << 8;
    for (int n = 0; n < SAMPLES + PRELOAD; n++) begin
      replica_bit[frame][n] = 1'($urandom);
    end
    for (int n = 0; n < SAMPLES; n++) begin
      if (signal) begin
        // Strong code-aligned signal so that any leak between passes stands out
        sample_code[frame][n] = {replica_bit[frame][n - ALIGNED_TAP + PRELOAD], 1'b1,
                                 replica_bit[frame][n - ALIGNED_TAP + PRELOAD], 1'b1};
      end else begin
        sample_code[frame][n] = 4'($urandom);
      end
    end
    if (active) begin
      compute_pass(frame);
    end
  endtask

  task automatic add_strobe(input int frame, input int cycle, input bit [3:0] channel, input bit taken);
    strobe_frame.push_back(frame);
    strobe_cycle.push_back(cycle);
    strobe_channel.push_back(channel);
    strobe_taken.push_back(taken);
  endtask

  // Ring writes of the bin enable, by frame
  bit ring_write_due [FRAMES];
  bit ring_write_value [FRAMES];

  // BROADCAST DRIVER
  longint    cycle_number = 0;
  int        frame_now = -1;
  int        cycle_now = 0;

  // Expected sweeps: start cycle, channel, enable flag and surface snapshot
  longint    sweep_start [$];
  bit [3:0]  sweep_channel [$];
  bit        sweep_enabled [$];
  longint    sweep_i [16][TAPS];
  longint    sweep_q [16][TAPS];
  int        sweeps_expected = 0;
  int        sweeps_returned = 0;

  function automatic bit [47:0] broadcast_word(input int frame, input int cycle);
    bit [47:0] word;
    bit [79:0] config_word;
    int        next;
    word = '0;
    for (int k = 0; k < 8; k++) begin
      word[4*k +: 4] = sample_code[frame][8*cycle + k];
      word[32 + k] = replica_bit[frame][8*cycle + k + PRELOAD];
    end
    if (!pass_active[frame]) begin
      // Idle passes carry noise with valid low
      word[39:0] = 40'({$urandom, $urandom});
    end
    word[40] = pass_active[frame];
    word[41] = cycle == 0;
    word[42] = cycle == FRAME_CYCLES - 1;
    next = frame + 1;
    if (cycle >= CONFIG_FIRST && cycle < CONFIG_FIRST + CONFIG_NIBBLES && next < FRAMES) begin
      config_word = '0;
      config_word[3:0] = pass_channel[next];
      config_word[4] = pass_active[next];
      config_word[7:5] = 3'($urandom);
      config_word[39:8] = pass_carrier[next];
      for (int j = 1; j <= PRELOAD; j++) begin
        config_word[40 + j - 1] = replica_bit[next][PRELOAD - j];
      end
      word[47:44] = config_word[4*(cycle - CONFIG_FIRST) +: 4];
    end
    for (int s = 0; s < strobe_frame.size(); s++) begin
      if (strobe_frame[s] == frame && strobe_cycle[s] == cycle) begin
        word[43] = 1'b1;
        word[47:44] = strobe_channel[s];
      end
    end
    return word;
  endfunction

  task automatic run_frames();
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_now = frame;
      if (frame > 0 && pass_active[frame - 1]) begin
        for (int t = 0; t < TAPS; t++) begin
          surface_i[pass_channel[frame - 1]][t] = result_i[frame - 1][t];
          surface_q[pass_channel[frame - 1]][t] = result_q[frame - 1][t];
        end
      end
      for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
        @(posedge clk);
        cycle_now = cycle;
        broadcast_in <= broadcast_word(frame, cycle);
        return_in <= 168'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        ring_back_in_valid <= 1'($urandom);
        ring_back_in_data <= 8'($urandom);
        scan_back_in <= 16'($urandom);
        for (int s = 0; s < strobe_frame.size(); s++) begin
          if (strobe_frame[s] == frame && strobe_cycle[s] == cycle && strobe_taken[s]) begin
            // The sweep runs in the next window and reads the surface as it stands then
            sweep_start.push_back(cycle_number + 64 - longint'(cycle) % 64);
            sweep_channel.push_back(strobe_channel[s]);
            sweep_enabled.push_back(pass_enabled[frame]);
            sweep_i[sweeps_expected] = surface_i[strobe_channel[s]];
            sweep_q[sweeps_expected] = surface_q[strobe_channel[s]];
            sweeps_expected++;
          end
        end
        cycle_number++;
      end
    end
  endtask

  // RETURN MONITOR
  int points_seen = 0;
  int next_tap = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      check(broadcast_out === broadcast_in, "broadcast feedthrough");
      check(return_out[223:SLOT_BITS] === return_in, "return feedthrough");
      check(ring_back_out_valid === ring_back_in_valid && ring_back_out_data === ring_back_in_data,
            "ring return feedthrough");
      check(scan_back_out === scan_back_in && scan_next === 16'd0, "scan lanes");
      if (return_out[53]) begin
        points_seen++;
        if (sweep_start.size() == 0) begin
          check(1'b0, "point without a sweep");
        end else begin
          longint delay;
          bit [23:0] want_i;
          bit [23:0] want_q;
          delay = cycle_number - sweep_start[0];
          want_i = 24'(sweep_i[sweeps_returned][next_tap]);
          want_q = 24'(sweep_q[sweeps_returned][next_tap]);
          check(delay >= 0 && delay <= 80, $sformatf("point %0d cycles after its window", delay));
          check(return_out[52:48] == 5'(next_tap), $sformatf("tap %0d, want %0d", return_out[52:48], next_tap));
          check(return_out[23:0] == want_i && return_out[47:24] == want_q,
                $sformatf("channel %0d tap %0d: I %0d Q %0d, want %0d %0d", sweep_channel[0], next_tap,
                          $signed(return_out[23:0]), $signed(return_out[47:24]),
                          $signed(want_i), $signed(want_q)));
          check(return_out[54] == (next_tap == TAPS - 1), "lastpoint flag");
          check(return_out[55] == sweep_enabled[0], $sformatf("enabled flag %0d", return_out[55]));
          next_tap++;
          if (next_tap == TAPS) begin
            next_tap = 0;
            void'(sweep_start.pop_front());
            void'(sweep_channel.pop_front());
            void'(sweep_enabled.pop_front());
            sweeps_returned++;
          end
        end
      end else begin
        check(return_out[SLOT_BITS-1:0] == '0, "idle slot is zero");
      end
    end else begin
      check(return_out[SLOT_BITS-1:0] == '0, "slot is zero in reset");
    end
    check(clk_out === clk && rst_n_out === rst_n && ring_rst_n_out === ring_rst_n, "clock and reset feedthrough");
    check(scan_en_out === 1'b0 && test_mode_out === 1'b0, "test control feedthrough");
  end

  // RING
  bit enable_state = 1'b1;

  task automatic ring_frame(input bit [7:0] header, input bit [7:0] address, input bit [15:0] data,
                            output bit [7:0] answer [5]);
    bit [7:0] bytes [5];
    bytes = '{header, address, data[15:8], data[7:0], 8'h00};
    fork
      begin
        for (int b = 0; b < 5; b++) begin
          @(posedge ring_clk);
          ring_in_valid <= 1'b1;
          ring_in_data <= bytes[b];
        end
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
      end
      begin
        int received = 0;
        while (received < 5) begin
          @(negedge ring_clk);
          if (ring_next_valid) begin
            answer[received] = ring_next_data;
            received++;
          end
        end
      end
    join
  endtask

  task automatic ring_checks();
    bit [7:0] answer [5];
    bit [2:0] node;
    node = 3'(position) + 3'd1;

    ring_frame({5'b00000, node}, 8'h00, 16'hFFFF, answer);
    check(answer[2] == 8'h00 && answer[3] == 8'(node) && answer[4] == 8'h01,
          $sformatf("ID read %h %h %h", answer[2], answer[3], answer[4]));

    ring_frame({5'b00000, node}, 8'h01, 16'h0000, answer);
    check(answer[3] == 8'h01 && answer[4] == 8'h01, "CONTROL reads its reset value");

    ring_frame({5'b00000, node}, 8'h07, 16'h1234, answer);
    check(answer[4] == 8'h09, $sformatf("unknown address status %h", answer[4]));

    ring_frame({5'b00000, 3'd7}, 8'h01, 16'h5678, answer);
    check(answer[2] == 8'h56 && answer[3] == 8'h78 && answer[4] == 8'h00, "frame for no node passes unchanged");
  endtask

  task automatic write_enable(input bit value);
    bit [7:0] answer [5];
    bit [2:0] node;
    node = 3'(position) + 3'd1;
    ring_frame({5'b10000, node}, 8'h01, {15'd0, value}, answer);
    check(answer[4] == 8'h01, "CONTROL write executed");
    ring_frame({5'b00000, node}, 8'h01, 16'h0000, answer);
    check(answer[3] == {7'd0, value}, "CONTROL reads back");
    enable_state = value;
  endtask

  // Enable writes land early in a frame and take effect at the next first beat
  initial begin
    wait (rst_n && ring_rst_n);
    ring_checks();
    for (int frame = 0; frame < FRAMES; frame++) begin
      wait (frame_now == frame && cycle_now >= 100);
      if (ring_write_due[frame]) begin
        write_enable(ring_write_value[frame]);
      end
    end
  end

  always @(posedge clk) begin
    if (cycle_now == FRAME_CYCLES - 1 && frame_now >= 0 && frame_now + 1 < FRAMES) begin
      pass_enabled[frame_now + 1] <= enable_state;
    end
  end

  // MAIN
  initial begin
    int chosen;
    if (!$value$plusargs("position=%d", chosen)) begin
      chosen = 0;
    end
    position = 2'(chosen);
    void'($urandom(1000 + chosen));

    // A: strong signal on channel 3, then B: noise on channel 5, back to back
    fill_frame(0, 1'b0, 4'd0, 1'b0);
    fill_frame(1, 1'b1, 4'd3, 1'b1);
    fill_frame(2, 1'b1, 4'd5, 1'b0);
    // Idle passes naming channels that hold surfaces
    fill_frame(3, 1'b0, 4'd5, 1'b1);
    fill_frame(4, 1'b0, 4'd3, 1'b0);
    // Channel 3 again with the bin disabled, then channel 7
    fill_frame(5, 1'b1, 4'd3, 1'b0);
    fill_frame(6, 1'b1, 4'd7, 1'b1);
    fill_frame(7, 1'b0, 4'd7, 1'b0);
    fill_frame(8, 1'b0, 4'd0, 1'b0);
    pass_enabled[0] = 1'b1;

    // Channel 3 while B runs, one strobe inside the running sweep, then again later
    add_strobe(2, 70, 4'd3, 1'b1);
    add_strobe(2, 150, 4'd5, 1'b0);
    add_strobe(2, 300, 4'd3, 1'b1);
    // Surfaces must survive the idle passes
    add_strobe(3, 64, 4'd5, 1'b1);
    add_strobe(4, 200, 4'd5, 1'b1);
    add_strobe(4, 330, 4'd3, 1'b1);
    add_strobe(4, 390, 4'd5, 1'b0);
    add_strobe(5, 127, 4'd5, 1'b1);
    add_strobe(6, 66, 4'd3, 1'b1);
    add_strobe(7, 895, 4'd5, 1'b1);
    add_strobe(8, 80, 4'd7, 1'b1);
    add_strobe(8, 200, 4'd3, 1'b1);
    ring_write_due[4] = 1'b1;
    ring_write_value[4] = 1'b0;
    ring_write_due[6] = 1'b1;
    ring_write_value[6] = 1'b1;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    run_frames();
    repeat (200) @(posedge clk);

    check(sweep_start.size() == 0, $sformatf("%0d sweeps never returned", sweep_start.size()));
    check(points_seen == TAPS * 10, $sformatf("%0d points seen", points_seen));
    $display("position %0d: %0d points", position, points_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
