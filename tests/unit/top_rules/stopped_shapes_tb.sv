`timescale 1ns/1ps

module stopped_shapes_tb;

  typedef logic [7:0] frame_t [5];

  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] SHAPE_ADDR = 8'h03;
  localparam logic [7:0] SHAPE_LO = 8'h04;
  localparam logic [7:0] SHAPE_HI = 8'h05;

  localparam real CLK_PERIOD = 6.667;
  localparam real CLK_HIGH = 3.334;
  localparam int  BLOCK_BEATS = 1024;
  localparam int  FRAME_CYCLES = 1024;
  localparam int  FIRST_OFFSET = -40;     // clk cycles from the frame start to the fifth byte
  localparam int  LAST_OFFSET = 16;

  // DESIGN
  `include "refiner_ports.svh"

  `define VALUE_TABLE dut.u_fitter.u_values.macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define SLOPE_TABLE dut.u_fitter.u_slopes.macro.i_SRAM_1P_behavioral_bm_bist.memory

  // CLOCKS
  always begin
    #(CLK_PERIOD - CLK_HIGH) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  // The low phase of ring_clk can be stretched once, so that a chosen rising edge falls at
  // a chosen time. Each rising edge is logged before it happens.
  real     ring_stretch = 0.0;
  realtime ring_edges [$];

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

  // FRAMES
  // The launch register's first flag marks frame cycle 0. Outputs are read at the falling
  // edge of clk, so the frame starts at the rising edge before it.
  int      frame_index = -1;
  realtime frame_start;
  bit      active [int];

  always @(negedge clk) begin
    if (dut.broadcast[41]) begin
      frame_index++;
      frame_start = $realtime - CLK_HIGH;
      active[frame_index] = dut.broadcast[40];
    end
  end

  // RING
  logic [7:0] returned [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      returned.push_back(ring_out_data);
    end
  end

  function automatic frame_t make_frame(input bit write, input logic [7:0] address, input logic [15:0] data);
    frame_t frame;
    frame[0] = {write, 7'd0};
    frame[1] = address;
    frame[2] = data[15:8];
    frame[3] = data[7:0];
    frame[4] = 8'h00;
    return frame;
  endfunction

  // Each byte is offered from a falling edge and taken at the next rising edge once
  // ring_in_ready is 1. With a fifth edge given, the bytes are offered back to back so that
  // the fifth is taken there, and placed tells whether it was.
  task automatic send_frame(input frame_t frame, input int fifth_edge, output bit placed);
    placed = 1'b1;
    for (int i = 0; i < 5; i++) begin
      int waited = 0;
      @(negedge ring_clk);
      while (i == 0 && ring_edges.size() < fifth_edge - 4) begin
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      while (!ring_in_ready && waited < 4000) begin
        @(negedge ring_clk);
        waited++;
        placed = 1'b0;
      end
      @(posedge ring_clk);
    end
    if (fifth_edge >= 0 && ring_edges.size() - 1 != fifth_edge) begin
      placed = 1'b0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data, input int fifth_edge,
                        output logic [15:0] reply_data, output logic [7:0] reply_status, output bit placed);
    frame_t frame;
    int     waited = 0;
    frame = make_frame(write, address, data);
    returned.delete();
    send_frame(frame, fifth_edge, placed);
    while (returned.size() < 5 && waited < 4000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (returned.size() < 5) begin
      fail("no frame returned");
      reply_data = 16'hxxxx;
      reply_status = 8'hxx;
      return;
    end
    if (returned[0] != frame[0] || returned[1] != frame[1]) begin
      fail($sformatf("frame came back with header %h address %h", returned[0], returned[1]));
    end
    reply_data = {returned[2], returned[3]};
    reply_status = returned[4];
    returned.delete();
  endtask

  task automatic expect_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                               input logic [15:0] expected_data, input logic [7:0] expected_status);
    logic [15:0] reply_data;
    logic [7:0]  reply_status;
    bit          placed;
    access(write, address, data, -1, reply_data, reply_status, placed);
    check(reply_data === expected_data && reply_status === expected_status,
          $sformatf("%s of register %h: data %h status %h, expected %h status %h", access_names[write],
                    address, reply_data, reply_status, expected_data, expected_status));
  endtask

  string access_names [2] = '{"read", "write"};
  string trial_names [2] = '{"SHAPE_HI write", "STATUS read"};

  // Stretches ring_clk once so that a later rising edge falls at time, and returns its index
  task automatic align_ring_edge(input realtime time_wanted, output int index);
    realtime next_rise;
    real     stretch;
    @(posedge ring_clk);
    next_rise = $realtime + 40.0;
    stretch = (time_wanted - next_rise) - 40.0 * $floor((time_wanted - next_rise) / 40.0);
    ring_stretch = stretch;
    index = ring_edges.size() + int'((time_wanted - next_rise - stretch) / 40.0);
  endtask

  // STIMULUS
  function automatic logic [63:0] command(input int chan);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'(chan);
    word[8:4] = 5'(chan);
    word[12:10] = 3'd7;
    word[41:32] = 10'(chan * 61);
    word[61:42] = 20'(chan * 999);
    return word;
  endfunction

  task automatic clk_step();
    @(negedge clk);
    #0.5;
  endtask

  // SEQUENCE
  int shape_writes = 0;
  int status_reads = 0;

  initial begin
    logic [15:0] reply_data;
    logic [7:0]  reply_status;
    logic [8:0]  pointer;
    logic [15:0] low;
    logic [15:0] high;
    bit          placed;
    int          frame;
    int          edge_index;
    realtime     fifth_time;
    string       name;

    $timeformat(-9, 1, " ns", 0);
    clk_step();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) clk_step();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) clk_step();
    expect_access(1'b0, STATUS, 16'h0000, 16'h0001, 8'h01);

    // Sixteen jobs of eight passes give 128 active frames in a row
    clk_step();
    for (int chan = 0; chan < 16; chan++) begin
      command_valid = 1'b1;
      command_data = command(chan);
      while (!command_ready) begin
        clk_step();
      end
      clk_step();
    end
    command_valid = 1'b0;
    for (int beat = 0; beat < BLOCK_BEATS; ) begin
      sample_valid = 1'b1;
      sample_data = $urandom;
      if (sample_ready) begin
        beat++;
      end
      clk_step();
    end
    sample_valid = 1'b0;
    while (frame_index < 0 || !active[frame_index]) begin
      clk_step();
    end
    frame = frame_index + 1;

    // One frame start a trial: a shape write, then a STATUS read, at each offset
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        int target;
        int actual;
        target = frame;
        frame++;
        while (frame_index < target - 1 || (frame_index == target - 1 && $realtime < frame_start + 300 * CLK_PERIOD)) begin
          clk_step();
        end
        if (kind == 0) begin
          pointer = 9'(shape_writes * 77 + 3);
          low = 16'($urandom);
          high = 16'(shape_writes + 16'h4000);
          expect_access(1'b1, SHAPE_ADDR, {7'd0, pointer}, {7'd0, pointer}, 8'h01);
          expect_access(1'b1, SHAPE_LO, low, low, 8'h01);
        end

        // The fifth byte is taken 1.2 ns (shape writes) or 4.4 ns (reads) after the clk edge
        // offset cycles from the frame start
        fifth_time = frame_start + FRAME_CYCLES * CLK_PERIOD + offset * CLK_PERIOD + (kind == 0 ? 1.2 : 4.4);
        align_ring_edge(fifth_time, edge_index);
        if (kind == 0) begin
          access(1'b1, SHAPE_HI, high, edge_index, reply_data, reply_status, placed);
        end else begin
          access(1'b0, STATUS, 16'h0000, edge_index, reply_data, reply_status, placed);
        end
        actual = int'($floor((ring_edges[edge_index] - (frame_start - (frame_index - target) * FRAME_CYCLES * CLK_PERIOD))
                             / CLK_PERIOD));
        name = $sformatf("%s with the fifth byte taken %0d clk cycles from the start of frame %0d",
                         trial_names[kind], actual, target);
        check(placed && actual == offset && active[target - 1],
              $sformatf("%s: fifth byte not placed at %0d cycles after an active pass", name, offset));
        if (kind == 0) begin
          shape_writes++;
          check(reply_status === 8'h01 && reply_data === high,
                $sformatf("%s: status %h, expected 01", name, reply_status));
          access(1'b0, SHAPE_ADDR, 16'h0000, -1, reply_data, reply_status, placed);
          check(reply_status === 8'h01 && reply_data === {7'd0, pointer[8], pointer[7:0] + 8'd1},
                $sformatf("%s: SHAPE_ADDR then reads %h, expected %h", name, reply_data,
                          {7'd0, pointer[8], pointer[7:0] + 8'd1}));
          if (pointer[8]) begin
            check(`SLOPE_TABLE[pointer[7:0]] === {high, low},
                  $sformatf("%s: slope entry %h holds %h, expected %h", name, pointer[7:0],
                            `SLOPE_TABLE[pointer[7:0]], {high, low}));
          end else begin
            check(`VALUE_TABLE[pointer[7:0]] === {high, low},
                  $sformatf("%s: value entry %h holds %h, expected %h", name, pointer[7:0],
                            `VALUE_TABLE[pointer[7:0]], {high, low}));
          end
        end else begin
          status_reads++;
          check(reply_status === 8'h01 && reply_data === 16'h0001,
                $sformatf("%s: data %h status %h, expected 0001 status 01", name, reply_data, reply_status));
        end
      end
    end

    check(active[frame - 1], "the last trial's frame carried no active pass");
    $display("%0d shape writes and %0d STATUS reads at %0d to %0d clk cycles from a frame start",
             shape_writes, status_reads, FIRST_OFFSET, LAST_OFFSET);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    fail("time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
