// Replay read of the sample buffer and the broadcast launch register.
module broadcast_launch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [9:0]  frame_cycle,
  input  logic        frame_started,
  input  logic        pass_active,
  input  logic        pass_block,
  input  logic        next_active,
  input  logic        next_block,
  input  logic [3:0]  next_chan,
  input  logic [19:0] next_dopp,
  input  logic [31:0] preload,
  input  logic [7:0]  replica_bits,
  input  logic        sweep_req,
  input  logic [3:0]  sweep_chan,
  output logic [3:0]  read_enable,     // one per macro
  output logic [7:0]  read_addr,
  input  logic [63:0] read_data [4],
  output logic [47:0] broadcast
);

  import refiner_pkg::*;

  // READ ADDRESS
  // Beat b is addressed in frame cycle b - 3, so it reaches the launch register at b
  logic [9:0] read_beat;
  logic       read_next_frame;
  logic       read_valid;
  logic       read_block;

  assign read_beat = frame_cycle + 10'd4;
  assign read_next_frame = frame_cycle >= 10'(FRAME_CYCLES - 4);
  assign read_valid = read_next_frame ? next_active : pass_active;
  assign read_block = read_next_frame ? next_block : pass_block;

  logic       select_valid [3];
  logic [1:0] select_macro [3];
  logic       select_half [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_addr <= '0;
      for (int k = 0; k < 3; k++) begin
        select_valid[k] <= 1'b0;
        select_macro[k] <= '0;
        select_half[k] <= 1'b0;
      end
    end else begin
      read_enable <= '0;
      if (read_valid) begin
        read_enable[{read_block, read_beat[9]}] <= 1'b1;
      end
      read_addr <= read_beat[8:1];
      select_valid[0] <= read_valid;
      select_macro[0] <= {read_block, read_beat[9]};
      select_half[0] <= read_beat[0];
      for (int k = 1; k < 3; k++) begin
        select_valid[k] <= select_valid[k - 1];
        select_macro[k] <= select_macro[k - 1];
        select_half[k] <= select_half[k - 1];
      end
    end
  end

  // Read registers sit at the macro pins. A macro's output changes only after a read, so
  // each register loads only in the cycle after its own macro was read.
  logic [63:0] read_words [4];

  for (genvar m = 0; m < 4; m++) begin : g_read
    logic        read_clk;
    logic [63:0] read_word;

    clock_gate read_gate (
      .clk       (clk),
      .enable    (select_valid[1] && select_macro[1] == 2'(m)),
      .test_mode (test_mode),
      .clk_gated (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= read_data[m];
    end

    assign read_words[m] = read_word;
  end

  // CONFIGURATION NIBBLES
  logic [127:0] config_word;                   // 32 nibbles, so that no index runs past the end
  logic [3:0]  nibble;
  logic [9:0]  nibble_index;
  logic        nibble_valid;

  assign config_word = {56'd0, preload, {4{next_dopp[19]}}, next_dopp, 8'd0, 3'd0, next_active, next_chan};
  assign nibble_index = frame_cycle - 10'(CONFIG_FIRST - 1);
  assign nibble_valid = nibble_index < 10'(CONFIG_NIBBLES);
  assign nibble = config_word[4 * nibble_index[4:0] +: 4];

  // LAUNCH REGISTER
  logic [31:0] samples;
  logic [3:0]  launch_control;
  logic [31:0] launch_samples;
  logic [7:0]  launch_replica;
  logic [3:0]  launch_side;

  assign samples = select_half[2] ? read_words[select_macro[2]][63:32] : read_words[select_macro[2]][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_control <= '0;
    end else begin
      launch_control[0] <= select_valid[2];
      launch_control[1] <= frame_cycle == 10'(FRAME_CYCLES - 1);
      launch_control[2] <= frame_started & (frame_cycle == 10'(FRAME_CYCLES - 2));
      launch_control[3] <= sweep_req;
    end
  end

  always_ff @(posedge clk) begin
    launch_samples <= select_valid[2] ? samples : 32'd0;
    launch_replica <= select_valid[2] ? replica_bits : 8'd0;
    if (sweep_req) begin
      launch_side <= sweep_chan;
    end else if (nibble_valid) begin
      launch_side <= nibble;
    end else begin
      launch_side <= 4'd0;
    end
  end

  assign broadcast = {launch_side, launch_control, launch_replica, launch_samples};

endmodule
