// Activity probes on the RTL's own signals: unit busy flags, macro pins and bus toggles.
`define ACTIVITY_DUT activity_bench.tb.dut

// COUNTERS
// Each counter prints one line at the end. A probe must be seen at 0 and at 1 (or toggle)
// somewhere after reset, so that one tied to a constant is caught.
module activity_busy #(
  parameter string UNIT = "",
  parameter string NAME = ""
) (
  input logic clk,
  input logic counting,
  input logic live,
  input logic signal
);

  longint cycles = 0;
  longint ones = 0;
  longint unknown = 0;
  bit     seen_low = 1'b0;
  bit     seen_high = 1'b0;

  always @(negedge clk) begin
    if (live) begin
      seen_low |= signal === 1'b0;
      seen_high |= signal === 1'b1;
    end
    if (counting) begin
      cycles++;
      ones += longint'(signal === 1'b1);
      unknown += longint'($isunknown(signal));
    end
  end

  final begin
    $display("activity: busy\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d", UNIT, NAME, ones, cycles, unknown, seen_low, seen_high);
  end

endmodule

// A repeat is a read of the address that the same macro read in the cycle before, so its
// output would hold the same word without the read. A discard is a read whose word the
// consumer drops, where DISCARDS names such a rule.
module activity_memory #(
  parameter string NAME = "",
  parameter bit    DISCARDS = 1'b0
) (
  input logic       clk,
  input logic       counting,
  input logic       live,
  input logic       enable,
  input logic       write,
  input logic [7:0] addr,
  input logic       discard
);

  longint     cycles = 0;
  longint     reads = 0;
  longint     writes = 0;
  longint     repeats = 0;
  longint     discards = 0;
  longint     unknown = 0;
  bit         seen_read = 1'b0;
  bit         seen_write = 1'b0;
  bit         last_read = 1'b0;
  logic [7:0] last_addr = '0;

  always @(negedge clk) begin
    bit read;
    bit written;
    read = enable === 1'b1 && write === 1'b0;
    written = enable === 1'b1 && write === 1'b1;
    if (live) begin
      seen_read |= read;
      seen_write |= written;
    end
    if (counting) begin
      cycles++;
      reads += longint'(read);
      writes += longint'(written);
      repeats += longint'(read && last_read && addr === last_addr);
      discards += longint'(discard === 1'b1);
      unknown += longint'($isunknown(enable) || enable !== 1'b0 && $isunknown({write, addr}) || $isunknown(discard));
    end
    last_read = read;
    last_addr = addr;
  end

  final begin
    $display("activity: memory\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", NAME, reads, writes, repeats,
             DISCARDS, discards, cycles, unknown, seen_read, seen_write);
  end

endmodule

// The toggles of a cycle are those of the rising edge that starts it. The cycle is busy
// when it carries a valid beat or point.
module activity_toggles #(
  parameter string BUS = "",
  parameter string FIELD = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             counting,
  input logic             live,
  input logic [WIDTH-1:0] value,
  input logic             busy
);

  longint           busy_cycles = 0;
  longint           idle_cycles = 0;
  longint           busy_toggles = 0;
  longint           idle_toggles = 0;
  longint           unknown = 0;
  longint           run_toggles = 0;
  logic [WIDTH-1:0] last = '0;

  always @(negedge clk) begin
    longint flips;
    flips = longint'($countones(value ^ last));
    if (live) begin
      run_toggles += flips;
    end
    if (counting) begin
      unknown += longint'($isunknown({value, busy}));
      if (busy === 1'b1) begin
        busy_cycles++;
        busy_toggles += flips;
      end else begin
        idle_cycles++;
        idle_toggles += flips;
      end
    end
    last = value;
  end

  final begin
    $display("activity: toggles\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", BUS, FIELD, WIDTH, busy_cycles,
             busy_toggles, idle_cycles, idle_toggles, unknown, run_toggles);
  end

endmodule

module activity_probes;

  logic clk;
  logic counting;
  logic live;

  assign clk = activity_bench.tb.clk;
  assign counting = activity_bench.counting;
  assign live = activity_bench.live;

  `define ACTIVITY_BUSY(id, unit, name, term) \
    activity_busy #(.UNIT(unit), .NAME(name)) id (.clk(clk), .counting(counting), .live(live), .signal(term));

  // FITTER
  `ACTIVITY_BUSY(fitter_running, "u_fitter", "sequencer running", `ACTIVITY_DUT.u_fitter.running)
  `ACTIVITY_BUSY(fitter_pipeline, "u_fitter", "operand pipeline (in_flight, lane1_turn)",
                 `ACTIVITY_DUT.u_fitter.pipeline_busy)
  `ACTIVITY_BUSY(fitter_beat, "u_fitter", "lane beats (operand.beat)", `ACTIVITY_DUT.u_fitter.operand.beat)
  `ACTIVITY_BUSY(fitter_finish, "u_fitter", "finish to fit_done",
                 `ACTIVITY_DUT.u_fitter.finish | (|`ACTIVITY_DUT.u_fitter.finish_late))
  `ACTIVITY_BUSY(fitter_any, "u_fitter", "any of sequencer, pipeline, front, divider",
                 `ACTIVITY_DUT.u_fitter.running | `ACTIVITY_DUT.u_fitter.pipeline_busy
                 | `ACTIVITY_DUT.u_fitter.front_busy | `ACTIVITY_DUT.u_fitter.divider_busy)
  `ACTIVITY_BUSY(front_busy, "u_fitter.u_front", "busy", `ACTIVITY_DUT.u_fitter.u_front.busy)
  `ACTIVITY_BUSY(front_points, "u_fitter.u_front", "points arriving", `ACTIVITY_DUT.u_fitter.u_front.point)
  `ACTIVITY_BUSY(divider_busy, "u_fitter.u_divider", "busy (state not IDLE)", `ACTIVITY_DUT.u_fitter.u_divider.busy)

  // SCHEDULER AND CODE GENERATOR
  `ACTIVITY_BUSY(scheduler_pass, "u_scheduler", "pass active (frames)", `ACTIVITY_DUT.u_scheduler.pass_active)
  `ACTIVITY_BUSY(scheduler_engine, "u_scheduler", "job engine not idle",
                 `ACTIVITY_DUT.u_scheduler.engine_state != 2'd0)
  `ACTIVITY_BUSY(scheduler_phase, "u_scheduler", "phase pipeline", `ACTIVITY_DUT.u_scheduler.phase_busy)
  `ACTIVITY_BUSY(scheduler_any, "u_scheduler", "job engine or phase pipeline",
                 `ACTIVITY_DUT.u_scheduler.engine_state != 2'd0 || `ACTIVITY_DUT.u_scheduler.phase_busy)
  `ACTIVITY_BUSY(generator_preload, "u_code_generator", "preload shift", `ACTIVITY_DUT.u_code_generator.preload_step)
  `ACTIVITY_BUSY(replica_step_0, "u_code_generator.g_slot[0]", "replica beat step",
                 `ACTIVITY_DUT.u_code_generator.g_slot[0].beat_step)
  `ACTIVITY_BUSY(replica_seek_0, "u_code_generator.g_slot[0]", "replica seek",
                 `ACTIVITY_DUT.u_code_generator.g_slot[0].u_replica_generator.seeking
                 | `ACTIVITY_DUT.u_code_generator.g_slot[0].u_replica_generator.difference_pending
                 | `ACTIVITY_DUT.u_code_generator.g_slot[0].u_replica_generator.distance_pending)
  `ACTIVITY_BUSY(replica_step_1, "u_code_generator.g_slot[1]", "replica beat step",
                 `ACTIVITY_DUT.u_code_generator.g_slot[1].beat_step)
  `ACTIVITY_BUSY(replica_seek_1, "u_code_generator.g_slot[1]", "replica seek",
                 `ACTIVITY_DUT.u_code_generator.g_slot[1].u_replica_generator.seeking
                 | `ACTIVITY_DUT.u_code_generator.g_slot[1].u_replica_generator.difference_pending
                 | `ACTIVITY_DUT.u_code_generator.g_slot[1].u_replica_generator.distance_pending)

  // QUEUES, SAMPLE WRITER AND LAUNCH
  `ACTIVITY_BUSY(command_take, "u_command_queue", "command taken", `ACTIVITY_DUT.u_command_queue.take)
  `ACTIVITY_BUSY(command_stages, "u_command_queue", "arrival or entry write",
                 `ACTIVITY_DUT.u_command_queue.arrival_valid | `ACTIVITY_DUT.u_command_queue.pending_valid)
  `ACTIVITY_BUSY(command_lookup, "u_command_queue", "lookup",
                 `ACTIVITY_DUT.u_command_queue.lookup | `ACTIVITY_DUT.u_command_queue.lookup_done)
  `ACTIVITY_BUSY(command_any, "u_command_queue", "any stage, bind or free",
                 `ACTIVITY_DUT.u_command_queue.arrival_valid | `ACTIVITY_DUT.u_command_queue.pending_valid
                 | `ACTIVITY_DUT.u_command_queue.lookup | `ACTIVITY_DUT.u_command_queue.lookup_done
                 | `ACTIVITY_DUT.u_command_queue.bind_now | `ACTIVITY_DUT.u_command_queue.free_valid)
  `ACTIVITY_BUSY(result_write, "u_result_queue", "write", `ACTIVITY_DUT.u_result_queue.write)
  `ACTIVITY_BUSY(result_word, "u_result_queue", "port holds a word", `ACTIVITY_DUT.u_result_queue.result_valid)
  `ACTIVITY_BUSY(result_any, "u_result_queue", "reserve, write or word",
                 `ACTIVITY_DUT.u_result_queue.reserve | `ACTIVITY_DUT.u_result_queue.write
                 | `ACTIVITY_DUT.u_result_queue.result_valid)
  `ACTIVITY_BUSY(writer_take, "u_sample_writer", "beat taken", `ACTIVITY_DUT.u_sample_writer.take)
  `ACTIVITY_BUSY(writer_write, "u_sample_writer", "macro write", |`ACTIVITY_DUT.u_sample_writer.write_enable)
  `ACTIVITY_BUSY(launch_read, "u_broadcast_launch", "replay read", |`ACTIVITY_DUT.u_broadcast_launch.read_enable)
  `ACTIVITY_BUSY(launch_valid, "u_broadcast_launch", "valid beat launched", `ACTIVITY_DUT.broadcast[40])
  `ACTIVITY_BUSY(launch_side, "u_broadcast_launch", "control or side nibble", |`ACTIVITY_DUT.broadcast[47:41])

  // CORRELATORS
  `define ACTIVITY_CORRELATOR(id, unit, path) \
    `ACTIVITY_BUSY(id``_pass, unit, "pass_active", path.pass_active) \
    `ACTIVITY_BUSY(id``_valid, unit, "bus_valid", path.bus_valid) \
    `ACTIVITY_BUSY(id``_sums, unit, "sums gate (valid_sum | window_turn)", \
                   path.taps.valid_sum | path.taps.window_turn) \
    `ACTIVITY_BUSY(id``_held, unit, "held gate (hold_load)", path.taps.hold_load) \
    `ACTIVITY_BUSY(id``_dump, unit, "dump pending", path.surface.dump_pending) \
    `ACTIVITY_BUSY(id``_dump_access, unit, "dump read or write", path.surface.dump_read | path.surface.dump_write) \
    `ACTIVITY_BUSY(id``_sweep, unit, "sweep active", path.surface.sweep_active) \
    `ACTIVITY_BUSY(id``_sweep_read, unit, "sweep read", |path.surface.sweep_read) \
    `ACTIVITY_BUSY(id``_point, unit, "point on slot", path.return_out[53])

  `ACTIVITY_CORRELATOR(correlator_0, "u_correlator_0", `ACTIVITY_DUT.u_correlator_0)
  `ACTIVITY_CORRELATOR(correlator_1, "u_correlator_1", `ACTIVITY_DUT.u_correlator_1)
  `ACTIVITY_CORRELATOR(correlator_2, "u_correlator_2", `ACTIVITY_DUT.u_correlator_2)
  `ACTIVITY_CORRELATOR(correlator_3, "u_correlator_3", `ACTIVITY_DUT.u_correlator_3)

  // SHAPE TABLE DISCARDS
  // A table word is used when a lane in use takes it as an operand whose partner is not
  // forced to zero. Words latched for the next tap are always used. The operand stage sees
  // the word read two edges before.
  logic [1:0] lane_counts;
  logic [1:0] lane_values;
  logic [1:0] lane_slopes;
  logic       table_beat;
  logic       table_latch;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic [3:0] x;
    logic [3:0] y;
    logic       used;

    assign x = k == 0 ? `ACTIVITY_DUT.u_fitter.operand.x0 : `ACTIVITY_DUT.u_fitter.operand.x1;
    assign y = k == 0 ? `ACTIVITY_DUT.u_fitter.operand.y0 : `ACTIVITY_DUT.u_fitter.operand.y1;
    assign used = k == 0 ? `ACTIVITY_DUT.u_fitter.operand.use0 : `ACTIVITY_DUT.u_fitter.operand.use1;
    assign lane_counts[k] = used && x != `ACTIVITY_DUT.u_fitter.X_ZERO && y != `ACTIVITY_DUT.u_fitter.Y_ZERO;
    assign lane_values[k] = x == `ACTIVITY_DUT.u_fitter.X_LOW || x == `ACTIVITY_DUT.u_fitter.X_HIGH
                            || x == `ACTIVITY_DUT.u_fitter.X_VAL || y == `ACTIVITY_DUT.u_fitter.Y_VAL;
    assign lane_slopes[k] = x == `ACTIVITY_DUT.u_fitter.X_SLP || x == `ACTIVITY_DUT.u_fitter.X_SLOPE_LOW
                            || x == `ACTIVITY_DUT.u_fitter.X_SLOPE_HIGH || y == `ACTIVITY_DUT.u_fitter.Y_LOW
                            || y == `ACTIVITY_DUT.u_fitter.Y_HIGH || y == `ACTIVITY_DUT.u_fitter.Y_SLP;
  end

  assign table_beat = `ACTIVITY_DUT.u_fitter.operand.table_read && `ACTIVITY_DUT.u_fitter.operand.beat;
  assign table_latch = `ACTIVITY_DUT.u_fitter.operand.table_read && `ACTIVITY_DUT.u_fitter.operand.latch;

  `ACTIVITY_BUSY(fitter_table_words, "u_fitter", "table words at the operand stage", table_beat | table_latch)

  // MACROS
  `define ACTIVITY_MEMORY(id, name, macro, discards, dropped) \
    activity_memory #(.NAME(name), .DISCARDS(discards)) id (.clk(clk), .counting(counting), .live(live), \
      .enable(macro.enable), .write(macro.write), .addr(macro.addr), .discard(dropped));

  `ACTIVITY_MEMORY(sample_0, "g_sample_sram[0].u_sram", `ACTIVITY_DUT.g_sample_sram[0].u_sram, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(sample_1, "g_sample_sram[1].u_sram", `ACTIVITY_DUT.g_sample_sram[1].u_sram, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(sample_2, "g_sample_sram[2].u_sram", `ACTIVITY_DUT.g_sample_sram[2].u_sram, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(sample_3, "g_sample_sram[3].u_sram", `ACTIVITY_DUT.g_sample_sram[3].u_sram, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(values, "u_fitter.u_values", `ACTIVITY_DUT.u_fitter.u_values, 1'b1,
                   table_beat && (lane_counts & lane_values) == 2'b00)
  `ACTIVITY_MEMORY(slopes, "u_fitter.u_slopes", `ACTIVITY_DUT.u_fitter.u_slopes, 1'b1,
                   table_beat && (lane_counts & lane_slopes) == 2'b00)
  `ACTIVITY_MEMORY(surface_0_0, "u_correlator_0.surface.macros[0].surface",
                   `ACTIVITY_DUT.u_correlator_0.surface.macros[0].surface, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(surface_0_1, "u_correlator_0.surface.macros[1].surface",
                   `ACTIVITY_DUT.u_correlator_0.surface.macros[1].surface, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(surface_1_0, "u_correlator_1.surface.macros[0].surface",
                   `ACTIVITY_DUT.u_correlator_1.surface.macros[0].surface, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(surface_1_1, "u_correlator_1.surface.macros[1].surface",
                   `ACTIVITY_DUT.u_correlator_1.surface.macros[1].surface, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(surface_2_0, "u_correlator_2.surface.macros[0].surface",
                   `ACTIVITY_DUT.u_correlator_2.surface.macros[0].surface, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(surface_2_1, "u_correlator_2.surface.macros[1].surface",
                   `ACTIVITY_DUT.u_correlator_2.surface.macros[1].surface, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(surface_3_0, "u_correlator_3.surface.macros[0].surface",
                   `ACTIVITY_DUT.u_correlator_3.surface.macros[0].surface, 1'b0, 1'b0)
  `ACTIVITY_MEMORY(surface_3_1, "u_correlator_3.surface.macros[1].surface",
                   `ACTIVITY_DUT.u_correlator_3.surface.macros[1].surface, 1'b0, 1'b0)

  // BUSES
  // The broadcast is passed through unchanged, so every hop carries what enters correlator 0.
  `define ACTIVITY_TOGGLES(id, bus, field, width, word, flag) \
    activity_toggles #(.BUS(bus), .FIELD(field), .WIDTH(width)) id (.clk(clk), .counting(counting), \
      .live(live), .value(word), .busy(flag));

  logic [47:0] broadcast;
  assign broadcast = `ACTIVITY_DUT.u_correlator_0.broadcast_in;

  `ACTIVITY_TOGGLES(broadcast_samples, "broadcast", "samples 31:0", 32, broadcast[31:0], broadcast[40])
  `ACTIVITY_TOGGLES(broadcast_replica, "broadcast", "replica 39:32", 8, broadcast[39:32], broadcast[40])
  `ACTIVITY_TOGGLES(broadcast_control, "broadcast", "control 43:40", 4, broadcast[43:40], broadcast[40])
  `ACTIVITY_TOGGLES(broadcast_side, "broadcast", "side 47:44", 4, broadcast[47:44], broadcast[40])
  `ACTIVITY_TOGGLES(broadcast_all, "broadcast", "all 47:0", 48, broadcast, broadcast[40])

  `define ACTIVITY_SLOT(id, bus, path) \
    `ACTIVITY_TOGGLES(id, bus, "own slot 55:0", 56, path.return_out[55:0], path.return_out[53])

  `ACTIVITY_SLOT(slot_0, "u_correlator_0.return_out", `ACTIVITY_DUT.u_correlator_0)
  `ACTIVITY_SLOT(slot_1, "u_correlator_1.return_out", `ACTIVITY_DUT.u_correlator_1)
  `ACTIVITY_SLOT(slot_2, "u_correlator_2.return_out", `ACTIVITY_DUT.u_correlator_2)
  `ACTIVITY_SLOT(slot_3, "u_correlator_3.return_out", `ACTIVITY_DUT.u_correlator_3)

  // Between instances only the slots of the correlators further out are driven
  logic [223:0] return_top;
  logic [167:0] return_hop1;
  logic [111:0] return_hop2;
  logic [55:0]  return_hop3;

  assign return_top = `ACTIVITY_DUT.return_bus;
  assign return_hop1 = `ACTIVITY_DUT.u_correlator_0.return_in;
  assign return_hop2 = `ACTIVITY_DUT.u_correlator_1.return_in[111:0];
  assign return_hop3 = `ACTIVITY_DUT.u_correlator_2.return_in[55:0];

  `ACTIVITY_TOGGLES(return_0, "return_bus, u_correlator_0 to top", "slots 0-3", 224, return_top,
                    return_top[53] | return_top[109] | return_top[165] | return_top[221])
  `ACTIVITY_TOGGLES(return_1, "u_correlator_0.return_in", "slots 1-3", 168, return_hop1,
                    return_hop1[53] | return_hop1[109] | return_hop1[165])
  `ACTIVITY_TOGGLES(return_2, "u_correlator_1.return_in", "slots 2-3", 112, return_hop2,
                    return_hop2[53] | return_hop2[109])
  `ACTIVITY_TOGGLES(return_3, "u_correlator_2.return_in", "slot 3", 56, return_hop3, return_hop3[53])

endmodule
