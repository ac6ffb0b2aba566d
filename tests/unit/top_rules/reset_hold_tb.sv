`timescale 1ns/1ps

module reset_hold_tb;

  typedef logic [7:0] frame_t [5];

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] SHAPE_ADDR = 8'h03;
  localparam logic [7:0] SHAPE_LO = 8'h04;
  localparam logic [7:0] SHAPE_HI = 8'h05;
  localparam logic [7:0] PIVOT = 8'h06;

  localparam real CLK_PERIOD = 6.667;
  localparam int  RING_HOPS = 5;           // edges from node 0's output register to ring_out
  localparam int  SURE_CYCLES = 2;         // ring cycles the ring side needs to see a clk reset
  localparam int  STARTS = 72;
  localparam real START_STEP = 7.9;
  localparam int  REPORT_LIMIT = 3;        // failures printed of each register, fitter state and reset length

  // DESIGN
  `include "refiner_ports.svh"

  `define VALUE_TABLE dut.u_fitter.u_values.macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define SLOPE_TABLE dut.u_fitter.u_slopes.macro.i_SRAM_1P_behavioral_bm_bist.memory

  // CLOCKS
  always begin
    #3.333 clk = 1'b1;
    #3.334 clk = 1'b0;
  end

  // Between trials the low phase of ring_clk is stretched, so that the trials meet clk at
  // many phases. Each rising edge is logged before it happens.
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
  int group = 6;                         // register and fitter state of the trial, 6 outside
  int length_index = 0;
  int group_failures [7][6];
  int trial_failures;

  function automatic void fail(input string message);
    failed++;
    trial_failures++;
    group_failures[group][length_index]++;
    if (group_failures[group][length_index] <= REPORT_LIMIT) begin
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      fail(message);
    end
  endfunction

  // RETURNING BYTES
  // Outputs are read and inputs driven at the falling edge, half a cycle from either edge
  logic [7:0] returned [$];
  int         returned_edge [$];         // index of the edge that loaded ring_out

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      returned.push_back(ring_out_data);
      returned_edge.push_back(ring_edges.size() - 1);
    end
  end

  // FRAMES
  event  fifth_taken;
  string access_names [2] = '{"read", "write"};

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
  // ring_in_ready is 1
  task automatic send_frame(input frame_t frame, output bit ok);
    int waited;
    ok = 1'b1;
    for (int i = 0; i < 5; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      waited = 0;
      while (!ring_in_ready && waited < 4000) begin
        @(negedge ring_clk);
        waited++;
      end
      if (!ring_in_ready) begin
        ok = 1'b0;
        fail("ring_in_ready stays low");
        ring_in_valid = 1'b0;
        return;
      end
      @(posedge ring_clk);
    end
    -> fifth_taken;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic receive_frame(output frame_t reply, output int status_edge, output bit ok);
    int waited = 0;
    while (returned.size() < 5 && waited < 4000) begin
      @(negedge ring_clk);
      waited++;
    end
    ok = returned.size() >= 5;
    if (!ok) begin
      fail("no frame returned");
      return;
    end
    for (int i = 0; i < 5; i++) begin
      reply[i] = returned.pop_front();
      status_edge = returned_edge.pop_front();
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] reply_data, output logic [7:0] reply_status, output int status_edge);
    frame_t frame;
    frame_t reply;
    bit     ok;
    frame = make_frame(write, address, data);
    reply_data = 16'hxxxx;
    reply_status = 8'hxx;
    status_edge = -1;
    if (returned.size() != 0) begin
      fail($sformatf("%0d stray bytes at ring_out", returned.size()));
      returned.delete();
      returned_edge.delete();
    end
    send_frame(frame, ok);
    if (!ok) begin
      return;
    end
    receive_frame(reply, status_edge, ok);
    if (!ok) begin
      return;
    end
    if (reply[0] != frame[0] || reply[1] != frame[1]) begin
      fail($sformatf("frame came back with header %h address %h", reply[0], reply[1]));
    end
    if (write && {reply[2], reply[3]} != data) begin
      fail($sformatf("write of %h came back with data %h", data, {reply[2], reply[3]}));
    end
    reply_data = {reply[2], reply[3]};
    reply_status = reply[4];
  endtask

  task automatic expect_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                               input logic [7:0] expected_status, output logic [15:0] reply_data);
    logic [7:0] reply_status;
    int         status_edge;
    access(write, address, data, reply_data, reply_status, status_edge);
    check(reply_status === expected_status,
          $sformatf("%s of register %h: status %h, expected %h", access_names[write], address,
                    reply_status, expected_status));
  endtask

  // A read of a clk domain register right after a reset may still be refused as in reset
  task automatic read_clk_register(input logic [7:0] address, output logic [15:0] value, output bit ok);
    logic [7:0] reply_status;
    int         status_edge;
    ok = 1'b0;
    for (int attempt = 0; attempt < 4 && !ok; attempt++) begin
      access(1'b0, address, 16'h0000, value, reply_status, status_edge);
      ok = reply_status === 8'h01;
    end
    if (!ok) begin
      fail($sformatf("read of register %h refused after the reset", address));
    end
  endtask

  // STATUS bit 1 clears once the ring side sees the clk domain out of reset
  task automatic wait_clk_side();
    logic [15:0] value;
    logic [7:0]  reply_status;
    int          status_edge;
    int          tries = 0;
    do begin
      access(1'b0, STATUS, 16'h0000, value, reply_status, status_edge);
      tries++;
    end while (value[1] !== 1'b0 && tries < 60);
    if (value[1] !== 1'b0) begin
      fail($sformatf("STATUS %h long after the clk reset", value));
    end
  endtask

  // SHAPE TABLES
  logic [31:0] before_values [256];
  logic [31:0] before_slopes [256];

  task automatic snapshot();
    for (int i = 0; i < 256; i++) begin
      before_values[i] = `VALUE_TABLE[i];
      before_slopes[i] = `SLOPE_TABLE[i];
    end
  endtask

  // Entries that differ from the snapshot, except the expected one
  function automatic int changed_entries(input bit expect_write, input logic [8:0] pointer,
                                         input logic [31:0] word);
    int changes = 0;
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value_expected;
      logic [31:0] slope_expected;
      value_expected = before_values[i];
      slope_expected = before_slopes[i];
      if (expect_write && pointer[7:0] == 8'(i)) begin
        if (pointer[8]) begin
          slope_expected = word;
        end else begin
          value_expected = word;
        end
      end
      if (`VALUE_TABLE[i] !== value_expected) begin
        changes++;
      end
      if (`SLOPE_TABLE[i] !== slope_expected) begin
        changes++;
      end
    end
    return changes;
  endfunction

  // RESET UNDER A HELD FRAME
  realtime reset_time;

  task automatic pulse_reset(input real offset, input real length);
    @(fifth_taken);
    #(offset);
    reset_time = $realtime;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  int failed_trials [3][2][6];           // register, fitter enabled, reset length
  int status_counts [3][2][3];           // register, fitter enabled, status 0x01 0x02 0x04
  int start_counts [3][2][3];            // reset sure to be seen, in the last two cycles, after
  int trial = 0;

  function automatic string fitter_state(input bit enabled);
    if (enabled) begin
      return "enabled";
    end
    return "disabled";
  endfunction

  function automatic string register_name(input int target);
    case (target)
      0: return "CONTROL";
      1: return "PIVOT";
      default: return "SHAPE_HI";
    endcase
  endfunction

  task automatic run_trial(input int target, input bit enabled, input real offset, input real length);
    logic [15:0] value;
    logic [15:0] reply_data;
    logic [7:0]  reply_status;
    logic [7:0]  normal;
    logic [8:0]  pointer;
    logic [15:0] low;
    logic [15:0] data;
    logic [7:0]  address;
    int          status_edge;
    int          sent_edge;
    int          changes;
    bit          sure;
    bit          after;
    bit          ok;
    bit          done;
    string       name;

    trial++;
    group = 3 * enabled + target;
    ring_stretch = 0.37 + 1.13 * (trial % 6);
    repeat (2) @(posedge ring_clk);

    // Setup
    if (enabled) begin
      expect_access(1'b1, CONTROL, 16'h0001, 8'h01, reply_data);
    end
    if (target == 2) begin
      pointer = {1'(trial), 8'(trial * 37)};
      low = 16'($urandom);
      expect_access(1'b1, SHAPE_ADDR, {7'd0, pointer}, 8'h01, reply_data);
      expect_access(1'b1, SHAPE_LO, low, 8'h01, reply_data);
    end
    snapshot();

    case (target)
      0: begin
        address = CONTROL;
        data = enabled ? 16'h2201 : 16'h1100;
      end
      1: begin
        address = PIVOT;
        data = 16'h0a00 | 16'(trial % 256);
      end
      default: begin
        address = SHAPE_HI;
        data = 16'h8000 | 16'(trial);
      end
    endcase

    // The write, with rst_n low from offset after the fifth byte
    fork
      access(1'b1, address, data, reply_data, reply_status, status_edge);
      pulse_reset(offset, length);
    join
    wait_clk_side();
    if (status_edge < 0) begin
      return;
    end

    // The status byte left node 0 RING_HOPS edges before it reached ring_out. A reset
    // from SURE_CYCLES before that edge on may be missed, and one after it can't be known.
    sent_edge = status_edge - RING_HOPS;
    sure = reset_time < ring_edges[sent_edge - SURE_CYCLES];
    after = reset_time > ring_edges[sent_edge];
    name = $sformatf("%s trial %0d (fitter %s, rst_n low %.1f ns from %.1f ns after the fifth byte, %.1f ns before the status left)",
                     register_name(target), trial, fitter_state(enabled), length, offset,
                     ring_edges[sent_edge] - reset_time);
    status_counts[target][enabled][reply_status == 8'h01 ? 0 : reply_status == 8'h02 ? 1 : 2]++;
    start_counts[target][enabled][sure ? 0 : after ? 2 : 1]++;

    // Status
    normal = target == 2 && enabled ? 8'h02 : 8'h01;
    if (sure) begin
      check(reply_status === 8'h04, $sformatf("%s: status %h, expected 04", name, reply_status));
    end else if (after) begin
      check(reply_status === normal, $sformatf("%s: status %h, expected %h", name, reply_status, normal));
    end else begin
      check(reply_status === normal || reply_status === 8'h04,
            $sformatf("%s: status %h, expected %h or 04", name, reply_status, normal));
    end
    done = reply_status === 8'h01;

    // Effect. Every trial's reset follows the fifth byte, so CONTROL and PIVOT read their reset
    // values whether the write was done before it or refused.
    if (target == 0) begin
      read_clk_register(CONTROL, value, ok);
      check(!ok || value === 16'h0000,
            $sformatf("%s: status %h, then CONTROL reads %h, expected 0000", name, reply_status, value));
    end else if (target == 1) begin
      read_clk_register(PIVOT, value, ok);
      check(!ok || value === 16'h0100,
            $sformatf("%s: status %h, then PIVOT reads %h, expected 0100", name, reply_status, value));
    end else begin
      expect_access(1'b0, SHAPE_ADDR, 16'h0000, 8'h01, value);
      check(value === {7'd0, done ? {pointer[8], pointer[7:0] + 8'd1} : pointer},
            $sformatf("%s: status %h, then SHAPE_ADDR reads %h, expected %h", name, reply_status, value,
                      {7'd0, done ? {pointer[8], pointer[7:0] + 8'd1} : pointer}));
    end
    changes = changed_entries(done && target == 2, pointer, {data, low});
    if (target != 2) begin
      check(changes == 0, $sformatf("%s: status %h, then %0d shape table entries changed", name, reply_status,
                                    changes));
    end else if (done) begin
      check(changes == 0, $sformatf("%s: status %h, then %0d table entries differ, with table %0d entry %h written",
                                    name, reply_status, changes, pointer[8], pointer[7:0]));
    end else begin
      check(changes == 0, $sformatf("%s: status %h, then %0d table entries changed (table %0d entry %h)", name,
                                    reply_status, changes, pointer[8], pointer[7:0]));
    end
  endtask

  // SEQUENCE
  real lengths [6] = '{CLK_PERIOD, 2 * CLK_PERIOD, 6 * CLK_PERIOD, 18 * CLK_PERIOD, 48 * CLK_PERIOD,
                       300 * CLK_PERIOD};

  initial begin
    logic [15:0] reply_data;

    $timeformat(-9, 1, " ns", 0);

    // Both resets start high so that their assertion is an edge
    @(posedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_clk_side();
    expect_access(1'b0, CONTROL, 16'h0000, 8'h01, reply_data);
    check(reply_data === 16'h0000, $sformatf("CONTROL %h after reset", reply_data));
    expect_access(1'b0, PIVOT, 16'h0000, 8'h01, reply_data);
    check(reply_data === 16'h0100, $sformatf("PIVOT %h after reset", reply_data));

    for (int enabled = 0; enabled < 2; enabled++) begin
      for (int target = 0; target < 3; target++) begin
        for (int length = 0; length < 6; length++) begin
          for (int start = 0; start < STARTS; start++) begin
            // The longest reset only at every third start
            if (length == 5 && start % 3 != 0) begin
              continue;
            end
            length_index = length;
            trial_failures = 0;
            run_trial(target, 1'(enabled), 0.4 + START_STEP * start, lengths[length]);
            if (trial_failures > 0) begin
              failed_trials[target][enabled][length]++;
            end
          end
        end
        group = 6;
        $display("%-8s fitter %-8s: resets %0d early, %0d late, %0d after the status; %0d done, %0d busy, %0d in reset",
                 register_name(target), fitter_state(1'(enabled)), start_counts[target][enabled][0],
                 start_counts[target][enabled][1], start_counts[target][enabled][2], status_counts[target][enabled][0],
                 status_counts[target][enabled][1], status_counts[target][enabled][2]);
        $display("         failed trials at rst_n low for 1, 2, 6, 18, 48, 300 clk cycles: %0d %0d %0d %0d %0d %0d",
                 failed_trials[target][enabled][0], failed_trials[target][enabled][1],
                 failed_trials[target][enabled][2], failed_trials[target][enabled][3],
                 failed_trials[target][enabled][4], failed_trials[target][enabled][5]);
      end
    end

    $display("%0d trials", trial);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    fail("time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
