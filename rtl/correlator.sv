// One Doppler bin of the multi-correlator bank, hardened once and placed four times.
module correlator
  import refiner_pkg::*;
(
  // forwarded clocks, resets and test controls
  input  logic           clk,
  input  logic           ring_clk,
  input  logic           rst_n,
  input  logic           ring_rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  output logic           clk_out,
  output logic           ring_clk_out,
  output logic           rst_n_out,
  output logic           ring_rst_n_out,
  output logic           scan_en_out,
  output logic           test_mode_out,
  // broadcast
  input  logic [47:0]    broadcast_in,
  output logic [47:0]    broadcast_out,
  // return slots
  output logic [223:0]   return_out,
  input  logic [167:0]   return_in,
  // ring
  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_next_valid,
  output logic [7:0]     ring_next_data,
  output logic           ring_back_out_valid,
  output logic [7:0]     ring_back_out_data,
  input  logic           ring_back_in_valid,
  input  logic [7:0]     ring_back_in_data,
  // scan lanes
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_next,
  output logic [15:0]    scan_back_out,
  input  logic [15:0]    scan_back_in,
  input  logic [1:0]     position
);

  // Largest window sum is 9 x 8 x WINDOW_BEATS, plus a sign bit
  localparam int SUM_BITS = $clog2(9 * 8 * WINDOW_BEATS + 1) + 1;

  // FEEDTHROUGHS
  assign clk_out = clk;
  assign ring_clk_out = ring_clk;
  assign rst_n_out = rst_n;
  assign ring_rst_n_out = ring_rst_n;
  assign scan_en_out = scan_en;
  assign test_mode_out = test_mode;
  assign broadcast_out = broadcast_in;
  assign return_out[223:SLOT_BITS] = return_in;
  assign ring_back_out_valid = ring_back_in_valid;
  assign ring_back_out_data = ring_back_in_data;
  assign scan_back_out = scan_back_in;

  // Scan insertion connects the chain segments
  assign scan_next = 16'd0;

  // RESETS
  logic clk_rst_n;
  logic ring_domain_rst_n;

  reset_sync clk_reset (
    .clk        (clk),
    .rst_n_raw  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (clk_rst_n)
  );

  reset_sync ring_reset (
    .clk        (ring_clk),
    .rst_n_raw  (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_domain_rst_n)
  );

  // RING NODE
  logic [2:0]  node_id;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        bin_enable;
  logic        bin_enable_clk;

  assign node_id = {1'b0, position} + 3'd1;

  ring_node node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_domain_rst_n),
    .node_id    (node_id),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_next_valid),
    .out_data   (ring_next_data),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_status ({reg_addr > 8'h01, 3'b000})
  );

  always_ff @(posedge ring_clk or negedge ring_domain_rst_n) begin
    if (!ring_domain_rst_n) begin
      bin_enable <= 1'b1;
    end else if (reg_write && reg_addr == 8'h01) begin
      bin_enable <= reg_wdata[0];
    end
  end

  always_comb begin
    case (reg_addr)
      8'h00:   reg_rdata = {13'd0, node_id};
      8'h01:   reg_rdata = {15'd0, bin_enable};
      default: reg_rdata = 16'd0;
    endcase
  end

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) enable_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (bin_enable),
    .data_out (bin_enable_clk)
  );

  // INPUT REGISTER
  logic [31:0] bus_samples;
  logic [7:0]  bus_replica;
  logic        bus_valid;
  logic        bus_first;
  logic        bus_sweep;
  logic [3:0]  bus_side;

  always_ff @(posedge clk) begin
    bus_samples <= broadcast_in[31:0];
    bus_replica <= broadcast_in[39:32];
    bus_side <= broadcast_in[47:44];
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      bus_valid <= 1'b0;
      bus_first <= 1'b0;
      bus_sweep <= 1'b0;
    end else begin
      bus_valid <= broadcast_in[40];
      bus_first <= broadcast_in[41];
      bus_sweep <= broadcast_in[43];
    end
  end

  // FRAME COUNTER
  // Reads 0 while the first beat is in the input register and wraps between passes.
  logic [9:0] cycle_count;
  logic [9:0] frame_cycle;

  assign frame_cycle = bus_first ? 10'd0 : cycle_count;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cycle_count <= 10'd0;
    end else begin
      cycle_count <= frame_cycle + 10'd1;
    end
  end

  // CONFIGURATION OF THE NEXT PASS
  logic            config_cycle;
  logic [4:0]      nibble;
  logic            clk_config;
  logic [3:0]      next_channel;
  logic            next_active;
  logic [31:0]     next_carrier;
  logic [TAPS-2:0] next_preload;
  logic            carrier_written;

  assign config_cycle = frame_cycle[9:5] == 5'(CONFIG_FIRST / 32);
  assign nibble = frame_cycle[4:0];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      next_active <= 1'b0;
    end else if (config_cycle && nibble == 5'd1) begin
      next_active <= bus_side[0];
    end
  end

  clock_gate config_gate (
    .clk       (clk),
    .enable    (config_cycle),
    .test_mode (test_mode),
    .clk_gated (clk_config)
  );

  always_ff @(posedge clk_config) begin
    if (nibble == 5'd0) begin
      next_channel <= bus_side;
    end
    for (int k = 0; k < 8; k++) begin
      if (nibble == 5'(2 + k)) begin
        next_carrier[4*k +: 4] <= bus_side;
      end
    end
    for (int b = 0; b < TAPS - 1; b++) begin
      if (nibble == 5'(10 + b / 4)) begin
        next_preload[b] <= bus_side[b % 4];
      end
    end
  end

  // Frame cycles 967 to 970 follow the writes of the upper carrier nibbles. A write just
  // before a first beat reads as frame cycle 0 instead, and the NCO takes it at its start.
  // A reset also clears the frame cycle, so the whole reset counts as a write.
  assign carrier_written = (config_cycle && nibble >= 5'd7 && nibble <= 5'd10) || !clk_rst_n;

  // PASS IN PROGRESS
  logic       clk_pass;
  logic       pass_active;
  logic [3:0] pass_channel;
  logic       pass_enable;

  // Gates of groups with reset flops also open in reset, because a simulation that
  // starts in reset sees no reset edge and resets them only on a clock edge.
  clock_gate pass_gate (
    .clk       (clk),
    .enable    (bus_first | ~clk_rst_n),
    .test_mode (test_mode),
    .clk_gated (clk_pass)
  );

  always_ff @(posedge clk_pass or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pass_active <= 1'b0;
      pass_enable <= 1'b1;
    end else begin
      pass_active <= next_active;
      pass_enable <= bin_enable_clk;
    end
  end

  always_ff @(posedge clk_pass) begin
    if (bus_first) begin
      pass_channel <= next_channel;
    end
  end

  // SAMPLE PATH
  // Three registers on the samples and their flags match the latency of the NCO, which
  // starts while the first beat is in the first of them.
  logic [2:0][31:0] samples_delayed;
  logic [2:0][7:0]  replica_delayed;
  logic [2:0]       valid_delayed;
  logic [2:0]       first_delayed;
  logic [2:0]       window_start_delayed;
  logic             nco_start;
  logic [7:0][2:0]  phase;
  logic [7:0][4:0]  rotated_i;
  logic [7:0][4:0]  rotated_q;

  always_ff @(posedge clk) begin
    samples_delayed <= {samples_delayed[1:0], bus_samples};
    replica_delayed <= {replica_delayed[1:0], bus_replica};
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      valid_delayed <= 3'b000;
      first_delayed <= 3'b000;
      window_start_delayed <= 3'b000;
    end else begin
      valid_delayed <= {valid_delayed[1:0], bus_valid};
      first_delayed <= {first_delayed[1:0], bus_first};
      window_start_delayed <= {window_start_delayed[1:0], frame_cycle[5:0] == 6'd0};
    end
  end

  // The NCO's start has no reset, like the NCO itself, so that a reset in the cycle after
  // a first beat cannot stop a start that the input register has already passed on.
  always_ff @(posedge clk) begin
    nco_start <= bus_first;
  end

  carrier_nco nco (
    .clk             (clk),
    .test_mode       (test_mode),
    .start           (nco_start),
    .carrier_written (carrier_written),
    .carrier         (next_carrier),
    .position        (position),
    .phase           (phase)
  );

  wipeoff rotator (
    .samples   (samples_delayed[2]),
    .phase     (phase),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  // TAPS AND SURFACE
  logic                          window_turn;
  logic                          hold_load;
  logic [$clog2(TAPS/2)-1:0]     pair_select;
  logic [1:0][SUM_BITS-1:0]      window_i;
  logic [1:0][SUM_BITS-1:0]      window_q;

  tap_array #(
    .SUM_BITS (SUM_BITS)
  ) taps (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .rotated_i    (rotated_i),
    .rotated_q    (rotated_q),
    .replica      (replica_delayed[2]),
    .first        (first_delayed[2]),
    .valid        (valid_delayed[2]),
    .window_start (window_start_delayed[2]),
    .preload      (next_preload),
    .window_turn  (window_turn),
    .hold_load    (hold_load),
    .pair_select  (pair_select),
    .window_i     (window_i),
    .window_q     (window_q)
  );

  surface_control #(
    .SUM_BITS (SUM_BITS)
  ) surface (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_mode     (test_mode),
    .frame_cycle   (frame_cycle),
    .sweep_strobe  (bus_sweep),
    .sweep_request (bus_side),
    .pass_active   (pass_active),
    .pass_channel  (pass_channel),
    .pass_enable   (pass_enable),
    .window_turn   (window_turn),
    .hold_load     (hold_load),
    .pair_select   (pair_select),
    .window_i      (window_i),
    .window_q      (window_q),
    .slot          (return_out[SLOT_BITS-1:0])
  );

endmodule
