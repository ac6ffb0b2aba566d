// Shift test through every scan chain of a stitched netlist.
module scan_tb;

  localparam real PERIOD = 40.0;
  localparam int WIDTH = 32;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] back_in = '0;
  wire  [WIDTH-1:0] back_out;

  `include "scan_harness.svh"

  localparam int EXTRA = 64;
  localparam int EDGES = LONGEST + EXTRA;

  // Both clocks come from the tester in phase
  always #(PERIOD / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  logic sent [CHAINS][1:EDGES];
  int   errors = 0;
  int   checked = 0;

  task automatic report(string what);
    if (errors < 20) begin
      $display("scan: %s", what);
    end
    errors++;
  endtask

  // SHIFT
  // Bit k is driven while the clock is high before edge k, and the outputs
  // are strobed while it is low, when every lockup latch is open. Before
  // edge m a chain of length L shows bit m - L.
  initial begin
    logic [WIDTH-1:0] back_sent;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= EDGES; k++) begin
        sent[c][k] = 1'($urandom);
      end
    end
    @(posedge clk);
    for (int m = 1; m <= EDGES + 1; m++) begin
      #(PERIOD / 4);
      if (m <= EDGES) begin
        for (int c = 0; c < CHAINS; c++) begin
          scan_in[CHAIN_IN[c]] = sent[c][m];
        end
      end
      back_sent = WIDTH'($urandom);
      back_in = back_sent;
      #(PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        if (m > LENGTH[c] && m - LENGTH[c] <= EDGES) begin
          checked++;
          if (scan_out[CHAIN_OUT[c]] !== sent[c][m - LENGTH[c]]) begin
            report($sformatf("%s: output %b before edge %0d, expected bit %0d (%b)",
                             CHAIN_NAME[c], scan_out[CHAIN_OUT[c]], m, m - LENGTH[c], sent[c][m - LENGTH[c]]));
          end
        end
      end
      for (int lane = 0; lane < BACK_LANES; lane++) begin
        checked++;
        if (back_out[lane] !== back_sent[lane]) begin
          report($sformatf("return lane %0d: %b for %b", lane, back_out[lane], back_sent[lane]));
        end
      end
      if (m <= EDGES) begin
        @(posedge clk);
      end
    end

    // CHAIN ORDER
    // After the last edge, flop j of a chain holds bit EDGES - j, and each
    // open lockup latch passes the flop before it.
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < LENGTH[c]; j++) begin
        checked++;
        if (flop_q[c][j] !== sent[c][EDGES - j]) begin
          report($sformatf("%s: flop %0d holds %b, expected %b", CHAIN_NAME[c], j, flop_q[c][j], sent[c][EDGES - j]));
        end
      end
    end
    for (int l = 0; l < LATCHES; l++) begin
      checked++;
      if (latch_q[l] !== sent[LATCH_CHAIN[l]][EDGES - LATCH_AFTER[l]]) begin
        report($sformatf("%s: lockup latch %0d holds %b", CHAIN_NAME[LATCH_CHAIN[l]], l, latch_q[l]));
      end
    end

    // VERDICT
    $display("scan: %0d chains, longest %0d flops, %0d checks, %0d errors", CHAINS, LONGEST, checked, errors);
    if (errors != 0 || checked == 0) begin
      $error("scan: shift test failed");
    end
    $finish;
  end

endmodule
