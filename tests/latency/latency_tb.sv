`timescale 1ns/1ps

module latency_tb;

  localparam int CORRELATORS = 4;
  localparam int BLOCK_BEATS = 1024;
  localparam int FRAME_CYCLES = 1024;
  localparam int TAPS = 24;
  localparam int LIMIT = 7;
  localparam int AFTER_BLOCK_CYCLES = 5 * FRAME_CYCLES;
  localparam int WAIT_LIMIT = 4000;
  localparam logic [3:0] CHANNEL = 4'd5;
  localparam logic [31:0] BEAT_STEP = 32'h9E37_79B1;   // odd, so every beat of a block differs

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
  logic [63:0] result_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [19:0] scan_out;

  always #3.75 clk = ~clk;

  initial begin
    #0.6;
    forever #20 ring_clk = ~ring_clk;
  end

  refiner dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_data   (command_data),
    .result_valid   (result_valid),
    .result_ready   (1'b1),
    .result_data    (result_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // PROBES
  logic [3:0]       sample_read;
  logic [7:0]       sample_addr [4];
  logic [3:0]       bus_valid;
  logic [31:0]      bus_samples [CORRELATORS];
  logic [1:0]       surface_read [CORRELATORS];
  logic [7:0]       surface_addr [CORRELATORS][2];
  logic [47:0]      surface_rdata [CORRELATORS][2];
  logic [223:0]     points;
  logic [5:0]       ring_valid;               // node inputs, far end, ring_out
  logic [4:0]       clk_reset_done;           // correlators, top
  logic [4:0]       ring_reset_done;

  latency_probes probes (
    .sample_read     (sample_read),
    .sample_addr     (sample_addr),
    .bus_valid       (bus_valid),
    .bus_samples     (bus_samples),
    .surface_read    (surface_read),
    .surface_addr    (surface_addr),
    .surface_rdata   (surface_rdata),
    .points          (points),
    .ring_valid      (ring_valid),
    .clk_reset_done  (clk_reset_done),
    .ring_reset_done (ring_reset_done)
  );

  // MEASUREMENT
  // All probes are read at the rising edge before it takes effect, so a register
  // seen holding a value at edge e took it at edge e - 1.
  typedef struct {
    int          edge_index;
    logic [7:0]  addr;
    logic [47:0] word;
  } surface_read_t;

  typedef struct {
    int count;
    int low;
    int high;
  } tally_t;

  int            edge_index = 0;
  int            beat_of [logic [31:0]];
  int            sample_reads [int][$];        // by macro x 256 + address
  surface_read_t surface_reads [CORRELATORS][2][$];
  int            pending_edge [CORRELATORS][2];
  logic [7:0]    pending_addr [CORRELATORS][2];
  tally_t        broadcast_tally [CORRELATORS][2];   // even, odd
  tally_t        surface_tally [CORRELATORS];
  tally_t        ring_tally [CORRELATORS];
  int            ring_edge_index = 0;
  int            ring_first [6] = '{default: -1};
  int            clk_release [5] = '{default: -1};
  int            ring_release [5] = '{default: -1};
  int            errors = 0;

  function automatic void record(ref tally_t tally, input int latency);
    if (tally.count == 0 || latency < tally.low) tally.low = latency;
    if (tally.count == 0 || latency > tally.high) tally.high = latency;
    tally.count++;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $error("FAIL %s", message);
  endfunction

  function automatic void take_beat(input int j, input logic [31:0] samples);
    int beat;
    int word;
    int key;
    if (!beat_of.exists(samples)) begin
      fail($sformatf("correlator %0d holds an unknown beat %h at edge %0d", j, samples, edge_index - 1));
      return;
    end
    beat = beat_of[samples];
    word = beat / 2;
    key = -1;
    for (int block = 0; block < 2; block++) begin
      int candidate = (2 * block + word / 256) * 256 + word % 256;
      if (sample_reads.exists(candidate)) key = candidate;
    end
    if (key < 0 || sample_reads[key].size() != 2) begin
      fail($sformatf("beat %0d at correlator %0d has no pair of reads", beat, j));
      return;
    end
    record(broadcast_tally[j][beat % 2], edge_index - 1 - sample_reads[key][beat % 2]);
  endfunction

  function automatic void take_point(input int j, input logic [55:0] slot);
    int tap;
    int m;
    int found;
    tap = int'(slot[52:48]);
    m = tap % 2;
    found = -1;
    for (int k = 0; k < surface_reads[j][m].size(); k++) begin
      if (surface_reads[j][m][k].addr == {CHANNEL, 4'(tap / 2)} && surface_reads[j][m][k].edge_index < edge_index - 1) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("point of tap %0d at correlator %0d without a read", tap, j));
    end else if (surface_reads[j][m][found].word !== slot[47:0]) begin
      fail($sformatf("point of tap %0d at correlator %0d differs from the word read", tap, j));
    end else begin
      record(surface_tally[j], edge_index - 1 - surface_reads[j][m][found].edge_index);
    end
  endfunction

  always @(posedge clk) begin
    edge_index++;

    for (int k = 0; k < 5; k++) begin
      if (clk_reset_done[k] === 1'b1 && clk_release[k] < 0) clk_release[k] = edge_index - 1;
    end

    for (int m = 0; m < 4; m++) begin
      if (sample_read[m] === 1'b1) begin
        sample_reads[m * 256 + int'(sample_addr[m])].push_back(edge_index);
      end
    end

    for (int j = 0; j < CORRELATORS; j++) begin
      if (bus_valid[j] === 1'b1) begin
        take_beat(j, bus_samples[j]);
      end

      // The word read at one edge is on the macro's output at the next
      for (int m = 0; m < 2; m++) begin
        if (pending_edge[j][m] > 0) begin
          surface_reads[j][m].push_back('{pending_edge[j][m], pending_addr[j][m], surface_rdata[j][m]});
          pending_edge[j][m] = 0;
        end
        if (surface_read[j][m] === 1'b1) begin
          pending_edge[j][m] = edge_index;
          pending_addr[j][m] = surface_addr[j][m];
        end
      end

      if (points[56 * j + 53] === 1'b1) begin
        take_point(j, points[56 * j +: 56]);
      end
    end
  end

  // The first byte of the frame marks each ring station
  always @(posedge ring_clk) begin
    ring_edge_index++;
    for (int k = 0; k < 5; k++) begin
      if (ring_reset_done[k] === 1'b1 && ring_release[k] < 0) ring_release[k] = ring_edge_index - 1;
    end
    for (int k = 0; k < 6; k++) begin
      if (ring_valid[k] === 1'b1 && ring_first[k] < 0) begin
        ring_first[k] = ring_edge_index - 1;
      end
    end
  end

  // STIMULUS
  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
    logic [7:0] frame [5];
    int waited;
    frame = '{8'h80, addr, data[15:8], data[7:0], 8'h00};
    waited = 0;
    for (int k = 0; k < 5; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[k];
      @(posedge ring_clk);
      while (ring_in_ready !== 1'b1 && waited < WAIT_LIMIT) begin
        waited++;
        @(posedge ring_clk);
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (40) @(posedge ring_clk);
    if (waited == WAIT_LIMIT) fail("ring frame not taken");
  endtask

  task automatic send_command(input logic [63:0] word);
    int waited = 0;
    @(negedge clk);
    command_valid = 1'b1;
    command_data = word;
    @(posedge clk);
    while (command_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    @(negedge clk);
    command_valid = 1'b0;
    if (waited == WAIT_LIMIT) fail("command not taken");
  endtask

  task automatic send_block;
    int beat = 0;
    int waited = 0;
    while (beat < BLOCK_BEATS && waited < WAIT_LIMIT) begin
      @(negedge clk);
      sample_valid = 1'b1;
      sample_data = 32'(beat) * BEAT_STEP;
      @(posedge clk);
      if (sample_ready === 1'b1) begin
        beat++;
      end else begin
        waited++;
      end
    end
    @(negedge clk);
    sample_valid = 1'b0;
    if (beat < BLOCK_BEATS) fail("block not taken");
  endtask

  // TABLE
  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string span(input tally_t tally);
    if (tally.count == 0) return "none";
    if (tally.low == tally.high) return $sformatf("%0d", tally.low);
    return $sformatf("%0d..%0d", tally.low, tally.high);
  endfunction

  function automatic void check_row(input string name, input tally_t row [CORRELATORS], input int expected_count);
    string line;
    line = {"latency: ", pad(name, 20)};
    for (int j = 0; j < CORRELATORS; j++) begin
      line = {line, $sformatf(" %8s", span(row[j]))};
    end
    $display("%s", line);
    for (int j = 0; j < CORRELATORS; j++) begin
      if (row[j].count < expected_count) begin
        fail($sformatf("%s: %0d measurements at correlator %0d, %0d expected", name, row[j].count, j, expected_count));
      end else if (row[j].low != row[j].high) begin
        fail($sformatf("%s: latency varies at correlator %0d", name, j));
      end else if (row[j].high > LIMIT) begin
        fail($sformatf("%s: latency %0d at correlator %0d exceeds %0d", name, row[j].high, j, LIMIT));
      end else if (row[j].high != row[0].high) begin
        fail($sformatf("%s: correlator %0d differs from correlator 0", name, j));
      end
    end
  endfunction

  initial begin
    tally_t even [CORRELATORS];
    tally_t odd [CORRELATORS];
    tally_t clk_reset [CORRELATORS];
    tally_t ring_reset [CORRELATORS];

    for (int b = 0; b < BLOCK_BEATS; b++) begin
      beat_of[32'(b) * BEAT_STEP] = b;
    end

    #100 ring_rst_n = 1'b1;
    #103 rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Fitter on, so that the pass is swept: PRN 3, one pass, chip 10
    ring_write(8'h01, 16'h0001);
    send_command({22'd0, 10'd10, 16'd0, 3'd0, 3'd0, 1'b0, 5'd2, CHANNEL});
    send_block();
    repeat (AFTER_BLOCK_CYCLES) @(posedge clk);

    for (int j = 0; j < CORRELATORS; j++) begin
      even[j] = broadcast_tally[j][0];
      odd[j] = broadcast_tally[j][1];
      if (ring_first[j] >= 0 && ring_first[j + 1] >= 0) begin
        record(ring_tally[j], ring_first[j + 1] - ring_first[j]);
      end
      if (clk_release[j] >= 0 && clk_release[4] >= 0) begin
        record(clk_reset[j], clk_release[j] - clk_release[4]);
      end
      if (ring_release[j] >= 0 && ring_release[4] >= 0) begin
        record(ring_reset[j], ring_release[j] - ring_release[4]);
      end
    end
    $display("latency: %s %8s %8s %8s %8s", pad("path", 20), "corr 0", "corr 1", "corr 2", "corr 3");
    check_row("broadcast even", even, BLOCK_BEATS / 2);
    check_row("broadcast odd", odd, BLOCK_BEATS / 2);
    check_row("surface", surface_tally, TAPS);
    check_row("ring node, ring_clk", ring_tally, 1);
    check_row("reset lag, clk", clk_reset, 1);
    check_row("reset lag, ring_clk", ring_reset, 1);
    $display("latency: in clk cycles unless marked, limit %0d", LIMIT);
    $display("latency: %0d even beats, %0d odd beats and %0d points at correlator 0",
             even[0].count, odd[0].count, surface_tally[0].count);
    if (ring_first[5] < 0) begin
      fail("the ring frame never reached ring_out");
    end else begin
      $display("latency: ring far end to ring_out in %0d ring_clk cycle(s)", ring_first[5] - ring_first[4]);
    end

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
