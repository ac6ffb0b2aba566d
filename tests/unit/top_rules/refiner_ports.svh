logic        clk = 1'b0;
logic        rst_n = 1'b1;
logic        sample_valid = 1'b0;
logic        sample_ready;
logic [31:0] sample_data = '0;
logic        command_valid = 1'b0;
logic        command_ready;
logic [63:0] command_data = '0;
logic        result_valid;
logic [63:0] result_data;
logic        ring_clk = 1'b0;
logic        ring_rst_n = 1'b1;
logic        ring_in_valid = 1'b0;
logic        ring_in_ready;
logic [7:0]  ring_in_data = '0;
logic        ring_out_valid;
logic [7:0]  ring_out_data;
logic [19:0] scan_out;

refiner dut (
  .clk            (clk),
  .rst_n          (rst_n),
  .sample_valid   (sample_valid),
  .sample_ready   (sample_ready),
  .sample_data    (sample_data),
  .command_valid  (command_valid),
  .command_ready  (command_ready),
  .command_data   (command_data),
  .result_valid   (result_valid),
  .result_ready   (1'b1),
  .result_data    (result_data),
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .ring_in_valid  (ring_in_valid),
  .ring_in_ready  (ring_in_ready),
  .ring_in_data   (ring_in_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .scan_en        (1'b0),
  .test_mode      (1'b0),
  .scan_in        (20'd0),
  .scan_out       (scan_out)
);
