// Takes sample beats, packs them in pairs and fills the two buffer blocks.
module sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [31:0] sample_data,
  input  logic        jobs_waiting,     // a command waits for the next block
  output logic        complete,         // a block with jobs has taken its last beat
  output logic        complete_block,
  input  logic        release_valid,
  input  logic        release_block,
  output logic [3:0]  write_enable,     // one per macro
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  typedef enum logic [1:0] {
    BLOCK_FREE,
    BLOCK_FILLING,
    BLOCK_FULL
  } block_state_t;

  block_state_t block_state [2];
  block_state_t block_state_next [2];
  logic         fill_block;
  logic [9:0]   beat_index;
  logic [31:0]  even_beat;
  logic [31:0]  odd_beat;
  logic         take;
  logic         block_open;
  logic         target_block;

  assign take = sample_valid & sample_ready;
  assign block_open = (block_state[0] == BLOCK_FILLING) | (block_state[1] == BLOCK_FILLING);

  // Beats continue the filling block, else open a free one
  always_comb begin
    if (block_open) begin
      target_block = fill_block;
    end else begin
      target_block = (block_state[0] == BLOCK_FREE) ? 1'b0 : 1'b1;
    end
  end

  // BLOCK STATES
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      block_state_next[k] = block_state[k];
      if (release_valid && release_block == k[0]) begin
        block_state_next[k] = BLOCK_FREE;
      end
      if (take && target_block == k[0]) begin
        if (beat_index == 10'd1023) begin
          block_state_next[k] = jobs_waiting ? BLOCK_FULL : BLOCK_FREE;
        end else begin
          block_state_next[k] = BLOCK_FILLING;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_state[0] <= BLOCK_FREE;
      block_state[1] <= BLOCK_FREE;
      fill_block <= 1'b0;
      beat_index <= '0;
      sample_ready <= 1'b0;
      complete <= 1'b0;
      complete_block <= 1'b0;
    end else begin
      block_state[0] <= block_state_next[0];
      block_state[1] <= block_state_next[1];
      sample_ready <= (block_state_next[0] != BLOCK_FULL) | (block_state_next[1] != BLOCK_FULL);
      complete <= take & (beat_index == 10'd1023) & jobs_waiting;
      complete_block <= target_block;
      if (take) begin
        fill_block <= target_block;
        beat_index <= beat_index + 10'd1;
      end
    end
  end

  // WORD ASSEMBLY
  // Loading on ready alone keeps sample_valid off the enables, and the last load is the beat taken
  always_ff @(posedge clk) begin
    if (sample_ready && !beat_index[0]) begin
      even_beat <= sample_data;
    end
    if (sample_ready && beat_index[0]) begin
      odd_beat <= sample_data;
      write_addr <= beat_index[8:1];
    end
  end

  // Word w of block k goes to macro 2k + w div 256
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= '0;
      if (take && beat_index[0]) begin
        write_enable[{target_block, beat_index[9]}] <= 1'b1;
      end
    end
  end

  assign write_data = {odd_beat, even_beat};

endmodule
