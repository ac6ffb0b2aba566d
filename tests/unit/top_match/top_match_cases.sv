// Runs the locked testbench on the refiner and on an unchanged copy side by side, comparing every output port.
module top_match_cases;

  refiner_tb tb ();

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

  ports_t theirs;

  refiner_ref golden (
    .clk            (tb.clk),
    .rst_n          (tb.rst_n),
    .sample_valid   (tb.sample_valid),
    .sample_ready   (theirs.sample_ready),
    .sample_data    (tb.sample_data),
    .command_valid  (tb.command_valid),
    .command_ready  (theirs.command_ready),
    .command_data   (tb.command_data),
    .result_valid   (theirs.result_valid),
    .result_ready   (tb.result_ready),
    .result_data    (theirs.result_data),
    .ring_clk       (tb.ring_clk),
    .ring_rst_n     (tb.ring_rst_n),
    .ring_in_valid  (tb.ring_in_valid),
    .ring_in_ready  (theirs.ring_in_ready),
    .ring_in_data   (tb.ring_in_data),
    .ring_out_valid (theirs.ring_out_valid),
    .ring_out_data  (theirs.ring_out_data),
    .scan_en        (tb.scan_en),
    .test_mode      (tb.test_mode),
    .scan_in        (tb.scan_in),
    .scan_out       (theirs.scan_out)
  );

  ports_t mine;
  longint compares = 0;
  longint mismatches = 0;

  assign mine = {tb.sample_ready, tb.command_ready, tb.result_valid, tb.result_data, tb.ring_in_ready,
                 tb.ring_out_valid, tb.ring_out_data, tb.scan_out};

  function automatic void compare(input string clock);
    compares++;
    if (mine !== theirs) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("FAIL at %0t after %s: %h against the unchanged top's %h", $time, clock, mine, theirs);
      end
    end
  endfunction

  always @(negedge tb.clk) compare("clk");
  always @(negedge tb.ring_clk) compare("ring_clk");

  final begin
    $display("top match: %0d compares, %0d mismatches", compares, mismatches);
  end

endmodule
