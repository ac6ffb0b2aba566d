`timescale 1ns / 1ps

module ring_unit_tb;

  typedef logic [7:0] frame_t [5];

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] SHAPE_ADDR = 8'h03;
  localparam logic [7:0] SHAPE_LO = 8'h04;
  localparam logic [7:0] SHAPE_HI = 8'h05;
  localparam logic [7:0] PIVOT = 8'h06;

  localparam int STOP_CYCLES = 200;    // fitter model: clk cycles from disable to stopped

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n_raw = 1'b0;
  logic ring_rst_n_raw = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  always #3.75 clk = ~clk;

  initial begin
    #13.37;
    forever #20 ring_clk = ~ring_clk;
  end

  reset_sync clk_reset (
    .clk        (clk),
    .rst_n_raw  (rst_n_raw),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n)
  );

  reset_sync ring_reset (
    .clk        (ring_clk),
    .rst_n_raw  (ring_rst_n_raw),
    .test_mode  (1'b0),
    .rst_n_sync (ring_rst_n)
  );

  logic table_rst_n;

  reset_sync_clocked table_reset (
    .clk           (clk),
    .rst_n_sync    (rst_n),
    .test_mode     (1'b0),
    .rst_n_clocked (table_rst_n)
  );

  // RING
  logic            ring_in_valid = 1'b0;
  logic            ring_in_ready;
  logic [7:0]      ring_in_data = 8'h00;
  logic [4:0]      link_valid;           // link 0 leaves node 0, link k leaves node k
  logic [4:0][7:0] link_data;

  logic            fit_enable;
  logic [7:0]      mp_threshold;
  logic [15:0]     pivot;
  logic            fitter_stopped;
  logic            shape_write;
  logic            shape_table;
  logic [7:0]      shape_addr;
  logic [31:0]     shape_data;

  ring_bridge bridge (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .clk             (clk),
    .rst_n           (rst_n),
    .table_rst_n     (table_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_next_valid (link_valid[0]),
    .ring_next_data  (link_data[0]),
    .fit_enable      (fit_enable),
    .mp_threshold    (mp_threshold),
    .pivot           (pivot),
    .fitter_stopped  (fitter_stopped),
    .shape_write     (shape_write),
    .shape_table     (shape_table),
    .shape_addr      (shape_addr),
    .shape_data      (shape_data)
  );

  // Each node carries the correlator's registers: ID and the bin enable in CONTROL.
  int node_writes [1:4];

  for (genvar k = 1; k <= 4; k++) begin : nodes
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic [15:0] reg_rdata;
    logic [3:0]  reg_status;
    logic        bin_enable;

    ring_node node (
      .ring_clk   (ring_clk),
      .ring_rst_n (ring_rst_n),
      .node_id    (3'(k)),
      .in_valid   (link_valid[k - 1]),
      .in_data    (link_data[k - 1]),
      .out_valid  (link_valid[k]),
      .out_data   (link_data[k]),
      .reg_write  (reg_write),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_rdata  (reg_rdata),
      .reg_status (reg_status)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        bin_enable <= 1'b1;
      end else if (reg_write && reg_addr == CONTROL) begin
        bin_enable <= reg_wdata[0];
      end
    end

    always @(posedge ring_clk) begin
      if (reg_write) begin
        node_writes[k]++;
      end
    end

    assign reg_rdata = reg_addr == ID ? 16'(k) : reg_addr == CONTROL ? {15'd0, bin_enable} : 16'h0000;
    assign reg_status = reg_addr > CONTROL ? 4'b1000 : 4'b0000;
  end

  // FITTER MODEL
  int idle_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fitter_stopped <= 1'b1;
      idle_cycles <= 0;
    end else if (fit_enable) begin
      fitter_stopped <= 1'b0;
      idle_cycles <= 0;
    end else if (idle_cycles == STOP_CYCLES) begin
      fitter_stopped <= 1'b1;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
  end

  logic [31:0] table_model [2][256];
  int shape_writes = 0;

  always @(posedge clk) begin
    if (shape_write) begin
      table_model[shape_table][shape_addr] <= shape_data;
      shape_writes++;
      if (fit_enable || !fitter_stopped) begin
        fail($sformatf("shape write while the fitter may run (enable %0d, stopped %0d)", fit_enable, fitter_stopped));
      end
    end
  end

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  function automatic void fail(input string message);
    failed++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      fail(message);
    end
  endfunction

  // RETURNING BYTES
  logic [7:0] returned [$];

  always @(posedge ring_clk) begin
    if (ring_rst_n && link_valid[4]) begin
      returned.push_back(link_data[4]);
    end
  end

  // READY RULE
  // Ready must be low in ring reset and from the fifth byte taken until node 0 has sent
  // the fifth byte of that frame.
  int  taken_count = 0;
  int  sent_count = 0;
  bit  holding = 1'b0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      taken_count = 0;
      sent_count = 0;
      holding = 1'b0;
    end else begin
      if (link_valid[0]) begin
        sent_count++;
        if (sent_count % 5 == 0) begin
          holding = 1'b0;
        end
      end
      if (holding && ring_in_ready) begin
        fail("ring_in_ready high while node 0 holds a frame");
      end
      if (ring_in_valid && ring_in_ready) begin
        taken_count++;
        if (taken_count % 5 == 0) begin
          holding = 1'b1;
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_in_ready) begin
      fail("ring_in_ready high in ring reset");
    end
  end

  // FRAME TASKS
  function automatic frame_t make_frame(input bit write, input int node, input logic [7:0] address,
                                        input logic [7:0] high, input logic [7:0] low, input logic [7:0] status);
    frame_t frame;
    frame[0] = {write, 4'b0000, 3'(node)};
    frame[1] = address;
    frame[2] = high;
    frame[3] = low;
    frame[4] = status;
    return frame;
  endfunction

  // Offers the bytes from a falling edge on, so ready is read where the bridge samples it.
  task automatic send_frame(input frame_t frame, input int gap);
    @(negedge ring_clk);
    for (int i = 0; i < 5; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      while (!ring_in_ready) begin
        @(negedge ring_clk);
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
      repeat (gap) @(negedge ring_clk);
    end
  endtask

  task automatic receive_frame(output frame_t frame);
    int waited = 0;
    while (returned.size() < 5 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (returned.size() < 5) begin
      fail("no frame returned");
      frame = '{default: 8'hxx};
    end else begin
      for (int i = 0; i < 5; i++) begin
        frame[i] = returned.pop_front();
      end
    end
  endtask

  task automatic access(input bit write, input int node, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] reply_data, output logic [7:0] reply_status);
    frame_t frame;
    frame_t reply;
    frame = make_frame(write, node, address, data[15:8], data[7:0], 8'h00);
    check(returned.size() == 0, "stray bytes at the ring output");
    returned.delete();
    send_frame(frame, 0);
    receive_frame(reply);
    check(reply[0] == frame[0] && reply[1] == frame[1], $sformatf("header or address changed: %h %h", reply[0], reply[1]));
    reply_data = {reply[2], reply[3]};
    reply_status = reply[4];
  endtask

  task automatic expect_access(input bit write, input int node, input logic [7:0] address, input logic [15:0] data,
                               input logic [15:0] expected_data, input logic [7:0] expected_status);
    logic [15:0] reply_data;
    logic [7:0]  reply_status;
    access(write, node, address, data, reply_data, reply_status);
    check(reply_data === expected_data && reply_status === expected_status,
          $sformatf("%s node %0d address %h data %h: got %h status %h, expected %h status %h",
                    write ? "write" : "read", node, address, data, reply_data, reply_status, expected_data, expected_status));
  endtask

  task automatic expect_read(input int node, input logic [7:0] address, input logic [15:0] expected_data);
    expect_access(1'b0, node, address, 16'h5a5a, expected_data, 8'h01);
  endtask

  task automatic expect_write(input int node, input logic [7:0] address, input logic [15:0] data, input logic [7:0] expected_status);
    expect_access(1'b1, node, address, data, data, expected_status);
  endtask

  task automatic wait_stopped();
    logic [15:0] reply_data;
    logic [7:0]  reply_status;
    int tries = 0;
    do begin
      access(1'b0, 0, STATUS, 16'h0000, reply_data, reply_status);
      tries++;
    end while (reply_data[0] != 1'b1 && tries < 40);
    check(reply_data == 16'h0001, $sformatf("fitter never reported stopped: STATUS %h", reply_data));
  endtask

  function automatic bit same_frame(input frame_t a, input frame_t b);
    for (int i = 0; i < 5; i++) begin
      if (a[i] !== b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    #3.1;
    ring_rst_n_raw = 1'b0;
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
    #5.3;
    ring_rst_n_raw = 1'b1;
    @(posedge ring_rst_n);
    returned.delete();
  endtask

  task automatic check_defaults(input logic [15:0] expected_pivot);
    expect_read(0, ID, 16'h0000);
    expect_read(0, CONTROL, 16'h0000);
    expect_read(0, STATUS, 16'h0001);
    expect_read(0, SHAPE_ADDR, 16'h0000);
    expect_read(0, SHAPE_LO, 16'h0000);
    expect_read(0, SHAPE_HI, 16'h0000);
    expect_read(0, PIVOT, expected_pivot);
    for (int k = 1; k <= 4; k++) begin
      expect_read(k, ID, 16'(k));
      expect_read(k, CONTROL, 16'h0001);
    end
  endtask

  // SEQUENCE
  logic [15:0] reply_data;
  logic [7:0]  reply_status;
  int          shape_writes_before;
  int          done_count;
  int          refused_count;

  initial begin
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 256; i++) begin
        table_model[t][i] = 32'h0000_0000;
      end
    end

    #100.3;
    rst_n_raw = 1'b1;
    #103.4;
    ring_rst_n_raw = 1'b1;

    // first access right after the ring reset ends
    @(posedge ring_rst_n);
    $display("reset defaults");
    check_defaults(16'h0100);
    check(fit_enable == 1'b0 && mp_threshold == 8'h00 && pivot == 16'h0100, "clk domain reset values");

    // every register of every node
    $display("register writes");
    expect_write(0, CONTROL, 16'ha5ff, 8'h01);
    check(fit_enable == 1'b1 && mp_threshold == 8'ha5, "CONTROL reaches the clk domain");
    expect_read(0, CONTROL, 16'ha501);
    expect_write(0, PIVOT, 16'h1234, 8'h01);
    check(pivot == 16'h1234, "PIVOT reaches the clk domain");
    expect_read(0, PIVOT, 16'h1234);
    expect_write(0, SHAPE_ADDR, 16'hffff, 8'h01);
    expect_read(0, SHAPE_ADDR, 16'h01ff);
    expect_write(0, SHAPE_LO, 16'hc3a5, 8'h01);
    expect_read(0, SHAPE_LO, 16'hc3a5);
    expect_write(0, ID, 16'h7777, 8'h01);
    expect_read(0, ID, 16'h0000);
    expect_write(0, STATUS, 16'hffff, 8'h01);
    expect_read(0, STATUS, 16'h0000);
    for (int k = 1; k <= 4; k++) begin
      int writes_before;
      writes_before = node_writes[k];
      expect_write(k, CONTROL, 16'h0000, 8'h01);
      expect_read(k, CONTROL, 16'h0000);
      expect_write(k, ID, 16'h0003, 8'h01);
      expect_read(k, ID, 16'(k));
      check(node_writes[k] == writes_before + 2, $sformatf("node %0d write pulses", k));
    end
    expect_read(2, CONTROL, 16'h0000);
    expect_write(3, CONTROL, 16'h0001, 8'h01);
    expect_read(3, CONTROL, 16'h0001);

    // unknown addresses and nodes
    $display("unknown addresses and nodes");
    expect_access(1'b0, 0, 8'h07, 16'h5a5a, 16'h0000, 8'h09);
    expect_access(1'b1, 0, 8'h80, 16'h1111, 16'h1111, 8'h09);
    expect_access(1'b0, 2, 8'h22, 16'h0000, 16'h0000, 8'h09);
    for (int n = 5; n <= 7; n++) begin
      expect_access(1'b0, n, CONTROL, 16'hbeef, 16'hbeef, 8'h00);
      expect_access(1'b1, n, CONTROL, 16'hbeef, 16'hbeef, 8'h00);
    end

    // shape writes
    $display("shape writes");
    shape_writes_before = shape_writes;
    expect_write(0, SHAPE_ADDR, 16'h01fe, 8'h01);
    expect_write(0, SHAPE_LO, 16'hbeef, 8'h01);
    expect_write(0, SHAPE_HI, 16'h1234, 8'h02);
    expect_read(0, SHAPE_ADDR, 16'h01fe);
    expect_write(0, CONTROL, 16'h0000, 8'h01);
    expect_write(0, SHAPE_HI, 16'h1234, 8'h02);
    check(shape_writes == shape_writes_before, "refused shape writes reached the table");
    wait_stopped();
    expect_write(0, SHAPE_HI, 16'h1234, 8'h01);
    check(table_model[1][8'hfe] == 32'h1234beef, $sformatf("slope entry 0xfe holds %h", table_model[1][8'hfe]));
    expect_read(0, SHAPE_ADDR, 16'h01ff);
    expect_write(0, SHAPE_LO, 16'h0042, 8'h01);
    expect_write(0, SHAPE_HI, 16'h5678, 8'h01);
    check(table_model[1][8'hff] == 32'h56780042, $sformatf("slope entry 0xff holds %h", table_model[1][8'hff]));
    expect_read(0, SHAPE_ADDR, 16'h0100);
    expect_write(0, SHAPE_ADDR, 16'h0010, 8'h01);
    expect_write(0, SHAPE_HI, 16'h9abc, 8'h01);
    check(table_model[0][8'h10] == 32'h9abc0042, $sformatf("value entry 0x10 holds %h", table_model[0][8'h10]));
    expect_read(0, SHAPE_ADDR, 16'h0011);
    check(shape_writes == shape_writes_before + 3, $sformatf("%0d shape writes", shape_writes - shape_writes_before));

    // clk domain in reset
    $display("clk domain in reset");
    @(negedge clk);
    rst_n_raw = 1'b0;
    repeat (3) @(posedge ring_clk);
    shape_writes_before = shape_writes;
    expect_read(0, STATUS, 16'h0003);
    expect_write(0, CONTROL, 16'h0101, 8'h04);
    expect_write(0, PIVOT, 16'h0202, 8'h04);
    expect_write(0, SHAPE_HI, 16'h0303, 8'h04);
    expect_access(1'b0, 0, CONTROL, 16'h5a5a, 16'h5a5a, 8'h04);
    expect_read(0, SHAPE_ADDR, 16'h0011);
    expect_write(1, CONTROL, 16'h0000, 8'h01);
    expect_read(1, CONTROL, 16'h0000);
    check(shape_writes == shape_writes_before, "shape write during clk reset");
    #7.1;
    rst_n_raw = 1'b1;

    // first access right after the clk reset ends, at several offsets. Either outcome is
    // legal near the release, but the reply must match the register.
    $display("accesses across the clk reset release");
    done_count = 0;
    refused_count = 0;
    for (int offset = 0; offset < 16; offset++) begin
      logic [15:0] value;
      value = {8'(offset + 1), 8'h01};
      rst_n_raw = 1'b0;
      repeat (4) @(posedge ring_clk);
      fork
        access(1'b1, 0, CONTROL, value, reply_data, reply_status);
        begin
          repeat (offset) @(posedge ring_clk);
          #(0.3 + 1.9 * offset);
          rst_n_raw = 1'b1;
        end
      join
      if (reply_status == 8'h01) begin
        done_count++;
        expect_read(0, CONTROL, value);
        check(fit_enable == 1'b1 && mp_threshold == value[15:8], "done CONTROL write in the clk domain");
      end else begin
        refused_count++;
        check(reply_status == 8'h04, $sformatf("status %h across the clk reset release", reply_status));
        expect_read(0, CONTROL, 16'h0000);
        check(fit_enable == 1'b0 && mp_threshold == 8'h00, "refused CONTROL write left the reset value");
      end
      expect_read(0, PIVOT, 16'h0100);
    end
    $display("  %0d done, %0d refused", done_count, refused_count);
    check(done_count > 0 && refused_count > 0, "both outcomes seen across the clk reset release");

    // rst_n while a request is outstanding, long and short
    $display("clk reset under a request");
    expect_write(0, CONTROL, 16'h0000, 8'h01);
    wait_stopped();
    expect_write(0, SHAPE_ADDR, 16'h0020, 8'h01);
    shape_writes_before = shape_writes;
    fork
      expect_write(0, SHAPE_HI, 16'h0bad, 8'h04);
      begin
        @(posedge bridge.request);
        #0.7;
        rst_n_raw = 1'b0;
        #2000;
        rst_n_raw = 1'b1;
      end
    join
    check(shape_writes == shape_writes_before, "aborted shape write reached the table");
    expect_read(0, SHAPE_ADDR, 16'h0020);
    fork
      expect_write(0, SHAPE_HI, 16'h0bad, 8'h04);
      begin
        @(posedge bridge.request);
        #0.7;
        rst_n_raw = 1'b0;
        #1.5;
        rst_n_raw = 1'b1;
      end
    join
    check(shape_writes == shape_writes_before, "shape write across a short clk reset");
    expect_read(0, SHAPE_ADDR, 16'h0020);
    expect_write(0, SHAPE_HI, 16'h600d, 8'h01);
    check(table_model[0][8'h20][31:16] == 16'h600d, "shape write after the aborts");
    expect_read(0, SHAPE_ADDR, 16'h0021);
    expect_write(0, PIVOT, 16'h0777, 8'h01);
    expect_read(0, PIVOT, 16'h0777);

    // clk reset after the acknowledge, while node 0 sends the frame on
    fork
      expect_write(0, PIVOT, 16'h0999, 8'h04);
      begin
        @(posedge link_valid[0]);
        #1.1;
        rst_n_raw = 1'b0;
        #300;
        rst_n_raw = 1'b1;
      end
    join
    expect_read(0, PIVOT, 16'h0100);
    expect_write(0, PIVOT, 16'h0777, 8'h01);

    // ring reset in the middle of a frame
    $display("ring reset in a frame");
    expect_write(2, CONTROL, 16'h0000, 8'h01);
    fork
      send_frame(make_frame(1'b1, 0, SHAPE_LO, 8'h12, 8'h34, 8'h00), 1);
      begin
        repeat (4) @(posedge ring_clk);
        ring_reset_pulse();
      end
    join_any
    disable fork;
    ring_in_valid = 1'b0;
    returned.delete();
    check_defaults(16'h0777);

    // ring reset while node 0 sends a frame on
    expect_write(0, PIVOT, 16'h0888, 8'h01);
    fork
      send_frame(make_frame(1'b0, 3, ID, 8'h00, 8'h00, 8'h00), 0);
      begin
        @(posedge link_valid[0]);
        #1.3;
        ring_rst_n_raw = 1'b0;
        #61.7;
        ring_rst_n_raw = 1'b1;
        @(posedge ring_rst_n);
        returned.delete();
      end
    join
    check_defaults(16'h0888);

    // ring reset while a clk request is outstanding
    $display("ring reset under a request");
    for (int delay = 0; delay < 6; delay++) begin
      logic [15:0] value;
      logic [15:0] previous;
      value = 16'h0900 + 16'(delay);
      previous = pivot;
      fork
        send_frame(make_frame(1'b1, 0, PIVOT, value[15:8], value[7:0], 8'h00), 0);
        begin
          @(posedge bridge.request);
          #(0.7 + 7.7 * delay);
          ring_rst_n_raw = 1'b0;
          #47.3;
          ring_rst_n_raw = 1'b1;
          @(posedge ring_rst_n);
          returned.delete();
        end
      join
      access(1'b0, 0, PIVOT, 16'h0000, reply_data, reply_status);
      check(reply_status == 8'h01 && (reply_data == value || reply_data == previous),
            $sformatf("PIVOT %h status %h after a ring reset under a request", reply_data, reply_status));
      check(pivot == reply_data, "PIVOT in the clk domain agrees");
    end
    expect_write(0, PIVOT, 16'h0100, 8'h01);

    // back to back frames with gaps
    $display("back to back frames");
    fork
      begin
        send_frame(make_frame(1'b0, 4, ID, 8'h00, 8'h00, 8'h00), 0);
        send_frame(make_frame(1'b1, 0, PIVOT, 8'h0a, 8'hbc, 8'h00), 0);
        send_frame(make_frame(1'b0, 0, PIVOT, 8'h00, 8'h00, 8'h00), 2);
        send_frame(make_frame(1'b0, 6, 8'h44, 8'h55, 8'h66, 8'h77), 0);
        send_frame(make_frame(1'b0, 1, CONTROL, 8'h00, 8'h00, 8'h00), 1);
      end
      begin
        frame_t reply;
        frame_t expected;
        receive_frame(reply);
        expected = make_frame(1'b0, 4, ID, 8'h00, 8'h04, 8'h01);
        check(same_frame(reply, expected), "burst frame 1");
        receive_frame(reply);
        expected = make_frame(1'b1, 0, PIVOT, 8'h0a, 8'hbc, 8'h01);
        check(same_frame(reply, expected), "burst frame 2");
        receive_frame(reply);
        expected = make_frame(1'b0, 0, PIVOT, 8'h0a, 8'hbc, 8'h01);
        check(same_frame(reply, expected), "burst frame 3");
        receive_frame(reply);
        expected = make_frame(1'b0, 6, 8'h44, 8'h55, 8'h66, 8'h77);
        check(same_frame(reply, expected), "burst frame 4");
        receive_frame(reply);
        expected = make_frame(1'b0, 1, CONTROL, 8'h00, 8'h01, 8'h01);
        check(same_frame(reply, expected), "burst frame 5");
      end
    join

    repeat (20) @(posedge ring_clk);
    check(returned.size() == 0, "stray bytes at the end");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ring unit bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "ring unit bench timed out");
  end

endmodule
