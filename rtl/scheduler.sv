// Frame counter, job slots A and B, and the choice of each frame's pass.
module scheduler (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  // frame
  output logic [9:0]      frame_cycle,      // of the beat in the launch register
  output logic            frame_started,
  output logic            current_slot,
  output logic            pass_active,
  output logic            pass_block,
  output logic            next_active,
  output logic            next_block,
  output logic [3:0]      next_chan,
  output logic [19:0]     next_dopp,
  output logic            preload_step,
  // sample buffer and command queue
  input  logic [1:0]      list_valid,
  input  logic            list_oldest,
  output logic            release_valid,
  output logic            release_block,
  output logic            lookup,
  output logic            lookup_block,
  output logic [4:0]      lookup_position,
  input  logic            lookup_done,
  input  logic            lookup_found,
  input  logic [3:0]      lookup_index,
  output logic [3:0]      read_index,
  input  logic [3:0]      read_chan,
  input  logic [4:0]      read_prn,
  input  logic            read_boc,
  input  logic [2:0]      read_passes,
  input  logic [25:0]     read_code,
  input  logic [19:0]     read_dopp,
  output logic            free_valid,
  output logic [3:0]      free_index,
  // code generator
  output logic [1:0]      target_load,
  output logic [25:0]     target,
  output logic [1:0][4:0] slot_prn,
  output logic [1:0]      slot_boc,
  input  logic [1:0]      positioned,
  // fitter
  output logic            fit_start,
  output logic [3:0]      job_chan,
  output logic            job_boc,
  output logic [25:0]     job_start,
  output logic [19:0]     job_dopp,
  output logic [7:0]      job_delay,
  output logic            job_echo,
  input  logic            fit_done,
  input  logic [25:0]     fit_code,
  input  logic [19:0]     fit_dopp,
  input  logic [7:0]      fit_delay,
  input  logic            fit_echo,
  // result queue
  input  logic            can_reserve,
  output logic            reserve,
  output logic            result_write,
  output logic [3:0]      result_chan
);

  import refiner_pkg::*;

  localparam int DECIDE_CYCLE = FIT_DEADLINE + 48;
  localparam int LOOKUP_CYCLES = 10;          // block pick to the second slot's seek target
  localparam int SEEK_CYCLES = 32;            // seek target to positioned, 4 + 28 steps at most
  localparam int SETTLE_CYCLES = LOOKUP_CYCLES + SEEK_CYCLES;
  localparam int START_BEFORE_PRELOAD = START_OFFSET - 8 * PRELOAD_BEATS * CODE_STEP;
  localparam int unsigned CODE_MODULUS = CODE_CHIPS * 65536;

  typedef enum logic [1:0] {
    JOB_NONE,
    JOB_WAIT,                                 // loaded, first pass not yet run
    JOB_RUN
  } job_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_LOOKUP,
    ENGINE_TARGET,
    ENGINE_LOAD
  } engine_state_t;

  // SLOTS
  job_state_t  job_state [2];
  logic [3:0]  passes_left [2];
  logic [1:0]  fit_pending;
  logic [1:0]  entry_valid;
  logic [3:0]  entry_index [2];
  logic [4:0]  position [2];
  logic [1:0]  exhausted;
  logic [3:0]  chan [2];
  logic [25:0] start [2];                     // replica start p of the next pass
  logic [19:0] dopp [2];
  logic [7:0]  delay [2];
  logic [1:0]  echo;

  logic        next_slot;
  logic        block_valid;
  logic        block;
  logic        block_pick;
  logic [5:0]  settle_count;
  logic        block_settled;
  logic        pass_last;
  logic        next_last;
  logic        next_free_valid;
  logic [3:0]  next_free_index;
  logic        fit_slot;
  logic        fit_last;
  logic        fit_update;
  logic        frame_end;
  logic        decide;
  logic [1:0]  generator_free;

  engine_state_t engine_state;
  logic          engine_slot;

  assign next_slot = ~current_slot;
  assign frame_end = frame_cycle == 10'(FRAME_CYCLES - 1);
  assign decide = frame_cycle == 10'(DECIDE_CYCLE);
  assign fit_update = fit_done & ~fit_last;

  for (genvar s = 0; s < 2; s++) begin : g_free
    assign generator_free[s] = (s[0] == current_slot) ? ~pass_active : ~next_active;
  end

  // PHASE PIPELINE
  // One code phase enters per cycle and leaves three cycles later as a start and a seek target
  logic        phase_valid [3];
  logic        phase_slot [3];
  logic        phase_start [3];
  logic        phase_target [3];
  logic [25:0] phase_code;
  logic        issue_valid;
  logic        issue_start;
  logic        issue_target;
  logic [25:0] issue_code;
  logic [25:0] start_out;
  logic        phase_busy;

  always_comb begin
    issue_valid = 1'b0;
    issue_start = 1'b0;
    issue_target = 1'b0;
    issue_code = read_code;
    if (fit_update) begin
      issue_valid = 1'b1;
      issue_start = 1'b1;
      issue_target = 1'b1;
      issue_code = fit_code;
    end else if (engine_state == ENGINE_TARGET) begin
      issue_valid = 1'b1;
      issue_target = 1'b1;
    end else if (engine_state == ENGINE_LOAD) begin
      issue_valid = 1'b1;
      issue_start = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        phase_valid[k] <= 1'b0;
        phase_slot[k] <= 1'b0;
        phase_start[k] <= 1'b0;
        phase_target[k] <= 1'b0;
      end
    end else begin
      phase_valid[0] <= issue_valid;
      phase_slot[0] <= fit_update ? fit_slot : engine_slot;
      phase_start[0] <= issue_start;
      phase_target[0] <= issue_target;
      for (int k = 1; k < 3; k++) begin
        phase_valid[k] <= phase_valid[k - 1];
        phase_slot[k] <= phase_slot[k - 1];
        phase_start[k] <= phase_start[k - 1];
        phase_target[k] <= phase_target[k - 1];
      end
    end
  end

  logic phase_clk;

  clock_gate phase_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .test_mode (test_mode),
    .clk_gated (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_code <= issue_code;
  end

  // Each offset stage loads one cycle after its input has moved down the phase pipeline
  code_phase_offset #(
    .OFFSET (START_OFFSET)
  ) u_start_offset (
    .clk       (clk),
    .test_mode (test_mode),
    .load_sum  (phase_valid[0]),
    .load_out  (phase_valid[1]),
    .phase_in  (phase_code),
    .phase_out (start_out)
  );

  // The seek target is the first preload beat, a whole number of beats before the start
  code_phase_offset #(
    .OFFSET (CODE_MODULUS + START_BEFORE_PRELOAD)
  ) u_target_offset (
    .clk       (clk),
    .test_mode (test_mode),
    .load_sum  (phase_valid[0]),
    .load_out  (phase_valid[1]),
    .phase_in  (phase_code),
    .phase_out (target)
  );

  assign phase_busy = phase_valid[0] | phase_valid[1] | phase_valid[2];

  for (genvar s = 0; s < 2; s++) begin : g_target
    assign target_load[s] = phase_valid[2] & phase_target[2] & (phase_slot[2] == s[0]);
  end

  // FRAME COUNTER
  // The first frame begins 8 cycles after reset so that every correlator has left its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= 10'(FRAME_CYCLES - 8);
      frame_started <= 1'b0;
    end else begin
      frame_cycle <= frame_cycle + 10'd1;
      if (frame_end) begin
        frame_started <= 1'b1;
      end
    end
  end

  // FRAMES AND SLOTS
  logic run_ready;
  logic first_ready;
  logic channel_sweeping;

  // A new job must not dump into its channel's surface while the fitter still sweeps the
  // previous pass of that channel. Within a block every job has its own channel, so this
  // only holds back the first job of the next block.
  assign channel_sweeping = pass_active && chan[current_slot] == chan[next_slot];

  assign run_ready = job_state[next_slot] == JOB_RUN && !fit_pending[next_slot]
                     && positioned[next_slot] && !phase_busy;
  assign first_ready = job_state[next_slot] == JOB_WAIT && block_settled && positioned[next_slot]
                       && !phase_busy && can_reserve && !channel_sweeping;

  logic lookup_wanted [2];
  logic load_wanted [2];
  logic release_now;

  for (genvar s = 0; s < 2; s++) begin : g_wanted
    assign lookup_wanted[s] = block_valid && !release_valid && job_state[s] == JOB_NONE
                              && !entry_valid[s] && !exhausted[s] && generator_free[s];
    assign load_wanted[s] = job_state[s] == JOB_NONE && entry_valid[s] && !fit_pending[s]
                            && generator_free[s];
  end

  assign release_now = block_valid && !release_valid && engine_state == ENGINE_IDLE
                       && job_state[0] == JOB_NONE && job_state[1] == JOB_NONE
                       && entry_valid == 2'b00 && exhausted == 2'b11;
  assign block_pick = !block_valid && !release_valid && list_valid != 2'b00;

  // NEW BLOCK
  // A new block's first jobs may start only when SETTLE_CYCLES have passed since its pick.
  // By then both slots have looked up their first job and ended its seek, however far it
  // went, so the frame of the block's first pass depends only on the cycle of the pick.
  assign block_settled = settle_count == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (block_pick) begin
      settle_count <= 6'(SETTLE_CYCLES);
    end else if (!block_settled) begin
      settle_count <= settle_count - 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot <= 1'b1;
      pass_active <= 1'b0;
      pass_block <= 1'b0;
      pass_last <= 1'b0;
      next_active <= 1'b0;
      next_block <= 1'b0;
      next_last <= 1'b0;
      next_free_valid <= 1'b0;
      next_free_index <= '0;
      preload_step <= 1'b0;
      free_valid <= 1'b0;
      free_index <= '0;
      fit_start <= 1'b0;
      fit_slot <= 1'b0;
      fit_last <= 1'b0;
      fit_pending <= '0;
      reserve <= 1'b0;
      block_valid <= 1'b0;
      block <= 1'b0;
      release_valid <= 1'b0;
      release_block <= 1'b0;
      entry_valid <= '0;
      exhausted <= '0;
      lookup <= 1'b0;
      lookup_block <= 1'b0;
      lookup_position <= '0;
      read_index <= '0;
      engine_state <= ENGINE_IDLE;
      engine_slot <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        job_state[s] <= JOB_NONE;
        passes_left[s] <= '0;
        entry_index[s] <= '0;
        position[s] <= '0;
      end
    end else begin
      fit_start <= 1'b0;
      free_valid <= 1'b0;
      reserve <= 1'b0;
      release_valid <= 1'b0;
      lookup <= 1'b0;
      preload_step <= (decide ? (run_ready | first_ready) : next_active)
                      && frame_cycle >= 10'(DECIDE_CYCLE)
                      && frame_cycle < 10'(DECIDE_CYCLE + PRELOAD_BEATS);

      // Pass of the next frame
      if (decide) begin
        next_block <= block;
        next_last <= passes_left[next_slot] == 4'd1;
        next_active <= run_ready | first_ready;
        if (run_ready || first_ready) begin
          passes_left[next_slot] <= passes_left[next_slot] - 4'd1;
        end
        if (first_ready) begin
          reserve <= 1'b1;
          job_state[next_slot] <= JOB_RUN;
          entry_valid[next_slot] <= 1'b0;
          next_free_valid <= 1'b1;
          next_free_index <= entry_index[next_slot];
        end
      end

      // Frame boundary
      if (frame_end) begin
        current_slot <= next_slot;
        pass_active <= next_active;
        pass_block <= next_block;
        pass_last <= next_last;
        next_active <= 1'b0;
        fit_start <= pass_active;
        fit_slot <= current_slot;
        fit_last <= pass_last;
        free_valid <= next_free_valid;
        free_index <= next_free_index;
        next_free_valid <= 1'b0;
        if (pass_active) begin
          fit_pending[current_slot] <= 1'b1;
          if (pass_last) begin
            job_state[current_slot] <= JOB_NONE;
          end
        end
      end

      if (fit_done) begin
        fit_pending[fit_slot] <= 1'b0;
      end

      // Block to replay
      if (release_now) begin
        release_valid <= 1'b1;
        release_block <= block;
        block_valid <= 1'b0;
      end else if (block_pick) begin
        block_valid <= 1'b1;
        block <= (list_valid == 2'b11) ? list_oldest : list_valid[1];
        position[0] <= 5'd0;
        position[1] <= 5'd1;
        exhausted <= 2'b00;
      end

      // Job engine
      case (engine_state)
        ENGINE_IDLE: begin
          if (lookup_wanted[next_slot] || lookup_wanted[current_slot]) begin
            engine_slot <= lookup_wanted[next_slot] ? next_slot : current_slot;
            lookup <= 1'b1;
            lookup_block <= block;
            lookup_position <= position[lookup_wanted[next_slot] ? next_slot : current_slot];
            engine_state <= ENGINE_LOOKUP;
          end else if (load_wanted[next_slot] || load_wanted[current_slot]) begin
            engine_slot <= load_wanted[next_slot] ? next_slot : current_slot;
            read_index <= entry_index[load_wanted[next_slot] ? next_slot : current_slot];
            engine_state <= ENGINE_LOAD;
          end
        end
        ENGINE_LOOKUP: begin
          if (lookup_done) begin
            if (lookup_found) begin
              entry_valid[engine_slot] <= 1'b1;
              entry_index[engine_slot] <= lookup_index;
              position[engine_slot] <= position[engine_slot] + 5'd2;
              read_index <= lookup_index;
              engine_state <= ENGINE_TARGET;
            end else begin
              exhausted[engine_slot] <= 1'b1;
              engine_state <= ENGINE_IDLE;
            end
          end
        end
        ENGINE_TARGET: begin
          if (!fit_update) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          if (!fit_update) begin
            job_state[engine_slot] <= JOB_WAIT;
            passes_left[engine_slot] <= {1'b0, read_passes} + 4'd1;
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // NEXT PASS FIELDS
  // A simulation that starts in reset sees no falling reset edge, so the gate also opens
  // while resetting is high, and the reset is applied on the clock.
  logic resetting;
  logic decide_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  clock_gate decide_gate (
    .clk       (clk),
    .enable    (decide | resetting),
    .test_mode (test_mode),
    .clk_gated (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_chan <= '0;
      next_dopp <= '0;
    end else if (decide) begin
      next_chan <= chan[next_slot];
      next_dopp <= dopp[next_slot];
    end
  end

  // JOB FIELDS
  // Datapath registers without reset: a slot's fields are read only while it holds a job
  logic fields_load;
  logic start_load;
  logic fields_clk;

  assign fields_load = engine_state == ENGINE_LOAD && !fit_update;
  assign start_load = phase_valid[2] && phase_start[2];

  clock_gate fields_gate (
    .clk       (clk),
    .enable    (fields_load || fit_update || start_load),
    .test_mode (test_mode),
    .clk_gated (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (fields_load) begin
      chan[engine_slot] <= read_chan;
      slot_prn[engine_slot] <= read_prn;
      slot_boc[engine_slot] <= read_boc;
      dopp[engine_slot] <= read_dopp;
      delay[engine_slot] <= '0;
      echo[engine_slot] <= 1'b0;
    end
    if (fit_update) begin
      dopp[fit_slot] <= fit_dopp;
      delay[fit_slot] <= fit_delay;
      echo[fit_slot] <= fit_echo;
    end
    if (start_load) begin
      start[phase_slot[2]] <= start_out;
    end
  end

  // FITTER AND RESULTS
  // The ending pass's fields are copied out, so the fitter sees registers and the slot is free to move on
  logic job_clk;

  clock_gate job_gate (
    .clk       (clk),
    .enable    (frame_end),
    .test_mode (test_mode),
    .clk_gated (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_chan <= chan[current_slot];
    job_boc <= slot_boc[current_slot];
    job_start <= start[current_slot];
    job_dopp <= dopp[current_slot];
    job_delay <= delay[current_slot];
    job_echo <= echo[current_slot];
  end

  assign result_write = fit_done & fit_last;
  assign result_chan = job_chan;

endmodule
