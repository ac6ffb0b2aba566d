// Carrier wipe-off of one beat: each sample is rotated by -(2s + 1) x 22.5 degrees.
module wipeoff (
  input  logic [31:0]      samples,
  input  logic [7:0][2:0]  phase,
  output logic [7:0][4:0]  rotated_i,   // two's complement, within +/-9
  output logic [7:0][4:0]  rotated_q
);

  for (genvar k = 0; k < 8; k++) begin : rotators
    logic [3:0]        code;
    logic signed [2:0] value_i;
    logic signed [2:0] value_q;
    logic signed [2:0] cosine;
    logic signed [2:0] sine;
    logic signed [4:0] product_ic;
    logic signed [4:0] product_qs;
    logic signed [4:0] product_qc;
    logic signed [4:0] product_is;

    assign code = samples[4*k +: 4];

    // Sign-magnitude to +/-1, +/-3
    assign value_i = code[1] ? (code[0] ? -3'sd3 : -3'sd1) : (code[0] ? 3'sd3 : 3'sd1);
    assign value_q = code[3] ? (code[2] ? -3'sd3 : -3'sd1) : (code[2] ? 3'sd3 : 3'sd1);

    always_comb begin
      case (phase[k])
        3'd0: begin
          cosine = 3'sd2;
          sine   = 3'sd1;
        end
        3'd1: begin
          cosine = 3'sd1;
          sine   = 3'sd2;
        end
        3'd2: begin
          cosine = -3'sd1;
          sine   = 3'sd2;
        end
        3'd3: begin
          cosine = -3'sd2;
          sine   = 3'sd1;
        end
        3'd4: begin
          cosine = -3'sd2;
          sine   = -3'sd1;
        end
        3'd5: begin
          cosine = -3'sd1;
          sine   = -3'sd2;
        end
        3'd6: begin
          cosine = 3'sd1;
          sine   = -3'sd2;
        end
        default: begin
          cosine = 3'sd2;
          sine   = -3'sd1;
        end
      endcase
    end

    assign product_ic = 5'(value_i) * 5'(cosine);
    assign product_qs = 5'(value_q) * 5'(sine);
    assign product_qc = 5'(value_q) * 5'(cosine);
    assign product_is = 5'(value_i) * 5'(sine);

    assign rotated_i[k] = product_ic + product_qs;
    assign rotated_q[k] = product_qc - product_is;
  end

endmodule
