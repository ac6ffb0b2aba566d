// GNSS delay-Doppler refiner: sample buffer, scheduler, code generator, fitter and four correlators.
module refiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [31:0] sample_data,
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [63:0] command_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int CORRELATORS = 4;

  // RESETS
  logic clk_rst_n;
  logic ring_domain_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_raw  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (clk_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n_raw  (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_domain_rst_n)
  );

  // The fitter and node 0's shape store take a copy of the clk reset that is asserted on a clk
  // edge too. The shape SRAMs' pins then change only on clk edges, so that an assertion of
  // rst_n can never cut or redirect a write into the tables, which the reset must keep.
  logic table_rst_n;

  reset_sync_clocked u_table_reset_sync (
    .clk           (clk),
    .rst_n_sync    (clk_rst_n),
    .test_mode     (test_mode),
    .rst_n_clocked (table_rst_n)
  );

  // SAMPLE BUFFER
  logic        jobs_waiting;
  logic        complete;
  logic        complete_block;
  logic        release_valid;
  logic        release_block;
  logic [3:0]  write_enable;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [3:0]  read_enable;
  logic [7:0]  read_addr;
  logic [63:0] read_data [4];

  sample_writer u_sample_writer (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data),
    .jobs_waiting   (jobs_waiting),
    .complete       (complete),
    .complete_block (complete_block),
    .release_valid  (release_valid),
    .release_block  (release_block),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  // The writer and the replay never share a block, so they never share a macro
  for (genvar m = 0; m < 4; m++) begin : g_sample_sram
    sram_256x64 u_sram (
      .clk   (clk),
      .enable(read_enable[m] | write_enable[m]),
      .write (write_enable[m]),
      .addr  (write_enable[m] ? write_addr : read_addr),
      .wdata (write_data),
      .rdata (read_data[m])
    );
  end

  // COMMANDS AND JOBS
  logic [1:0]      list_valid;
  logic            list_oldest;
  logic            lookup;
  logic            lookup_block;
  logic [4:0]      lookup_position;
  logic            lookup_done;
  logic            lookup_found;
  logic [3:0]      lookup_index;
  logic [3:0]      read_index;
  logic [3:0]      read_chan;
  logic [4:0]      read_prn;
  logic            read_boc;
  logic [2:0]      read_passes;
  logic [25:0]     read_code;
  logic [19:0]     read_dopp;
  logic            free_valid;
  logic [3:0]      free_index;

  command_queue u_command_queue (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .test_mode       (test_mode),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_data    (command_data),
    .jobs_waiting    (jobs_waiting),
    .complete        (complete),
    .complete_block  (complete_block),
    .list_valid      (list_valid),
    .list_oldest     (list_oldest),
    .release_valid   (release_valid),
    .release_block   (release_block),
    .lookup          (lookup),
    .lookup_block    (lookup_block),
    .lookup_position (lookup_position),
    .lookup_done     (lookup_done),
    .lookup_found    (lookup_found),
    .lookup_index    (lookup_index),
    .read_index      (read_index),
    .read_chan       (read_chan),
    .read_prn        (read_prn),
    .read_boc        (read_boc),
    .read_passes     (read_passes),
    .read_code       (read_code),
    .read_dopp       (read_dopp),
    .free_valid      (free_valid),
    .free_index      (free_index)
  );

  // SCHEDULER
  logic [9:0]      frame_cycle;
  logic            frame_started;
  logic            current_slot;
  logic            pass_active;
  logic            pass_block;
  logic            next_active;
  logic            next_block;
  logic [3:0]      next_chan;
  logic [19:0]     next_dopp;
  logic            preload_step;
  logic [1:0]      target_load;
  logic [25:0]     target;
  logic [1:0][4:0] slot_prn;
  logic [1:0]      slot_boc;
  logic [1:0]      positioned;
  logic            fit_start;
  logic [3:0]      job_chan;
  logic            job_boc;
  logic [25:0]     job_start;
  logic [19:0]     job_dopp;
  logic [7:0]      job_delay;
  logic            job_echo;
  logic            can_reserve;
  logic            reserve;
  logic            result_write;
  logic [3:0]      result_chan;

  logic            fit_done;
  logic [25:0]     fit_code;
  logic [19:0]     fit_dopp;
  logic [11:0]     fit_a1_re;
  logic [11:0]     fit_a1_im;
  logic [11:0]     fit_a2_re;
  logic [11:0]     fit_a2_im;
  logic [7:0]      fit_delay;
  logic            fit_echo;
  logic            fit_multipath;
  logic            fit_direct;
  logic            fit_fitted;
  logic [3:0]      fit_exponent;

  scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .test_mode       (test_mode),
    .frame_cycle     (frame_cycle),
    .frame_started   (frame_started),
    .current_slot    (current_slot),
    .pass_active     (pass_active),
    .pass_block      (pass_block),
    .next_active     (next_active),
    .next_block      (next_block),
    .next_chan       (next_chan),
    .next_dopp       (next_dopp),
    .preload_step    (preload_step),
    .list_valid      (list_valid),
    .list_oldest     (list_oldest),
    .release_valid   (release_valid),
    .release_block   (release_block),
    .lookup          (lookup),
    .lookup_block    (lookup_block),
    .lookup_position (lookup_position),
    .lookup_done     (lookup_done),
    .lookup_found    (lookup_found),
    .lookup_index    (lookup_index),
    .read_index      (read_index),
    .read_chan       (read_chan),
    .read_prn        (read_prn),
    .read_boc        (read_boc),
    .read_passes     (read_passes),
    .read_code       (read_code),
    .read_dopp       (read_dopp),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .target_load     (target_load),
    .target          (target),
    .slot_prn        (slot_prn),
    .slot_boc        (slot_boc),
    .positioned      (positioned),
    .fit_start       (fit_start),
    .job_chan        (job_chan),
    .job_boc         (job_boc),
    .job_start       (job_start),
    .job_dopp        (job_dopp),
    .job_delay       (job_delay),
    .job_echo        (job_echo),
    .fit_done        (fit_done),
    .fit_code        (fit_code),
    .fit_dopp        (fit_dopp),
    .fit_delay       (fit_delay),
    .fit_echo        (fit_echo),
    .can_reserve     (can_reserve),
    .reserve         (reserve),
    .result_write    (result_write),
    .result_chan     (result_chan)
  );

  // CODE GENERATOR
  logic [7:0]  replica_bits;
  logic [31:0] preload;

  code_generator u_code_generator (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .frame_cycle  (frame_cycle),
    .current_slot (current_slot),
    .pass_active  (pass_active),
    .next_active  (next_active),
    .preload_step (preload_step),
    .slot_prn     (slot_prn),
    .slot_boc     (slot_boc),
    .target_load  (target_load),
    .target       (target),
    .positioned   (positioned),
    .replica_bits (replica_bits),
    .preload      (preload)
  );

  // BROADCAST
  logic        sweep_req;
  logic [3:0]  sweep_chan;
  logic [47:0] broadcast;

  broadcast_launch u_broadcast_launch (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_mode     (test_mode),
    .frame_cycle   (frame_cycle),
    .frame_started (frame_started),
    .pass_active   (pass_active),
    .pass_block    (pass_block),
    .next_active   (next_active),
    .next_block    (next_block),
    .next_chan     (next_chan),
    .next_dopp     (next_dopp),
    .preload       (preload),
    .replica_bits  (replica_bits),
    .sweep_req     (sweep_req),
    .sweep_chan    (sweep_chan),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .broadcast     (broadcast)
  );

  // RING NODE 0
  logic        bridge_valid;
  logic [7:0]  bridge_data;
  logic        fit_enable;
  logic [7:0]  mp_threshold;
  logic [15:0] pivot;
  logic        fitter_stopped;
  logic        shape_write;
  logic        shape_table;
  logic [7:0]  shape_addr;
  logic [31:0] shape_data;

  ring_bridge u_ring_bridge (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .table_rst_n     (table_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_next_valid (bridge_valid),
    .ring_next_data  (bridge_data),
    .fit_enable      (fit_enable),
    .mp_threshold    (mp_threshold),
    .pivot           (pivot),
    .fitter_stopped  (fitter_stopped),
    .shape_write     (shape_write),
    .shape_table     (shape_table),
    .shape_addr      (shape_addr),
    .shape_data      (shape_data)
  );

  // FITTER
  logic [223:0] points;
  logic [223:0] return_bus;

  // Points come only from requested sweeps, so the point values load only while a sweep
  // has been requested and its last point has not yet arrived. Should a correlator ever
  // drop a strobe, the count stays up and the values keep loading.
  logic [1:0] sweeps_open;
  logic       sweep_end;
  logic       points_clk;

  assign sweep_end = points[54] & points[53];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sweeps_open <= '0;
    end else if (sweeps_open != 2'd3) begin
      sweeps_open <= sweeps_open + 2'(sweep_req) - 2'(sweep_end);
    end
  end

  clock_gate points_gate (
    .clk       (clk),
    .enable    (sweeps_open != 2'd0),
    .test_mode (test_mode),
    .clk_gated (points_clk)
  );

  for (genvar j = 0; j < CORRELATORS; j++) begin : g_points
    logic [2:0]  point_flags;
    logic [52:0] point_value;

    // Only the slot flags need a reset
    always_ff @(posedge clk or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        point_flags <= '0;
      end else begin
        point_flags <= return_bus[56 * j + 53 +: 3];
      end
    end

    always_ff @(posedge points_clk) begin
      point_value <= return_bus[56 * j +: 53];
    end

    assign points[56 * j +: 56] = {point_flags, point_value};
  end

  fitter u_fitter (
    .clk           (clk),
    .rst_n         (table_rst_n),
    .test_mode     (test_mode),
    .frame_cycle   (frame_cycle),
    .fit_start     (fit_start),
    .job_chan      (job_chan),
    .job_boc       (job_boc),
    .job_start     (job_start),
    .job_dopp      (job_dopp),
    .job_delay     (job_delay),
    .job_echo      (job_echo),
    .sweep_req     (sweep_req),
    .sweep_chan    (sweep_chan),
    .points        (points),
    .enable        (fit_enable),
    .mp_threshold  (mp_threshold),
    .pivot         (pivot),
    .stopped       (fitter_stopped),
    .shape_write   (shape_write),
    .shape_table   (shape_table),
    .shape_addr    (shape_addr),
    .shape_data    (shape_data),
    .fit_done      (fit_done),
    .fit_code      (fit_code),
    .fit_dopp      (fit_dopp),
    .fit_a1_re     (fit_a1_re),
    .fit_a1_im     (fit_a1_im),
    .fit_a2_re     (fit_a2_re),
    .fit_a2_im     (fit_a2_im),
    .fit_delay     (fit_delay),
    .fit_echo      (fit_echo),
    .fit_multipath (fit_multipath),
    .fit_direct    (fit_direct),
    .fit_fitted    (fit_fitted),
    .fit_exponent  (fit_exponent)
  );

  // RESULTS
  result_queue u_result_queue (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .reserve      (reserve),
    .can_reserve  (can_reserve),
    .write        (result_write),
    .chan         (result_chan),
    .multipath    (fit_multipath),
    .direct       (fit_direct),
    .fitted       (fit_fitted),
    .exponent     (fit_exponent),
    .code         (fit_code),
    .dopp         (fit_dopp),
    .a1_re        (fit_a1_re),
    .a1_im        (fit_a1_im),
    .a2_re        (fit_a2_re),
    .a2_im        (fit_a2_im),
    .delay        (fit_delay),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // CORRELATOR CHAIN
  // Wires of hop k enter correlator k
  logic [CORRELATORS-1:0] hop_clk;
  logic [CORRELATORS-1:0] hop_ring_clk;
  logic [CORRELATORS-1:0] hop_rst_n;
  logic [CORRELATORS-1:0] hop_ring_rst_n;
  logic [CORRELATORS-1:0] hop_scan_en;
  logic [CORRELATORS-1:0] hop_test_mode;
  logic [47:0]            hop_broadcast [CORRELATORS];
  logic [223:0]           hop_return [CORRELATORS];
  logic [CORRELATORS-1:0] hop_ring_valid;
  logic [7:0]             hop_ring_data [CORRELATORS];
  logic [CORRELATORS-1:0] hop_back_valid;
  logic [7:0]             hop_back_data [CORRELATORS];
  logic [15:0]            hop_scan [CORRELATORS];
  logic [15:0]            hop_scan_back [CORRELATORS];
  logic                   end_ring_valid;
  logic [7:0]             end_ring_data;
  logic [15:0]            end_scan;

  assign hop_clk[0] = clk;
  assign hop_ring_clk[0] = ring_clk;
  assign hop_rst_n[0] = rst_n;
  assign hop_ring_rst_n[0] = ring_rst_n;
  assign hop_scan_en[0] = scan_en;
  assign hop_test_mode[0] = test_mode;
  assign hop_broadcast[0] = broadcast;
  assign hop_ring_valid[0] = bridge_valid;
  assign hop_ring_data[0] = bridge_data;
  assign hop_scan[0] = scan_in[15:0];
  assign return_bus = hop_return[0];

  correlator u_correlator_0 (
    .clk                 (hop_clk[0]),
    .ring_clk            (hop_ring_clk[0]),
    .rst_n               (hop_rst_n[0]),
    .ring_rst_n          (hop_ring_rst_n[0]),
    .scan_en             (hop_scan_en[0]),
    .test_mode           (hop_test_mode[0]),
    .clk_out             (hop_clk[1]),
    .ring_clk_out        (hop_ring_clk[1]),
    .rst_n_out           (hop_rst_n[1]),
    .ring_rst_n_out      (hop_ring_rst_n[1]),
    .scan_en_out         (hop_scan_en[1]),
    .test_mode_out       (hop_test_mode[1]),
    .broadcast_in        (hop_broadcast[0]),
    .broadcast_out       (hop_broadcast[1]),
    .return_out          (hop_return[0]),
    .return_in           (hop_return[1][167:0]),
    .ring_in_valid       (hop_ring_valid[0]),
    .ring_in_data        (hop_ring_data[0]),
    .ring_next_valid     (hop_ring_valid[1]),
    .ring_next_data      (hop_ring_data[1]),
    .ring_back_out_valid (hop_back_valid[0]),
    .ring_back_out_data  (hop_back_data[0]),
    .ring_back_in_valid  (hop_back_valid[1]),
    .ring_back_in_data   (hop_back_data[1]),
    .scan_in             (hop_scan[0]),
    .scan_next           (hop_scan[1]),
    .scan_back_out       (),
    .scan_back_in        (hop_scan_back[1]),
    .position            (2'd0)
  );

  correlator u_correlator_1 (
    .clk                 (hop_clk[1]),
    .ring_clk            (hop_ring_clk[1]),
    .rst_n               (hop_rst_n[1]),
    .ring_rst_n          (hop_ring_rst_n[1]),
    .scan_en             (hop_scan_en[1]),
    .test_mode           (hop_test_mode[1]),
    .clk_out             (hop_clk[2]),
    .ring_clk_out        (hop_ring_clk[2]),
    .rst_n_out           (hop_rst_n[2]),
    .ring_rst_n_out      (hop_ring_rst_n[2]),
    .scan_en_out         (hop_scan_en[2]),
    .test_mode_out       (hop_test_mode[2]),
    .broadcast_in        (hop_broadcast[1]),
    .broadcast_out       (hop_broadcast[2]),
    .return_out          (hop_return[1]),
    .return_in           (hop_return[2][167:0]),
    .ring_in_valid       (hop_ring_valid[1]),
    .ring_in_data        (hop_ring_data[1]),
    .ring_next_valid     (hop_ring_valid[2]),
    .ring_next_data      (hop_ring_data[2]),
    .ring_back_out_valid (hop_back_valid[1]),
    .ring_back_out_data  (hop_back_data[1]),
    .ring_back_in_valid  (hop_back_valid[2]),
    .ring_back_in_data   (hop_back_data[2]),
    .scan_in             (hop_scan[1]),
    .scan_next           (hop_scan[2]),
    .scan_back_out       (hop_scan_back[1]),
    .scan_back_in        (hop_scan_back[2]),
    .position            (2'd1)
  );

  correlator u_correlator_2 (
    .clk                 (hop_clk[2]),
    .ring_clk            (hop_ring_clk[2]),
    .rst_n               (hop_rst_n[2]),
    .ring_rst_n          (hop_ring_rst_n[2]),
    .scan_en             (hop_scan_en[2]),
    .test_mode           (hop_test_mode[2]),
    .clk_out             (hop_clk[3]),
    .ring_clk_out        (hop_ring_clk[3]),
    .rst_n_out           (hop_rst_n[3]),
    .ring_rst_n_out      (hop_ring_rst_n[3]),
    .scan_en_out         (hop_scan_en[3]),
    .test_mode_out       (hop_test_mode[3]),
    .broadcast_in        (hop_broadcast[2]),
    .broadcast_out       (hop_broadcast[3]),
    .return_out          (hop_return[2]),
    .return_in           (hop_return[3][167:0]),
    .ring_in_valid       (hop_ring_valid[2]),
    .ring_in_data        (hop_ring_data[2]),
    .ring_next_valid     (hop_ring_valid[3]),
    .ring_next_data      (hop_ring_data[3]),
    .ring_back_out_valid (hop_back_valid[2]),
    .ring_back_out_data  (hop_back_data[2]),
    .ring_back_in_valid  (hop_back_valid[3]),
    .ring_back_in_data   (hop_back_data[3]),
    .scan_in             (hop_scan[2]),
    .scan_next           (hop_scan[3]),
    .scan_back_out       (hop_scan_back[2]),
    .scan_back_in        (hop_scan_back[3]),
    .position            (2'd2)
  );

  // The ring and scan lanes turn round at the far end
  correlator u_correlator_3 (
    .clk                 (hop_clk[3]),
    .ring_clk            (hop_ring_clk[3]),
    .rst_n               (hop_rst_n[3]),
    .ring_rst_n          (hop_ring_rst_n[3]),
    .scan_en             (hop_scan_en[3]),
    .test_mode           (hop_test_mode[3]),
    .clk_out             (),
    .ring_clk_out        (),
    .rst_n_out           (),
    .ring_rst_n_out      (),
    .scan_en_out         (),
    .test_mode_out       (),
    .broadcast_in        (hop_broadcast[3]),
    .broadcast_out       (),
    .return_out          (hop_return[3]),
    .return_in           (168'd0),
    .ring_in_valid       (hop_ring_valid[3]),
    .ring_in_data        (hop_ring_data[3]),
    .ring_next_valid     (end_ring_valid),
    .ring_next_data      (end_ring_data),
    .ring_back_out_valid (hop_back_valid[3]),
    .ring_back_out_data  (hop_back_data[3]),
    .ring_back_in_valid  (end_ring_valid),
    .ring_back_in_data   (end_ring_data),
    .scan_in             (hop_scan[3]),
    .scan_next           (end_scan),
    .scan_back_out       (hop_scan_back[3]),
    .scan_back_in        (end_scan),
    .position            (2'd3)
  );

  // RING RETURN
  always_ff @(posedge ring_clk or negedge ring_domain_rst_n) begin
    if (!ring_domain_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= hop_back_valid[0];
      ring_out_data <= hop_back_data[0];
    end
  end

  // Scan insertion rewires these
  assign scan_out = '0;

endmodule
