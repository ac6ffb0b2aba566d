`timescale 1ns/1ps

module xprop_tb;

  localparam int IDLE_CYCLES = 400;
  localparam int SETTLE_EDGES = 4;
  localparam int RUN_CYCLES = 2400;           // crosses two frame boundaries
  localparam int WAIT_LIMIT = 2000;
  localparam int REPORT_LIMIT = 20;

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
  logic        result_ready = 1'b1;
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

  // The ring clock is offset so that its edges never meet those of clk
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
    .result_ready   (result_ready),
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

  // EDGE CHECKS
  int clk_settled = 0;
  int ring_settled = 0;
  int edges_checked = 0;
  int failures = 0;
  int stimulus_errors = 0;
  int bytes_returned = 0;
  logic [7:0] returned [5];

  function automatic void report(input string name, input string clock);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("FAIL %s unknown at a %s edge, %0t", name, clock, $time);
    end
  endfunction

  function automatic void check_outputs(input string clock);
    if (clk_settled >= SETTLE_EDGES) begin
      if ($isunknown(sample_ready)) report("sample_ready", clock);
      if ($isunknown(command_ready)) report("command_ready", clock);
      if ($isunknown(result_valid)) report("result_valid", clock);
      if (result_valid === 1'b1 && $isunknown(result_data)) report("result_data", clock);
      edges_checked++;
    end
    if (ring_settled >= SETTLE_EDGES) begin
      if ($isunknown(ring_in_ready)) report("ring_in_ready", clock);
      if ($isunknown(ring_out_valid)) report("ring_out_valid", clock);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report("ring_out_data", clock);
      edges_checked++;
    end
  endfunction

  always @(posedge clk) begin
    clk_settled <= rst_n ? clk_settled + 1 : 0;
    check_outputs("clk");
  end

  always @(posedge ring_clk) begin
    ring_settled <= ring_rst_n ? ring_settled + 1 : 0;
    check_outputs("ring_clk");
    if (ring_out_valid === 1'b1 && bytes_returned < 5) begin
      returned[bytes_returned] = ring_out_data;
      bytes_returned++;
    end
  end

  // STIMULUS
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send_beat;
    int waited = 0;
    @(negedge clk);
    sample_valid = 1'b1;
    sample_data = 32'h9E37_79B1;
    @(posedge clk);
    while (sample_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    if (waited == WAIT_LIMIT) begin
      stimulus_errors++;
      $error("FAIL beat not taken");
    end
    @(negedge clk);
    sample_valid = 1'b0;
    sample_data = '0;
  endtask

  // Channel 2, PRN 7, one pass, chip 100
  task automatic send_command;
    int waited = 0;
    @(negedge clk);
    command_valid = 1'b1;
    command_data = {2'b00, 20'd0, 10'd100, 16'd0, 3'd0, 3'd0, 1'b0, 5'd6, 4'd2};
    @(posedge clk);
    while (command_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    if (waited == WAIT_LIMIT) begin
      stimulus_errors++;
      $error("FAIL command not taken");
    end
    @(negedge clk);
    command_valid = 1'b0;
    command_data = '0;
  endtask

  // Node 0 CONTROL: multipath threshold 0x40, fitter left disabled
  task automatic send_frame;
    logic [7:0] frame [5] = '{8'h80, 8'h01, 8'h40, 8'h00, 8'h00};
    int waited = 0;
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
    if (waited == WAIT_LIMIT) begin
      stimulus_errors++;
      $error("FAIL ring frame not taken");
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #100 ring_rst_n = 1'b1;
    #103 rst_n = 1'b1;
    wait_clk(IDLE_CYCLES);

    fork
      send_beat();
      send_command();
      send_frame();
    join
    wait_clk(RUN_CYCLES);

    // FRAME RETURN
    if (bytes_returned != 5) begin
      stimulus_errors++;
      $error("FAIL ring frame did not return, %0d bytes seen", bytes_returned);
    end else if (returned[4] !== 8'h01) begin
      stimulus_errors++;
      $error("FAIL ring frame returned status %02h", returned[4]);
    end

    $display("xprop: %0d edges checked, %0d unknown outputs", edges_checked, failures);
    if (failures == 0 && stimulus_errors == 0 && edges_checked > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
