`timescale 1ns/1ps

// Runs the locked testbench on the workload case and marks the steady part that the probes count.
module activity_bench;

  localparam longint FRAME_CYCLES = 1024;

  refiner_tb tb ();
  activity_probes probes ();

  // SHAPE TABLES
  // The fitter's passes also read table entries that the case never writes, and the lanes
  // multiply them by zero. Four-state arithmetic makes that X, which reaches the result words,
  // so both tables start from zeros here, one of the contents a macro may power up with.
  initial begin
    for (int a = 0; a < 256; a++) begin
      tb.dut.u_fitter.u_values.macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = '0;
      tb.dut.u_fitter.u_slopes.macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = '0;
    end
  end

  // WINDOW
  // The testbench's own figure epoch, from the first beat of the second block to the last
  // result word. A frame limit cuts it short and ends the run.
  longint frame_limit = 0;
  string  trace = "";
  bit     tracing = 1'b0;
  longint window_cycles = 0;
  logic   limit_reached;
  logic   counting;
  logic   live;

  assign limit_reached = frame_limit > 0 && tb.figure_start_cycle >= 0
                         && tb.cycle - tb.figure_start_cycle >= frame_limit * FRAME_CYCLES;
  assign counting = tb.figure_start_cycle >= 0 && tb.figure_end_cycle < 0 && !limit_reached;
  assign live = tb.reset_seen && tb.rst_n === 1'b1;

  initial begin
    void'($value$plusargs("activity_frames=%d", frame_limit));
    if ($value$plusargs("activity_trace=%s", trace)) begin
      $dumpfile(trace);
      $dumpvars(0, tb.dut);
      $dumpoff;
    end
  end

  // Everything is sampled at the falling edge, where the registers and the logic behind
  // them have settled, so a sample holds the enables that act at the next rising edge.
  always @(negedge tb.clk) begin
    if (counting) begin
      window_cycles++;
    end
    if (trace.len() > 0 && counting != tracing) begin
      tracing = counting;
      if (tracing) begin
        $dumpon;
      end else begin
        $dumpoff;
        $dumpflush;
      end
    end
    if (limit_reached) begin
      $finish;
    end
  end

  final begin
    $display("activity: window\t%0d\t%0d\t%0d\t%0d", tb.figure_start_cycle, tb.figure_end_cycle, window_cycles,
             frame_limit);
  end

endmodule
