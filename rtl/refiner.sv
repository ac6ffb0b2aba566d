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
endmodule
