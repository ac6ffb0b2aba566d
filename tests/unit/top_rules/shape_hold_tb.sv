`timescale 1ns/1ps

module shape_hold_tb;

  typedef logic [7:0] frame_t [5];

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] SHAPE_ADDR = 8'h03;
  localparam logic [7:0] SHAPE_LO = 8'h04;
  localparam logic [7:0] SHAPE_HI = 8'h05;

  localparam real CLK_PERIOD = 6.667;
  localparam real CLK_HIGH = 3.334;
  localparam real PIN_DELAY = 1.5;         // as in shape_pins.sv
  localparam int  BLOCK_BEATS = 1024;
  localparam int  FRAME_CYCLES = 1024;
  localparam int  Z_FIRST = 209;           // frame cycles of the z store
  localparam int  Z_LAST = 254;
  localparam int  Z_ENTRIES = 24;
  localparam int  SHAPE_ENTRY = 200;       // value table entries of the shape writes

  // DESIGN
  `include "refiner_ports.svh"

  `define VALUE_MACRO dut.u_fitter.u_values.macro
  `define SLOPE_MACRO dut.u_fitter.u_slopes.macro
  `define VALUE_TABLE `VALUE_MACRO.timed.i_SRAM_1P_behavioral_bm_bist.memory
  `define SLOPE_TABLE `SLOPE_MACRO.timed.i_SRAM_1P_behavioral_bm_bist.memory

  // CLOCKS
  always begin
    #(CLK_PERIOD - CLK_HIGH) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  // The low phase of ring_clk can be stretched once, so that a chosen rising edge falls at
  // a chosen time. Each rising edge is logged before it happens.
  real     ring_stretch = 0.0;
  realtime ring_edges [$];
  realtime fifth_time;                   // of the last aligned frame

  initial begin
    #0.6;
    forever begin
      #20;
      ring_edges.push_back($realtime);
      ring_clk = 1'b1;
      #20 ring_clk = 1'b0;
      if (ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  function automatic void fail(input string message);
    failed++;
    $display("FAIL at %0t: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      fail(message);
    end
  endfunction

  // TIMING CHECKS
  // Once the first reset has settled, any toggle of either macro's notifier is a setup or
  // hold violation at its pins
  bit    armed = 1'b0;
  int    violations = 0;
  string moment = "";

  always @(`VALUE_MACRO.timed.notifier) begin
    if (armed) begin
      violations++;
      fail($sformatf("timing check of the value table's macro violated%s", moment));
    end
  end

  always @(`SLOPE_MACRO.timed.notifier) begin
    if (armed) begin
      violations++;
      fail($sformatf("timing check of the slope table's macro violated%s", moment));
    end
  end

  // FRAMES
  // Outputs and the macro's pins are read at the falling edge of clk
  int      frame_index = -1;
  int      frame_cycle = 0;
  realtime frame_start;
  int      active_frames [$];
  int      table_writes [$];             // frame cycles of table writes in the last frame
  realtime write_edges [$];              // edges of all table writes

  always @(negedge clk) begin
    if (dut.broadcast[41]) begin
      frame_index++;
      frame_cycle = 0;
      frame_start = $realtime - CLK_HIGH;
      table_writes.delete();
      if (dut.broadcast[40]) begin
        active_frames.push_back(frame_index);
      end
    end else begin
      frame_cycle++;
    end
    if (`VALUE_MACRO.A_MEN === 1'b1 && `VALUE_MACRO.A_WEN === 1'b1) begin
      table_writes.push_back(frame_cycle);
      write_edges.push_back($realtime + CLK_PERIOD - CLK_HIGH);
    end
  end

  task automatic clk_step();
    @(negedge clk);
    #0.5;
  endtask

  // RING
  logic [7:0] returned [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      returned.push_back(ring_out_data);
    end
  end

  // Each byte is offered from a falling edge and taken at the next rising edge once
  // ring_in_ready is 1. With a fifth edge given, the bytes are offered so that the fifth
  // is taken there.
  task automatic access_at(input bit write, input logic [7:0] address, input logic [15:0] data, input int fifth_edge,
                           output logic [15:0] reply_data, output logic [7:0] reply_status);
    frame_t frame;
    int     waited = 0;
    frame = '{{write, 7'd0}, address, data[15:8], data[7:0], 8'h00};
    returned.delete();
    for (int i = 0; i < 5; i++) begin
      @(negedge ring_clk);
      while (i == 0 && ring_edges.size() < fifth_edge - 4) begin
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      while (ring_in_ready !== 1'b1 && waited < 4000) begin
        @(negedge ring_clk);
        waited++;
      end
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (returned.size() < 5 && waited < 4000) begin
      @(negedge ring_clk);
      waited++;
    end
    reply_data = 16'hxxxx;
    reply_status = 8'hxx;
    if (returned.size() >= 5) begin
      reply_data = {returned[2], returned[3]};
      reply_status = returned[4];
    end
    if (fifth_edge >= 0 && (ring_edges[fifth_edge] - fifth_time > 0.002 || fifth_time - ring_edges[fifth_edge] > 0.002)) begin
      fail($sformatf("fifth byte not taken at %0t", fifth_time));
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] reply_data, output logic [7:0] reply_status);
    access_at(write, address, data, -1, reply_data, reply_status);
  endtask

  task automatic expect_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                               input logic [7:0] expected_status);
    logic [15:0] reply_data;
    logic [7:0]  reply_status;
    access(write, address, data, reply_data, reply_status);
    check(reply_status === expected_status, $sformatf("access of register %h: status %h, expected %h", address,
                                                      reply_status, expected_status));
  endtask

  // Stretches ring_clk once so that a later rising edge falls 1.3 ns after a clk edge at
  // least 400 ns ahead, and returns its index
  task automatic align_fifth_edge(output int index);
    realtime next_rise;
    real     stretch;
    @(posedge ring_clk);
    next_rise = $realtime + 40.0;
    fifth_time = (CLK_PERIOD - CLK_HIGH) + CLK_PERIOD * $ceil(($realtime + 400.0) / CLK_PERIOD) + 1.3;
    stretch = (fifth_time - next_rise) - 40.0 * $floor((fifth_time - next_rise) / 40.0);
    ring_stretch = stretch;
    index = ring_edges.size() + int'((fifth_time - next_rise - stretch) / 40.0);
  endtask

  // STATUS bits 1:0 as wanted where mask is 1, within a number of reads
  task automatic wait_status(input logic [1:0] wanted, input logic [1:0] mask);
    logic [15:0] reply_data;
    logic [7:0]  reply_status;
    int          tries = 0;
    do begin
      access(1'b0, STATUS, 16'h0000, reply_data, reply_status);
      tries++;
    end while ((reply_data[1:0] & mask) !== wanted && tries < 40);
    check((reply_data[1:0] & mask) === wanted, $sformatf("STATUS %h, expected bits 1:0 at %b", reply_data, wanted));
  endtask

  // STIMULUS
  function automatic logic [63:0] command(input int chan);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'(chan);
    word[8:4] = 5'(chan + 5);
    word[41:32] = 10'(chan * 97 + 11);
    word[61:42] = 20'(chan * 311);
    return word;
  endfunction

  task automatic post(input logic [63:0] word);
    clk_step();
    command_valid = 1'b1;
    command_data = word;
    while (command_ready !== 1'b1) begin
      clk_step();
    end
    clk_step();
    command_valid = 1'b0;
  endtask

  task automatic offer_block();
    clk_step();
    for (int beat = 0; beat < BLOCK_BEATS; ) begin
      sample_valid = 1'b1;
      sample_data = $urandom;
      if (sample_ready === 1'b1) begin
        beat++;
      end
      clk_step();
    end
    sample_valid = 1'b0;
  endtask

  // A one-pass job and its fit, with the fitter enabled. Returns the frame of the fit, or -1.
  task automatic run_job(input int chan, output int fit_frame);
    int first;
    wait_status(2'b00, 2'b10);
    expect_access(1'b1, CONTROL, 16'h0001, 8'h01);
    first = active_frames.size();
    post(command(chan));
    offer_block();
    fit_frame = -1;
    for (int waited = 0; waited < 6 * FRAME_CYCLES && active_frames.size() == first; waited++) begin
      clk_step();
    end
    if (active_frames.size() > first) begin
      fit_frame = active_frames[first] + 1;
    end
    check(fit_frame >= 0, $sformatf("no pass of the job of channel %0d", chan));
  endtask

  // SHAPE TABLES
  function automatic logic [31:0] pattern(input int table_index, input int entry);
    return {16'(entry * 40503 + table_index * 7919), 16'(entry * 2654 + 12345 + table_index)};
  endfunction

  logic [31:0] expected_values [256];
  logic [31:0] expected_slopes [256];

  function automatic int differences(input int first_entry);
    int count = 0;
    for (int entry = first_entry; entry < 256; entry++) begin
      if (`VALUE_TABLE[entry] !== expected_values[entry]) begin
        count++;
      end
      if (`SLOPE_TABLE[entry] !== expected_slopes[entry]) begin
        count++;
      end
    end
    return count;
  endfunction

  // SEQUENCE
  int store_cycles [$];

  initial begin
    int      fit_frame;
    int      cycle;
    int      changed;
    int      chan;
    realtime edge_time;
    real     lead;
    real     write_delay;
    int      edge_index;
    logic [15:0] reply_data;
    logic [7:0]  reply_status;

    $timeformat(-9, 3, " ns", 0);
    chan = 0;
    for (int entry = 0; entry < 256; entry++) begin
      expected_values[entry] = pattern(0, entry);
      expected_slopes[entry] = pattern(1, entry);
      `VALUE_TABLE[entry] = expected_values[entry];
      `SLOPE_TABLE[entry] = expected_slopes[entry];
    end

    clk_step();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) clk_step();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) clk_step();
    armed = 1'b1;

    // A fit without a reset gives the cycles of its z store
    run_job(chan, fit_frame);
    while (frame_index < fit_frame || (frame_index == fit_frame && frame_cycle <= Z_LAST + 8)) begin
      clk_step();
    end
    store_cycles = table_writes;
    check(store_cycles.size() > 0 && store_cycles[0] >= Z_FIRST && store_cycles[$] <= Z_LAST,
          $sformatf("%0d table writes in the fitted frame, from cycle %0d to %0d", store_cycles.size(),
                    store_cycles.size() > 0 ? store_cycles[0] : -1, store_cycles.size() > 0 ? store_cycles[$] : -1));
    check(differences(0) > 0 && differences(Z_ENTRIES) == 0,
          $sformatf("the fit wrote %0d entries outside 0 to %0d", differences(Z_ENTRIES), Z_ENTRIES - 1));
    $display("z store in frame cycles %0d to %0d, %0d writes", store_cycles[0], store_cycles[$],
             store_cycles.size());

    // Each drop of rst_n ends a fit in its z store, at the first, a third, two thirds and the
    // last of its writes, and once in the cycle after the first. Pins that follow rst_n at
    // once reach the macro PIN_DELAY later, lead before the edge that ends the cycle (after
    // it when negative), and so inside its setup or hold window.
    for (int drop = 0; drop < 9; drop++) begin
      cycle = drop < 8 ? store_cycles[(drop / 2) * (store_cycles.size() - 1) / 3] : store_cycles[0] + 1;
      lead = drop == 8 ? -0.9 : drop % 2 == 0 ? 0.3 : -0.4;
      chan++;
      run_job(chan, fit_frame);
      if (fit_frame < 0) begin
        continue;
      end
      while (frame_index < fit_frame || (frame_index == fit_frame && frame_cycle < cycle - 2)) begin
        clk_step();
      end
      edge_time = frame_start + (cycle + 1) * CLK_PERIOD;
      moment = $sformatf(" after rst_n fell %.1f ns before the edge that ends frame cycle %0d of a fit",
                         PIN_DELAY + lead, cycle);
      #(edge_time - PIN_DELAY - lead - $realtime);
      rst_n = 1'b0;
      repeat (3) clk_step();
      rst_n = 1'b1;
      repeat (40) clk_step();
      moment = "";
      changed = differences(Z_ENTRIES);
      check(changed == 0,
            $sformatf("rst_n fell %.1f ns before the edge that ends frame cycle %0d of a fit: %0d entries outside 0 to %0d changed",
                      PIN_DELAY + lead, cycle, changed, Z_ENTRIES - 1));
      $display("rst_n fell %.1f ns before the end of frame cycle %0d: %0d violations so far", PIN_DELAY + lead, cycle,
               violations);
    end

    // A shape write without a reset gives the time from the fifth byte to the table write.
    // Every later write has its fifth byte at the same phase of clk, so its table write
    // comes as late, and rst_n falls in that cycle.
    wait_status(2'b01, 2'b11);
    expect_access(1'b1, SHAPE_ADDR, 16'(SHAPE_ENTRY), 8'h01);
    expect_access(1'b1, SHAPE_LO, 16'h5a0f, 8'h01);
    align_fifth_edge(edge_index);
    write_edges.delete();
    access_at(1'b1, SHAPE_HI, 16'ha5f0, edge_index, reply_data, reply_status);
    repeat (100) clk_step();
    check(reply_status === 8'h01 && write_edges.size() == 1,
          $sformatf("shape write: status %h and %0d table writes", reply_status, write_edges.size()));
    write_delay = write_edges.size() > 0 ? write_edges[0] - fifth_time : 0.0;
    expected_values[SHAPE_ENTRY] = 32'ha5f05a0f;
    check(differences(Z_ENTRIES) == 0, $sformatf("%0d entries differ after a shape write", differences(Z_ENTRIES)));
    $display("shape write %.3f ns after the fifth byte", write_delay);

    for (int drop = 0; drop < 2; drop++) begin
      lead = drop == 0 ? -0.4 : -0.9;
      expect_access(1'b1, SHAPE_ADDR, 16'(SHAPE_ENTRY + 1 + drop), 8'h01);
      expect_access(1'b1, SHAPE_LO, 16'(drop), 8'h01);
      align_fifth_edge(edge_index);
      moment = $sformatf(" after rst_n fell %.1f ns before the edge of a shape write", PIN_DELAY + lead);
      fork
        access_at(1'b1, SHAPE_HI, 16'h7e00, edge_index, reply_data, reply_status);
        begin
          #(fifth_time + write_delay - PIN_DELAY - lead - $realtime);
          rst_n = 1'b0;
          repeat (3) clk_step();
          rst_n = 1'b1;
        end
      join
      wait_status(2'b01, 2'b11);
      repeat (100) clk_step();
      moment = "";
      if (reply_status === 8'h01) begin
        expected_values[SHAPE_ENTRY + 1 + drop] = {16'h7e00, 16'(drop)};
      end
      changed = differences(Z_ENTRIES);
      check(changed == 0, $sformatf("rst_n fell %.1f ns before the edge of a shape write: status %h, %0d entries differ",
                                    PIN_DELAY + lead, reply_status, changed));
      $display("rst_n fell %.1f ns before the edge of a shape write: status %h, %0d violations so far",
               PIN_DELAY + lead, reply_status, violations);
    end

    check(violations == 0, $sformatf("%0d timing check violations at the shape macros", violations));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3ms;
    fail("time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
