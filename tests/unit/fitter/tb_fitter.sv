// Unit testbench of the fitter against the reference vectors.
module tb_fitter;

  import refiner_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   frame_cycle = '0;
  logic         fit_start = 1'b0;
  int           starts_asked = 0;
  int           starts_given = 0;
  logic [3:0]   job_chan;
  logic         job_boc;
  logic [25:0]  job_start;
  logic [19:0]  job_dopp;
  logic [7:0]   job_delay;
  logic         job_echo;
  logic         sweep_req;
  logic [3:0]   sweep_chan;
  logic [223:0] points = '0;
  logic         enable = 1'b0;
  logic [7:0]   mp_threshold = '0;
  logic [15:0]  pivot = 16'h0100;
  logic         stopped;
  logic         shape_write = 1'b0;
  logic         shape_table = 1'b0;
  logic [7:0]   shape_addr = '0;
  logic [31:0]  shape_data = '0;
  logic         fit_done;
  logic [25:0]  fit_code;
  logic [19:0]  fit_dopp;
  logic [11:0]  fit_a1_re;
  logic [11:0]  fit_a1_im;
  logic [11:0]  fit_a2_re;
  logic [11:0]  fit_a2_im;
  logic [7:0]   fit_delay;
  logic         fit_echo;
  logic         fit_multipath;
  logic         fit_direct;
  logic         fit_fitted;
  logic [3:0]   fit_exponent;

  fitter dut (.*);

  always #5 clk = ~clk;

  // FRAME COUNTER
  always_ff @(posedge clk) begin
    if (rst_n) begin
      frame_cycle <= frame_cycle + 10'd1;
    end
  end

  // A start is clocked out of the frame counter, so that it falls on frame cycle 0 in
  // every simulator.
  always_ff @(posedge clk) begin
    fit_start <= 1'b0;
    if (frame_cycle == 10'd1023 && starts_given < starts_asked) begin
      fit_start <= 1'b1;
      starts_given <= starts_given + 1;
    end
  end

  // CASE DATA
  logic [31:0] values [256];
  logic [31:0] slopes [256];
  logic [23:0] point_i [4][TAPS];
  logic [23:0] point_q [4][TAPS];
  logic        point_enabled [4][TAPS];

  // SWEEP RESPONSE
  // Follows the correlator's surface control. The strobe passes the launch and input
  // registers, so the correlator's count is one behind the frame cycle. A strobe is taken
  // while no sweep waits, and while none runs unless at a window boundary, and the sweep
  // runs in the window after the one that took it. Reads start five cycles into the
  // window, two taps in every four cycles, and a point is in the fitter's input register
  // five cycles after its read, the last of them in the points register below.
  localparam int RETURN_LATENCY = 4;

  logic       launch = 1'b0;
  logic       strobe = 1'b0;
  logic [9:0] count;
  logic       boundary;
  logic       accept;
  logic       sweep_pending = 1'b0;
  logic       sweep_running = 1'b0;
  logic       sweep_active = 1'b0;
  logic [5:0] schedule;
  logic       read_valid;
  logic [4:0] read_tap;
  logic [RETURN_LATENCY-1:0]      delayed_valid = '0;
  logic [RETURN_LATENCY-1:0][4:0] delayed_tap;
  int         strobes = 0;
  int         sweeps = 0;

  assign count = frame_cycle - 10'd1;
  assign boundary = count[5:0] == 6'd0;
  assign accept = strobe & ~sweep_pending & (boundary | ~sweep_running);
  assign schedule = count[5:0] - 6'd5;
  assign read_valid = sweep_active && count[5:0] >= 6'd5 && int'(schedule[5:2]) < TAPS / 2
                      && (schedule[1:0] == 2'd1 || schedule[1:0] == 2'd2);
  assign read_tap = {schedule[5:2], schedule[1:0] == 2'd2};

  always_ff @(posedge clk) begin
    launch <= sweep_req;
    strobe <= launch;
    if (sweep_req) begin
      strobes <= strobes + 1;
    end
    if (boundary) begin
      sweep_running <= sweep_pending;
      sweep_pending <= accept;
      if (sweep_pending) sweeps <= sweeps + 1;
    end else if (accept) begin
      sweep_pending <= 1'b1;
    end
    if (count[5:0] == 6'd4) begin
      sweep_active <= sweep_running;
    end
    delayed_valid <= {delayed_valid[RETURN_LATENCY-2:0], read_valid};
    delayed_tap <= {delayed_tap[RETURN_LATENCY-2:0], read_tap};
    points <= '0;
    if (delayed_valid[RETURN_LATENCY-1]) begin
      for (int j = 0; j < 4; j++) begin
        int tap;
        tap = int'(delayed_tap[RETURN_LATENCY-1]);
        points[56 * j +: 56] <= {point_enabled[j][tap], tap == TAPS - 1, 1'b1, 5'(tap),
                                 point_q[j][tap], point_i[j][tap]};
      end
    end
  end

  // STIMULUS AND CHECK
  int file;
  int passed = 0;
  int failed = 0;
  int latest = 0;
  string line;
  string keyword;
  string name;

  task automatic load_tables();
    int tables;
    int entry = 0;
    tables = $fopen("tests/cases/fitter/tables.txt", "r");
    if (tables == 0) $fatal(1, "tables.txt not found");
    while ($fgets(line, tables)) begin
      if (line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%h %h", values[entry], slopes[entry]) != 2) $fatal(1, "bad table line");
      entry++;
    end
    $fclose(tables);
    if (entry != 256) $fatal(1, "%0d table entries", entry);
  endtask

  task automatic write_shapes();
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int entry = 0; entry < 256; entry++) begin
        @(posedge clk);
        assert (stopped) else $error("shape write while the fitter runs");
        shape_write <= 1'b1;
        shape_table <= table_index[0];
        shape_addr <= 8'(entry);
        shape_data <= table_index == 0 ? values[entry] : slopes[entry];
      end
    end
    @(posedge clk);
    shape_write <= 1'b0;
  endtask

  task automatic run_case(input logic [25:0] code, input logic [19:0] dopp,
                          input logic [11:0] a1_re, input logic [11:0] a1_im,
                          input logic [11:0] a2_re, input logic [11:0] a2_im,
                          input logic [7:0] delay, input logic echo, input logic multipath,
                          input logic direct, input logic fitted);
    int done_cycle;
    int first_strobes;
    int first_sweeps;
    while (frame_cycle != 10'd1021) @(posedge clk);
    first_strobes = strobes;
    first_sweeps = sweeps;
    starts_asked++;
    while (starts_given != starts_asked) @(posedge clk);
    done_cycle = -1;
    for (int cycle = 1; cycle < 1024 && done_cycle < 0; cycle++) begin
      @(posedge clk);
      if (fit_done) done_cycle = int'(frame_cycle);
    end
    if (done_cycle < 0) begin
      $display("FAIL %s: no fit_done", name);
      failed++;
      return;
    end
    while (frame_cycle != 10'd1020) @(posedge clk);
    if (strobes - first_strobes != sweeps - first_sweeps) begin
      $display("FAIL %s: %0d sweep strobes, %0d sweeps", name, strobes - first_strobes,
               sweeps - first_sweeps);
      failed++;
      return;
    end
    if (done_cycle > FIT_DEADLINE) begin
      $display("LATE %s: fit_done at frame cycle %0d", name, done_cycle);
    end
    if (done_cycle > latest) begin
      latest = done_cycle;
    end
    if ({fit_code, fit_dopp, fit_a1_re, fit_a1_im, fit_a2_re, fit_a2_im, fit_delay,
         fit_echo, fit_multipath, fit_direct, fit_fitted} !==
        {code, dopp, a1_re, a1_im, a2_re, a2_im, delay, echo, multipath, direct, fitted}) begin
      $display("MISMATCH %s: got %h %h %h %h %h %h %h %b%b%b%b", name, fit_code, fit_dopp,
               fit_a1_re, fit_a1_im, fit_a2_re, fit_a2_im, fit_delay,
               fit_echo, fit_multipath, fit_direct, fit_fitted);
      $display("         %s: exp %h %h %h %h %h %h %h %b%b%b%b", name, code, dopp,
               a1_re, a1_im, a2_re, a2_im, delay, echo, multipath, direct, fitted);
      failed++;
    end else if (done_cycle > FIT_DEADLINE) begin
      $display("late %s (fit_done at %0d)", name, done_cycle);
      failed++;
    end else begin
      $display("ok %s (fit_done at %0d)", name, done_cycle);
      passed++;
    end
  endtask

  initial begin
    static int point = 0;
    load_tables();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    write_shapes();
    file = $fopen("tests/cases/fitter/vectors.txt", "r");
    if (file == 0) $fatal(1, "vectors.txt not found");
    while ($fgets(line, file)) begin
      logic [31:0] f [11];
      logic [31:0] f0, f1, f2, f3, f4, f5, f6, f7, f8, f9, f10;
      int fields;
      if (line.substr(0, 0) == "#") begin
        name = line.substr(2, line.len() - 2);
        continue;
      end
      void'($sscanf(line, "%s", keyword));
      if (keyword == "case") begin
        fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h", keyword, f0, f1, f2, f3, f4, f5,
                         f6, f7, f8);
      end else if (keyword == "point") begin
        fields = $sscanf(line, "%s %h %h %h", keyword, f0, f1, f2);
      end else if (keyword == "expect") begin
        fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h", keyword, f0, f1, f2, f3, f4,
                         f5, f6, f7, f8, f9, f10);
      end
      f = '{f0, f1, f2, f3, f4, f5, f6, f7, f8, f9, f10};
      if (keyword == "case" && fields == 10) begin
        job_chan <= f[0][3:0];
        job_boc <= f[1][0];
        job_start <= f[2][25:0];
        job_dopp <= f[3][19:0];
        job_delay <= f[4][7:0];
        job_echo <= f[5][0];
        enable <= f[6][0];
        mp_threshold <= f[7][7:0];
        pivot <= f[8][15:0];
        point = 0;
      end else if (keyword == "point" && fields == 4) begin
        point_i[point / TAPS][point % TAPS] = f[0][23:0];
        point_q[point / TAPS][point % TAPS] = f[1][23:0];
        point_enabled[point / TAPS][point % TAPS] = f[2][0];
        point++;
      end else if (keyword == "expect" && fields == 12) begin
        if (point != 4 * TAPS) $fatal(1, "%s: %0d points", name, point);
        run_case(f[0][25:0], f[1][19:0], f[2][11:0], f[3][11:0], f[4][11:0], f[5][11:0],
                 f[6][7:0], f[7][0], f[8][0], f[9][0], f[10][0]);
      end else if (keyword == "end") begin
        break;
      end else begin
        $fatal(1, "unparsed line (%0d fields): %s", fields, line);
      end
    end
    $fclose(file);
    $display("latest fit_done at frame cycle %0d, deadline %0d", latest, FIT_DEADLINE);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 20) $fatal(1, "fitter unit test failed");
    $finish;
  end

endmodule
