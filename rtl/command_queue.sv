// Sixteen tracking commands, waiting for the next block or bound to a completed one.
module command_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [63:0] command_data,
  // sample buffer
  output logic        jobs_waiting,
  input  logic        complete,
  input  logic        complete_block,
  output logic [1:0]  list_valid,         // block has a job list
  output logic        list_oldest,        // block whose list was bound first
  input  logic        release_valid,
  input  logic        release_block,
  // scheduler
  input  logic        lookup,
  input  logic        lookup_block,
  input  logic [4:0]  lookup_position,
  output logic        lookup_done,
  output logic        lookup_found,
  output logic [3:0]  lookup_index,
  input  logic [3:0]  read_index,
  output logic [3:0]  read_chan,
  output logic [4:0]  read_prn,
  output logic        read_boc,
  output logic [2:0]  read_passes,
  output logic [25:0] read_code,
  output logic [19:0] read_dopp,
  input  logic        free_valid,
  input  logic [3:0]  free_index
);

  localparam int ENTRIES = 16;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_UNBOUND,
    ENTRY_BOUND_0,
    ENTRY_BOUND_1
  } entry_state_t;

  typedef struct packed {
    logic [19:0] dopp;
    logic [25:0] code;
    logic [2:0]  passes;
    logic        boc;
    logic [4:0]  prn;
    logic [3:0]  chan;
  } command_t;

  entry_state_t entry_state [ENTRIES];
  logic [3:0]   entry_rank [ENTRIES];
  command_t     entry_data [ENTRIES];

  logic         take;
  logic [4:0]   used_count;
  logic [4:0]   used_next;
  logic [4:0]   unbound_count;

  // STAGE 1: PORT REGISTER
  logic         arrival_valid;
  command_t     arrival;

  assign take = command_valid & command_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= take;
    end
  end

  // Loading on ready alone keeps command_valid off the enables
  always_ff @(posedge clk) begin
    if (command_ready) begin
      arrival.chan <= command_data[3:0];
      arrival.prn <= command_data[8:4];
      arrival.boc <= command_data[9];
      arrival.passes <= command_data[12:10];
      arrival.code <= command_data[41:16];
      arrival.dopp <= command_data[61:42];
    end
  end

  // STAGE 2: CHANNEL COMPARE
  logic         pending_valid;
  command_t     pending;
  logic         match_found;
  logic         match_forward;
  logic [3:0]   match_index;
  logic [3:0]   spare_index;
  logic         replace;
  logic [3:0]   write_index;
  logic         bind_now;
  logic         bind_last;
  logic         bind_block;

  logic         compare_found;
  logic [3:0]   compare_index;
  logic [3:0]   spare_search;
  logic [ENTRIES-1:0] spare_mask;

  always_comb begin
    compare_found = 1'b0;
    compare_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_state[i] == ENTRY_UNBOUND && entry_data[i].chan == arrival.chan) begin
        compare_found = 1'b1;
        compare_index = 4'(i);
      end
    end
  end

  // Skip the entry that stage 2 may take at this edge
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      spare_mask[i] = (entry_state[i] == ENTRY_FREE) && !(pending_valid && spare_index == 4'(i));
    end
    spare_search = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (spare_mask[i]) begin
        spare_search = 4'(i);
      end
    end
  end

  // Two back-to-back commands of one channel: the second replaces the first
  logic forward_hit;
  assign forward_hit = pending_valid && pending.chan == arrival.chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      match_found <= 1'b0;
      match_forward <= 1'b0;
    end else begin
      pending_valid <= arrival_valid;
      match_found <= forward_hit | compare_found;
      match_forward <= forward_hit;
    end
  end

  logic pending_clk;

  clock_gate pending_gate (
    .clk       (clk),
    .enable    (arrival_valid),
    .test_mode (test_mode),
    .clk_gated (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= arrival;
    if (arrival.code[25:16] == 10'd1023) begin
      pending.code[25:16] <= 10'd0;
    end
    match_index <= forward_hit ? write_index : compare_index;
    spare_index <= spare_search;
  end

  // STAGE 3: ENTRY WRITE
  // A match seen before a bind is stale, so the command opens a new entry instead
  assign replace = match_found & ~bind_now & ~(bind_last & ~match_forward);
  assign write_index = replace ? match_index : spare_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bind_now <= 1'b0;
      bind_last <= 1'b0;
      bind_block <= 1'b0;
    end else begin
      bind_now <= complete;
      bind_block <= complete_block;
      bind_last <= bind_now;
    end
  end

  // Entry states and ranks move only on a free, a bind or a write. A simulation that starts
  // in reset sees no falling reset edge, so the gate also opens while resetting is high,
  // and the reset is applied on the clock.
  logic resetting;
  logic state_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  clock_gate state_gate (
    .clk       (clk),
    .enable    (free_valid | bind_now | pending_valid | resetting),
    .test_mode (test_mode),
    .clk_gated (state_clk)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = pending_valid && write_index == 4'(i);

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_write),
      .test_mode (test_mode),
      .clk_gated (entry_clk)
    );

    command_t entry_fields;

    always_ff @(posedge entry_clk) begin
      entry_fields <= pending;
    end

    assign entry_data[i] = entry_fields;

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_state[i] <= ENTRY_FREE;
        entry_rank[i] <= '0;
      end else begin
        if (free_valid && free_index == 4'(i)) begin
          entry_state[i] <= ENTRY_FREE;
        end
        if (bind_now && entry_state[i] == ENTRY_UNBOUND) begin
          entry_state[i] <= bind_block ? ENTRY_BOUND_1 : ENTRY_BOUND_0;
        end
        if (entry_write) begin
          entry_state[i] <= ENTRY_UNBOUND;
          if (!replace) begin
            entry_rank[i] <= bind_now ? 4'd0 : unbound_count[3:0];
          end
        end
      end
    end
  end

  // OCCUPANCY
  // An accepted command holds a free entry until it is written, even if it then replaces
  assign used_next = used_count + 5'(take) - 5'(pending_valid & replace) - 5'(free_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_count <= '0;
      unbound_count <= '0;
      command_ready <= 1'b0;
    end else begin
      used_count <= used_next;
      command_ready <= used_next != 5'd16;
      unbound_count <= (bind_now ? 5'd0 : unbound_count) + 5'(pending_valid && !replace);
    end
  end

  assign jobs_waiting = (unbound_count != 5'd0) | arrival_valid | pending_valid;

  // JOB LISTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_oldest <= 1'b0;
    end else begin
      if (release_valid) begin
        list_valid[release_block] <= 1'b0;
      end
      if (bind_now) begin
        list_valid[bind_block] <= 1'b1;
        list_oldest <= list_valid[~bind_block] ? ~bind_block : bind_block;
      end
    end
  end

  // LOOKUP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_done <= 1'b0;
      lookup_found <= 1'b0;
      lookup_index <= '0;
    end else begin
      lookup_done <= lookup;
      lookup_found <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_state[i] == (lookup_block ? ENTRY_BOUND_1 : ENTRY_BOUND_0)
            && {1'b0, entry_rank[i]} == lookup_position) begin
          lookup_found <= 1'b1;
          lookup_index <= 4'(i);
        end
      end
    end
  end

  // READ PORT
  assign read_chan = entry_data[read_index].chan;
  assign read_prn = entry_data[read_index].prn;
  assign read_boc = entry_data[read_index].boc;
  assign read_passes = entry_data[read_index].passes;
  assign read_code = entry_data[read_index].code;
  assign read_dopp = entry_data[read_index].dopp;

endmodule
