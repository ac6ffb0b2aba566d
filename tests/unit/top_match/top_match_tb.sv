// Drives the refiner and an unchanged copy of it with the same random traffic and compares every output port.
module top_match_tb;

  localparam longint DEFAULT_CYCLES = 600000;
  localparam int REPORT_LIMIT = 10;

  // DESIGNS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic [31:0] sample_data = '0;
  logic        command_valid = 1'b0;
  logic [63:0] command_data = '0;
  logic        result_ready = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;

  typedef struct packed {
    logic        sample_ready;
    logic        command_ready;
    logic        result_valid;
    logic [63:0] result_data;
    logic        ring_in_ready;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic [19:0] scan_out;
  } ports_t;

  ports_t mine;
  ports_t theirs;

  refiner dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_ready   (mine.sample_ready),
    .sample_data    (sample_data),
    .command_valid  (command_valid),
    .command_ready  (mine.command_ready),
    .command_data   (command_data),
    .result_valid   (mine.result_valid),
    .result_ready   (result_ready),
    .result_data    (mine.result_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (mine.ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (mine.ring_out_valid),
    .ring_out_data  (mine.ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (mine.scan_out)
  );

  refiner_ref golden (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_ready   (theirs.sample_ready),
    .sample_data    (sample_data),
    .command_valid  (command_valid),
    .command_ready  (theirs.command_ready),
    .command_data   (command_data),
    .result_valid   (theirs.result_valid),
    .result_ready   (result_ready),
    .result_data    (theirs.result_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (theirs.ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (theirs.ring_out_valid),
    .ring_out_data  (theirs.ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (theirs.scan_out)
  );

  // CLOCKS
  longint cycles_wanted = DEFAULT_CYCLES;
  int     seed = 1;
  real    ring_phase_ns = 0.6;

  initial begin
    void'($value$plusargs("cycles=%d", cycles_wanted));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_phase_ns = 0.6 + 0.1 * $urandom_range(0, 60);
    forever #3.75 clk = ~clk;
  end

  initial begin
    #0.1;
    #(ring_phase_ns);
    forever #20 ring_clk = ~ring_clk;
  end

  // COMPARE
  longint compares = 0;
  longint mismatches = 0;

  function automatic void compare(input string clock);
    compares++;
    if (mine !== theirs) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("FAIL at %0t after %s: %h against the unchanged top's %h", $time, clock, mine, theirs);
      end
    end
  endfunction

  always @(negedge clk) compare("clk");
  always @(negedge ring_clk) compare("ring_clk");

  // TRAFFIC
  // Rates change from one stretch of cycles to the next, so that idle, busy, stalled and
  // flooded periods all occur.
  longint cycle = 0;
  int     stretch_left = 0;
  int     sample_percent = 100;
  int     command_percent = 1;
  int     ready_percent = 100;
  int     reset_left = 0;
  longint commands_taken = 0;
  longint beats_taken = 0;
  longint words_taken = 0;
  longint frames_sent = 0;
  longint fitted = 0;
  longint direct = 0;
  longint multipath = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle == 1) begin
      rst_n <= 1'b0;
      reset_left = 6;
    end

    if (mine.sample_ready && sample_valid) beats_taken++;
    if (mine.command_ready && command_valid) commands_taken++;
    if (mine.result_valid && result_ready) begin
      words_taken++;
      if (!mine.result_data[4]) begin
        fitted += mine.result_data[7];
        direct += mine.result_data[6];
        multipath += mine.result_data[5];
      end
    end

    if (stretch_left == 0) begin
      stretch_left = $urandom_range(2000, 40000);
      case ($urandom_range(0, 3))
        0: sample_percent = 100;
        1: sample_percent = 50;
        2: sample_percent = 5;
        default: sample_percent = 0;
      endcase
      command_percent = $urandom_range(0, 3) == 0 ? 30 : 1;
      case ($urandom_range(0, 3))
        0: ready_percent = 20;
        1: ready_percent = 90;
        default: ready_percent = 100;
      endcase
    end
    stretch_left--;

    // rare resets of the clk domain
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) rst_n <= 1'b1;
    end else if ($urandom_range(0, 299999) == 0) begin
      rst_n <= 1'b0;
      reset_left = $urandom_range(1, 40);
    end

    if (!sample_valid || mine.sample_ready) begin
      sample_valid <= $urandom_range(0, 99) < sample_percent;
      sample_data <= $urandom();
    end

    if (!command_valid || mine.command_ready) begin
      command_valid <= $urandom_range(0, 999) < 10 * command_percent;
      command_data <= {$urandom(), $urandom()};
    end

    result_ready <= $urandom_range(0, 99) < ready_percent;

    if (cycle >= cycles_wanted) begin
      $display("top match: %0d cycles, %0d beats, %0d commands, %0d ring frames, %0d compares",
               cycle, beats_taken, commands_taken, frames_sent, compares);
      $display("top match: %0d result words, %0d fitted, %0d direct, %0d multipath", words_taken, fitted,
               direct, multipath);
      if (mismatches == 0 && words_taken > 0) begin
        $display("1 passed, 0 failed");
      end else begin
        $display("%0d mismatches", mismatches);
        $display("0 passed, 1 failed");
      end
      $finish;
    end
  end

  // RING
  // Frames are drawn from node 0's registers, with shape writes in runs while the fitter
  // is disabled, and from the correlators' bin enables.
  logic [39:0] frame = '0;
  int          byte_index = 5;
  int          shape_run = 0;
  int          ring_reset_left = 0;
  longint      ring_cycle = 0;

  function automatic logic [39:0] draw_frame();
    logic [7:0]  node;
    logic [7:0]  address;
    logic [15:0] data;
    logic        write;
    node = 8'd0;
    address = 8'($urandom_range(0, 7));
    data = 16'($urandom());
    write = $urandom_range(0, 3) != 0;
    if (shape_run > 0) begin
      shape_run--;
      address = 8'($urandom_range(3, 5));
      write = 1'b1;
    end else begin
      case ($urandom_range(0, 19))
        0: begin
          address = 8'h01;
          data[0] = 1'b0;
          write = 1'b1;
          shape_run = $urandom_range(10, 100);
        end
        1, 2, 3, 4, 5, 6, 7, 8: begin
          address = 8'h01;
          data[0] = 1'b1;
          write = 1'b1;
        end
        9, 10, 11: begin
          node = 8'($urandom_range(1, 7));
          address = 8'($urandom_range(0, 2));
          data[0] = $urandom_range(0, 3) != 0;
        end
        12, 13: begin
          address = 8'h06;
          data = 16'($urandom_range(0, 1023));
        end
        default: ;
      endcase
    end
    return {write, 4'd0, node[2:0], address, data, 8'd0};
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle == 1) begin
      ring_rst_n <= 1'b0;
      ring_reset_left = 3;
    end

    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) ring_rst_n <= 1'b1;
    end else if ($urandom_range(0, 59999) == 0) begin
      ring_rst_n <= 1'b0;
      ring_reset_left = $urandom_range(1, 8);
    end

    if (ring_in_valid && mine.ring_in_ready) begin
      byte_index++;
    end
    if (byte_index == 5 && $urandom_range(0, shape_run > 0 ? 2 : 99) == 0) begin
      frame = draw_frame();
      byte_index = 0;
      frames_sent++;
    end
    ring_in_valid <= byte_index < 5;
    ring_in_data <= byte_index < 5 ? frame[39 - 8 * byte_index -: 8] : 8'd0;
  end

endmodule
