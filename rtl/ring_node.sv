// Ring node: forwards each byte one cycle later and serves its registers.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        reg_write,     // one cycle, while byte 3 of a write frame to this node passes
  output logic [7:0]  reg_addr,      // valid from byte 2 to byte 4 of a frame to this node
  output logic [15:0] reg_wdata,     // valid with reg_write
  input  logic [15:0] reg_rdata,     // read data at reg_addr, needed from byte 2 on
  input  logic [3:0]  reg_status     // status bits ORed into byte 4 of a frame to this node, with bit 0
);

  logic [2:0] byte_index;
  logic       selected;     // current frame names this node
  logic       write_frame;
  logic [7:0] data_high;
  logic       reading;
  logic [7:0] forwarded;

  // BYTE COUNT
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 3'd0;
    end else if (in_valid) begin
      if (byte_index == 3'd4) begin
        byte_index <= 3'd0;
      end else begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // HEADER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      selected <= 1'b0;
      write_frame <= 1'b0;
    end else if (in_valid && byte_index == 3'd0) begin
      selected <= in_data[2:0] == node_id;
      write_frame <= in_data[7];
    end
  end

  // ADDRESS AND WRITE DATA
  always_ff @(posedge ring_clk) begin
    if (in_valid && byte_index == 3'd1) begin
      reg_addr <= in_data;
    end
    if (in_valid && byte_index == 3'd2) begin
      data_high <= in_data;
    end
  end

  assign reg_write = in_valid && selected && write_frame && byte_index == 3'd3;
  assign reg_wdata = {data_high, in_data};

  // OUTPUT BYTE
  assign reading = selected && !write_frame;

  always_comb begin
    forwarded = in_data;
    if (reading && byte_index == 3'd2) begin
      forwarded = reg_rdata[15:8];
    end
    if (reading && byte_index == 3'd3) begin
      forwarded = reg_rdata[7:0];
    end
    if (selected && byte_index == 3'd4) begin
      forwarded = in_data | {4'b0000, reg_status | 4'b0001};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= forwarded;
  end

endmodule
