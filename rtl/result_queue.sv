// Results of four jobs, reserved at each job's first pass and sent as two consecutive words.
module result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reserve,
  output logic        can_reserve,
  input  logic        write,
  input  logic [3:0]  chan,
  input  logic        multipath,
  input  logic        direct,
  input  logic        fitted,
  input  logic [3:0]  exponent,
  input  logic [25:0] code,
  input  logic [19:0] dopp,
  input  logic [11:0] a1_re,
  input  logic [11:0] a1_im,
  input  logic [11:0] a2_re,
  input  logic [11:0] a2_im,
  input  logic [7:0]  delay,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data
);

  localparam int JOBS = 4;

  typedef struct packed {
    logic [3:0]  exponent;
    logic [7:0]  delay;
    logic [11:0] a2_im;
    logic [11:0] a2_re;
    logic [11:0] a1_im;
    logic [11:0] a1_re;
    logic [19:0] dopp;
    logic [25:0] code;
    logic        fitted;
    logic        direct;
    logic        multipath;
    logic [3:0]  chan;
  } result_t;

  result_t    job [JOBS];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] stored;
  logic [2:0] occupancy;                      // reserved or stored
  logic       word_one;                       // the port holds word 1
  logic       take;
  logic       pop;
  logic       load;
  result_t    head;

  assign take = result_valid & result_ready;
  assign pop = take & word_one;
  assign can_reserve = occupancy != 3'(JOBS);

  // STORAGE
  for (genvar j = 0; j < JOBS; j++) begin : g_job
    logic job_clk;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write && write_pointer == 2'(j)),
      .test_mode (test_mode),
      .clk_gated (job_clk)
    );

    result_t job_fields;

    always_ff @(posedge job_clk) begin
      job_fields <= {exponent, delay, a2_im, a2_re, a1_im, a1_re, dopp, code, fitted, direct, multipath, chan};
    end

    assign job[j] = job_fields;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      occupancy <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      stored <= stored + 3'(write) - 3'(pop);
      occupancy <= occupancy + 3'(reserve) - 3'(pop);
    end
  end

  // OUTPUT PORT
  // Word 1 is loaded only as word 0 leaves, so the two words of a job are always consecutive.
  // The next word is chosen from registers alone, and result_ready only enables the load.
  assign head = job[read_pointer + 2'(result_valid & word_one)];
  assign load = !result_valid || result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      word_one <= 1'b0;
    end else if (load) begin
      if (result_valid && !word_one) begin
        word_one <= 1'b1;
      end else begin
        result_valid <= stored > 3'(result_valid);
        word_one <= 1'b0;
      end
    end
  end

  // With no word offered and none stored, the head's word 0 changes only when a reset
  // moves the read pointer, so the port register then loads once after the reset.
  logic refresh;
  logic port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh <= 1'b1;
    end else begin
      refresh <= 1'b0;
    end
  end

  clock_gate port_gate (
    .clk       (clk),
    .enable    (result_valid || stored != 3'd0 || refresh),
    .test_mode (test_mode),
    .clk_gated (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (load) begin
      if (result_valid && !word_one) begin
        result_data <= {head.delay, head.a2_im, head.a2_re, head.a1_im, head.a1_re, 4'd1, head.chan};
      end else begin
        result_data <= {6'd0, head.exponent, head.dopp, head.code, head.fitted, head.direct, head.multipath, 1'b0, head.chan};
      end
    end
  end

endmodule
