// Ring node 0: holds each frame while its clk-domain writes cross, then sends it on.
module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // synchronized ring reset
  input  logic        clk,
  input  logic        rst_n,            // synchronized clk reset
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_next_valid,  // to correlator 0
  output logic [7:0]  ring_next_data,
  // clk domain
  output logic        fit_enable,
  output logic [7:0]  mp_threshold,
  output logic [15:0] pivot,
  input  logic        fitter_stopped,
  output logic        shape_write,
  output logic        shape_table,      // 0 value, 1 slope
  output logic [7:0]  shape_addr,
  output logic [31:0] shape_data
);

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SHAPE_ADDR = 8'h03;
  localparam logic [7:0] ADDRESS_SHAPE_LO = 8'h04;
  localparam logic [7:0] ADDRESS_SHAPE_HI = 8'h05;
  localparam logic [7:0] ADDRESS_PIVOT = 8'h06;

  // STATUS BITS
  localparam logic [3:0] STATUS_DONE = 4'b0001;
  localparam logic [3:0] STATUS_BUSY = 4'b0010;
  localparam logic [3:0] STATUS_IN_RESET = 4'b0100;
  localparam logic [3:0] STATUS_NO_REGISTER = 4'b1000;

  typedef enum logic [1:0] {
    START,
    COLLECT,
    EXECUTE,
    SEND
  } phase_t;

  // RING DOMAIN
  phase_t      phase;
  logic [2:0]  byte_index;
  logic [7:0]  frame [5];              // byte 0 in frame[0] once collected
  logic [8:0]  shape_pointer;          // SHAPE_ADDR
  logic [15:0] shape_low;              // SHAPE_LO
  logic [8:0]  request_pointer;        // copies held for the clk side
  logic [15:0] request_low;
  logic        request;
  logic        clk_write_sent;         // node 0 sends a frame that wrote the clk domain
  logic        acknowledge_seen;
  logic        clk_awake_seen;
  logic        stopped_seen;
  logic        stopped_clk;

  logic        accept;
  logic        for_node_zero;
  logic        write_frame;
  logic [7:0]  address;
  logic        crossing;
  logic        finish;
  logic        raise;
  logic        load_read;
  logic [3:0]  status;
  logic [15:0] read_data;

  // CLK DOMAIN
  logic        request_seen;
  logic        clk_awake;
  logic        acknowledge;
  logic        refused;
  logic [15:0] response;

  logic        take;
  logic        clk_write;
  logic [7:0]  clk_address;
  logic        shape_request;
  logic        shape_allowed;

  // SYNCHRONIZERS
  // Request and acknowledge reset to 1 on the receiving side, so that after its own reset a
  // side waits to see the other's signal low and never takes a stale one for a new one.
  sync_bit #(.RESET_VALUE(1'b1)) request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_bit #(.RESET_VALUE(1'b1)) acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit #(.RESET_VALUE(1'b0)) awake_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (clk_awake),
    .data_out (clk_awake_seen)
  );

  // The fitter's stopped flag is a gate output, so it is registered in clk
  // before it crosses, to keep glitches out of the synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_clk <= 1'b1;
    end else begin
      stopped_clk <= fitter_stopped;
    end
  end

  sync_bit #(.RESET_VALUE(1'b0)) stopped_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (stopped_clk),
    .data_out (stopped_seen)
  );

  // FRAME DECODE
  assign accept = ring_in_valid && ring_in_ready;
  assign for_node_zero = frame[0][2:0] == 3'd0;
  assign write_frame = frame[0][7];
  assign address = frame[1];
  assign crossing = address == ADDRESS_CONTROL
                 || address == ADDRESS_PIVOT
                 || (write_frame && address == ADDRESS_SHAPE_HI);

  // EXECUTION
  // A clk reset seen before the status byte leaves turns a clk-domain write into a refusal,
  // even after its acknowledge, because the reset may already have undone the write.
  always_comb begin
    finish = 1'b0;
    raise = 1'b0;
    load_read = 1'b0;
    status = 4'b0000;
    read_data = 16'h0000;

    if (phase == EXECUTE) begin
      if (!for_node_zero) begin
        finish = 1'b1;
      end else if (crossing) begin
        if (!clk_awake_seen) begin
          finish = 1'b1;
          status = STATUS_IN_RESET;
        end else if (request && acknowledge_seen) begin
          finish = 1'b1;
          status = refused ? STATUS_BUSY : STATUS_DONE;
          load_read = !write_frame;
          read_data = response;
        end else if (!request && !acknowledge_seen) begin
          raise = 1'b1;
        end
      end else begin
        finish = 1'b1;
        status = STATUS_DONE;
        load_read = !write_frame;
        case (address)
          ADDRESS_ID: read_data = 16'h0000;
          ADDRESS_STATUS: read_data = {14'd0, !clk_awake_seen, stopped_seen};
          ADDRESS_SHAPE_ADDR: read_data = {7'd0, shape_pointer};
          ADDRESS_SHAPE_LO: read_data = shape_low;
          ADDRESS_SHAPE_HI: read_data = 16'h0000;
          default: status = STATUS_DONE | STATUS_NO_REGISTER;
        endcase
      end
    end
  end

  // FRAME CONTROL
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      phase <= START;
      byte_index <= 3'd0;
      ring_in_ready <= 1'b0;
      ring_next_valid <= 1'b0;
      request <= 1'b0;
      clk_write_sent <= 1'b0;
    end else begin
      ring_next_valid <= phase == SEND;

      case (phase)
        START: begin
          phase <= COLLECT;
          ring_in_ready <= 1'b1;
        end
        COLLECT: begin
          if (accept) begin
            byte_index <= byte_index + 3'd1;
          end
          if (accept && byte_index == 3'd4) begin
            byte_index <= 3'd0;
            phase <= EXECUTE;
            ring_in_ready <= 1'b0;
          end
        end
        EXECUTE: begin
          if (raise) begin
            request <= 1'b1;
          end
          if (finish) begin
            request <= 1'b0;
            clk_write_sent <= for_node_zero && crossing && write_frame;
            phase <= SEND;
          end
        end
        SEND: begin
          byte_index <= byte_index + 3'd1;
          if (byte_index == 3'd4) begin
            byte_index <= 3'd0;
            phase <= COLLECT;
            ring_in_ready <= 1'b1;
            clk_write_sent <= 1'b0;
          end
        end
      endcase
    end
  end

  // SHAPE_ADDR AND SHAPE_LO
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shape_pointer <= 9'd0;
      shape_low <= 16'h0000;
    end else if (finish && for_node_zero && write_frame) begin
      if (address == ADDRESS_SHAPE_ADDR) begin
        shape_pointer <= {frame[2][0], frame[3]};
      end
      if (address == ADDRESS_SHAPE_LO) begin
        shape_low <= {frame[2], frame[3]};
      end
      if (address == ADDRESS_SHAPE_HI && status == STATUS_DONE) begin
        shape_pointer[7:0] <= shape_pointer[7:0] + 8'd1;
      end
    end
  end

  // FRAME BUFFER
  always_ff @(posedge ring_clk) begin
    if (accept || phase == SEND) begin
      frame[0] <= frame[1];
      frame[1] <= frame[2];
      frame[2] <= frame[3];
      frame[3] <= frame[4];
      frame[4] <= ring_in_data;
    end
    if (load_read) begin
      frame[2] <= read_data[15:8];
      frame[3] <= read_data[7:0];
    end
    if (finish) begin
      frame[4] <= frame[4] | {4'b0000, status};
    end
    ring_next_data <= frame[0];
    if (clk_write_sent && byte_index == 3'd4 && !clk_awake_seen) begin
      ring_next_data <= {frame[0][7:3], STATUS_IN_RESET[2:0]};
    end
  end

  // A ring reset drops the request while the clk side may still see it high for two cycles.
  // The frame buffer has no reset and refills only after the reset, and the shape pointer
  // and low half are passed on as unreset copies for the same reason.
  always_ff @(posedge ring_clk) begin
    if (raise) begin
      request_pointer <= shape_pointer;
      request_low <= shape_low;
    end
  end

  // CLK SIDE OF THE HANDSHAKE
  // Reads of CONTROL and PIVOT cross by the handshake as well, so the ring side keeps no
  // shadow copies. The clk side decodes the held frame directly.
  // After its reset the clk side stays asleep until it has seen the request low, and the
  // ring side takes a sleeping clk side as in reset. A reset too short for the ring
  // synchronizer then still aborts the request instead of deadlocking.
  assign clk_write = frame[0][7];
  assign clk_address = frame[1];
  assign take = request_seen && clk_awake && !acknowledge;
  assign shape_request = clk_write && clk_address == ADDRESS_SHAPE_HI;
  assign shape_allowed = !fit_enable && fitter_stopped;

  // A shape write is decided and done in one cycle. The fitter starts only while enabled,
  // so it can't start under a write.
  assign shape_write = take && shape_request && shape_allowed;
  assign shape_table = request_pointer[8];
  assign shape_addr = request_pointer[7:0];
  assign shape_data = {frame[2], frame[3], request_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_awake <= 1'b0;
      acknowledge <= 1'b0;
      refused <= 1'b0;
      fit_enable <= 1'b0;
      mp_threshold <= 8'h00;
      pivot <= 16'h0100;
    end else begin
      if (!request_seen) begin
        clk_awake <= 1'b1;
        acknowledge <= 1'b0;
      end
      if (take) begin
        acknowledge <= 1'b1;
        refused <= shape_request && !shape_allowed;
      end
      if (take && clk_write && clk_address == ADDRESS_CONTROL) begin
        fit_enable <= frame[3][0];
        mp_threshold <= frame[2];
      end
      if (take && clk_write && clk_address == ADDRESS_PIVOT) begin
        pivot <= {frame[2], frame[3]};
      end
    end
  end

  // The ring side samples refused and the read data unsynchronized once it has seen the
  // acknowledge. The read data has no reset to keep a clk reset from changing it then.
  always_ff @(posedge clk) begin
    if (take) begin
      response <= clk_address == ADDRESS_CONTROL ? {mp_threshold, 7'd0, fit_enable} : pivot;
    end
  end

endmodule
