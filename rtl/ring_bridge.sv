// Ring node 0: holds each frame while its clk-domain writes cross, then sends it on.
module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // synchronized ring reset
  input  logic        clk,
  input  logic        rst_n,            // synchronized clk reset
  input  logic        table_rst_n,      // copy of rst_n asserted on a clk edge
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

  typedef enum logic [2:0] {
    START,
    COLLECT,
    EXECUTE,
    SEND,
    STORE
  } phase_t;

  // RING DOMAIN
  phase_t      phase;
  logic [2:0]  byte_index;
  logic [7:0]  frame [5];              // byte 0 in frame[0] once collected
  logic [8:0]  shape_pointer;          // SHAPE_ADDR
  logic [15:0] shape_low;              // SHAPE_LO
  logic [8:0]  request_pointer;        // copies held for the clk side
  logic [15:0] request_low;
  logic [15:0] request_high;
  logic        request;
  logic [1:0]  request_age;            // ring cycles since the request rose, up to 2
  logic        taken;                  // the clk side acknowledged the held frame
  logic        write_out;              // a clk-domain write is being sent on
  logic        shape_out;              // of SHAPE_HI
  logic        store;                  // a done shape word waits to be written
  logic        acknowledge_seen;
  logic        clk_awake_seen;
  logic        stored_seen;
  logic        stopped_seen;
  logic        stopped_clk;

  logic        accept;
  logic        fifth_byte;
  logic        incoming_crossing;
  logic        for_node_zero;
  logic        write_frame;
  logic [7:0]  address;
  logic        crossing;
  logic        asleep;
  logic        finish;
  logic        raise;
  logic        load_read;
  logic [3:0]  status;
  logic [15:0] read_data;
  logic        status_byte;
  logic [3:0]  write_status;
  logic        store_word;

  // CLK DOMAIN
  logic        request_seen;
  logic        clk_awake;
  logic        acknowledge;
  logic        refused;
  logic [15:0] response;
  logic        store_seen;
  logic        stored;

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

  sync_bit #(.RESET_VALUE(1'b0)) store_sync (
    .clk      (clk),
    .rst_n    (table_rst_n),
    .data_in  (store),
    .data_out (store_seen)
  );

  sync_bit #(.RESET_VALUE(1'b1)) stored_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (stored),
    .data_out (stored_seen)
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
  // The frame is decoded twice: from the bytes in arrival, on the edge that takes the fifth
  // byte, and from the held frame after it.
  assign accept = ring_in_valid && ring_in_ready;
  assign fifth_byte = phase == COLLECT && accept && byte_index == 3'd4;
  assign incoming_crossing = frame[1][2:0] == 3'd0
                          && (frame[2] == ADDRESS_CONTROL
                              || frame[2] == ADDRESS_PIVOT
                              || (frame[1][7] && frame[2] == ADDRESS_SHAPE_HI));

  assign for_node_zero = frame[0][2:0] == 3'd0;
  assign write_frame = frame[0][7];
  assign address = frame[1];
  assign crossing = address == ADDRESS_CONTROL
                 || address == ADDRESS_PIVOT
                 || (write_frame && address == ADDRESS_SHAPE_HI);

  // While the request is high, a clk reset keeps the clk side asleep until the request falls.
  // Two ring cycles after the rise, an asleep clk side as seen through the synchronizer is
  // therefore one that was reset while node 0 held the frame, and never takes it.
  assign asleep = request && request_age == 2'd2 && !clk_awake_seen;

  // EXECUTION
  always_comb begin
    finish = 1'b0;
    raise = 1'b0;
    load_read = 1'b0;
    status = 4'b0000;
    read_data = 16'h0000;

    if (fifth_byte && incoming_crossing && !acknowledge_seen) begin
      raise = 1'b1;
    end

    if (phase == EXECUTE) begin
      if (!for_node_zero) begin
        finish = 1'b1;
      end else if (crossing) begin
        if (!request) begin
          raise = !acknowledge_seen;
        end else if (acknowledge_seen) begin
          finish = 1'b1;
          status = write_frame ? 4'b0000 : STATUS_DONE;
          load_read = !write_frame;
          read_data = response;
        end else if (asleep) begin
          finish = 1'b1;
          status = write_frame ? 4'b0000 : STATUS_IN_RESET;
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

  // STATUS OF A CLK-DOMAIN WRITE
  // It is fixed as the status byte leaves, so that a clk reset that starts more than two
  // ring_clk cycles before then refuses the write (clk_awake reaches this side through two
  // synchronizer stages). refused has no reset and is written only by a take, so it is stable here.
  assign status_byte = phase == SEND && byte_index == 3'd4;
  assign store_word = status_byte && shape_out && write_status == STATUS_DONE;

  always_comb begin
    if (!taken || !clk_awake_seen) begin
      write_status = STATUS_IN_RESET;
    end else if (refused) begin
      write_status = STATUS_BUSY;
    end else begin
      write_status = STATUS_DONE;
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
      request_age <= 2'd0;
      taken <= 1'b0;
      write_out <= 1'b0;
      shape_out <= 1'b0;
      store <= 1'b0;
    end else begin
      ring_next_valid <= phase == SEND;

      if (raise) begin
        request <= 1'b1;
        request_age <= 2'd0;
      end else if (request_age != 2'd2) begin
        request_age <= request_age + 2'd1;
      end

      case (phase)
        START: begin
          phase <= COLLECT;
          ring_in_ready <= 1'b1;
        end
        COLLECT: begin
          if (accept) begin
            byte_index <= byte_index + 3'd1;
          end
          if (fifth_byte) begin
            byte_index <= 3'd0;
            phase <= EXECUTE;
            ring_in_ready <= 1'b0;
          end
        end
        EXECUTE: begin
          if (finish) begin
            taken <= acknowledge_seen;
            write_out <= for_node_zero && crossing && write_frame;
            shape_out <= for_node_zero && write_frame && address == ADDRESS_SHAPE_HI;
            phase <= SEND;
          end
        end
        SEND: begin
          byte_index <= byte_index + 3'd1;
          if (status_byte) begin
            byte_index <= 3'd0;
            request <= 1'b0;
            if (store_word) begin
              store <= 1'b1;
              phase <= STORE;
            end else begin
              phase <= COLLECT;
              ring_in_ready <= 1'b1;
            end
          end
        end
        STORE: begin
          if (stored_seen) begin
            store <= 1'b0;
          end
          if (!store && !stored_seen) begin
            phase <= COLLECT;
            ring_in_ready <= 1'b1;
          end
        end
        default: begin
          phase <= START;
        end
      endcase
    end
  end

  // SHAPE_ADDR AND SHAPE_LO
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shape_pointer <= 9'd0;
      shape_low <= 16'h0000;
    end else begin
      if (finish && for_node_zero && write_frame && address == ADDRESS_SHAPE_ADDR) begin
        shape_pointer <= {frame[2][0], frame[3]};
      end
      if (finish && for_node_zero && write_frame && address == ADDRESS_SHAPE_LO) begin
        shape_low <= {frame[2], frame[3]};
      end
      if (store_word) begin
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
    if (status_byte && write_out) begin
      ring_next_data <= frame[0] | {4'b0000, write_status};
    end
  end

  // A ring reset drops the request while the clk side may still see it high for two cycles.
  // The frame buffer has no reset and refills only after the reset, and the shape pointer
  // and word are passed on as unreset copies for the same reason.
  always_ff @(posedge ring_clk) begin
    if (raise) begin
      request_pointer <= shape_pointer;
      request_low <= shape_low;
    end
    if (finish) begin
      request_high <= {frame[2], frame[3]};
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_awake <= 1'b0;
      acknowledge <= 1'b0;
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
  // acknowledge. Neither has a reset, so a clk reset can't change them while it reads.
  always_ff @(posedge clk) begin
    if (take) begin
      refused <= shape_request && !shape_allowed;
      response <= clk_address == ADDRESS_CONTROL ? {mp_threshold, 7'd0, fit_enable} : pivot;
    end
  end

  // SHAPE WORD STORE
  // A shape write checked as allowed is stored only after its status has left as done. The
  // fitter stays disabled and stopped until then, because only node 0 writes CONTROL and a
  // clk reset clears the enable. A store cut by a clk reset is repeated after it.
  // stored rises on the edge at which the macro takes the word, so that a reset asserted on
  // an earlier edge can't show node 0 a stored word that was never written.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      stored <= 1'b0;
      shape_write <= 1'b0;
    end else begin
      stored <= store_seen && (stored || shape_write);
      shape_write <= store_seen && !stored && !shape_write;
    end
  end

  assign shape_table = request_pointer[8];
  assign shape_addr = request_pointer[7:0];
  assign shape_data = {request_high, request_low};

endmodule
