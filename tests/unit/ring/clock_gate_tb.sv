`timescale 1ns / 1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_mode = 1'b0;
  logic clk_gated;
  int   edges = 0;
  int   failed = 0;

  clock_gate gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .clk_gated (clk_gated)
  );

  always #5 clk = ~clk;

  always @(posedge clk_gated) begin
    edges++;
  end

  task automatic expect_edges(input int expected, input string step);
    if (edges != expected) begin
      failed++;
      $display("FAIL %s: %0d gated edges, expected %0d", step, edges, expected);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #1;
    expect_edges(0, "disabled");

    @(negedge clk);
    enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    expect_edges(4, "enabled");

    @(negedge clk);
    enable = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    expect_edges(7, "test mode");

    @(negedge clk);
    test_mode = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    expect_edges(7, "disabled again");

    // an enable that rises while the clock is high must wait for the next cycle
    #1;
    enable = 1'b1;
    #1;
    if (clk_gated !== 1'b0) begin
      failed++;
      $display("FAIL gated clock rose in the middle of a high phase");
    end

    $display("%0d passed, %0d failed", 5 - failed, failed);
    if (failed != 0) begin
      $fatal(1, "clock gate bench failed");
    end
    $finish;
  end

endmodule
