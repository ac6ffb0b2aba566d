// Serial divider of the fit engine: normalized reciprocals, delay steps and the Doppler step.
module fitter_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_reciprocal,
  input  logic               load_denominator,
  input  logic               load_numerator,
  input  logic [1:0]         kind,           // with load_numerator: 0 normalize only, 1 delay step, 2 Doppler step
  input  logic signed [35:0] value,
  output logic               busy,
  output logic [14:0]        mantissa,
  output logic signed [5:0]  exponent,
  output logic [15:0]        denominator,
  output logic signed [15:0] numerator,
  output logic signed [9:0]  quotient
);

  typedef enum logic [2:0] {IDLE, NORMALIZE, PREPARE, DIVIDE, FINISH} state_t;

  function automatic logic [5:0] bit_length(input logic [35:0] x);
    logic [5:0] length;
    length = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (x[b]) begin
        length = 6'(b + 1);
      end
    end
    return length;
  endfunction

  state_t             state;
  logic               reciprocal;
  logic [5:0]         length;
  logic [35:0]        held;
  logic [5:0]         shift;
  logic [16:0]        remainder;
  logic [15:0]        divisor;
  logic [14:0]        low_bits;
  logic [14:0]        partial;
  logic [3:0]         count;
  logic               clamp;
  logic               negative;
  logic [8:0]         limit;
  logic [16:0]        trial;
  logic               clamp_now;
  logic [1:0]         held_kind;

  assign trial = {remainder[15:0], low_bits[14]};

  // LOADS AND SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (load_reciprocal) begin
            state <= value > 36'sd0 ? NORMALIZE : IDLE;
          end else if (load_numerator && kind != 2'd0) begin
            state <= PREPARE;
          end
        end
        NORMALIZE: state <= DIVIDE;
        PREPARE:   state <= (denominator == 16'd0 || clamp_now) ? FINISH : DIVIDE;
        DIVIDE:    state <= count == 4'd1 ? FINISH : DIVIDE;
        default:   state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  // DATAPATH
  logic [15:0] magnitude;
  logic [24:0] dividend;
  logic [35:0] normalized;

  assign magnitude = numerator[15] ? 16'(-numerator) : numerator;
  assign dividend = (held_kind == 2'd2 ? {magnitude, 9'd0} : 25'({magnitude, 5'd0})) + 25'(denominator);
  assign normalized = length > 6'd15 ? held >> (length - 6'd15) : held << (6'd15 - length);

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (load_reciprocal) begin
          reciprocal <= 1'b1;
          held <= value;
          length <= bit_length(value);
          exponent <= value > 36'sd0 ? 6'(6'sd15 - $signed({1'b0, bit_length(value)})) : 6'sd0;
          mantissa <= '0;
        end
        if (load_denominator) begin
          shift <= bit_length(value) > 6'd15 ? bit_length(value) - 6'd15 : 6'd0;
          denominator <= 16'(value >> (bit_length(value) > 6'd15 ? bit_length(value) - 6'd15 : 6'd0));
        end
        if (load_numerator) begin
          reciprocal <= 1'b0;
          if ((value >>> shift) > 36'sd32767) begin
            numerator <= 16'sd32767;
          end else if ((value >>> shift) < -36'sd32768) begin
            numerator <= -16'sd32768;
          end else begin
            numerator <= 16'(value >>> shift);
          end
          limit <= kind == 2'd2 ? 9'd256 : 9'd16;
          held_kind <= kind;
          quotient <= '0;
        end
      end
      NORMALIZE: begin
        divisor <= normalized[15:0];
        remainder <= 17'd16383;
        low_bits <= 15'h7fff;
        count <= 4'd15;
        partial <= '0;
      end
      PREPARE: begin
        negative <= held_kind == 2'd2 ? numerator[15] : ~numerator[15] & (numerator != 16'sd0);
        divisor <= {denominator[14:0], 1'b0};
        if (held_kind == 2'd2) begin
          remainder <= 17'(dividend >> 9);
          low_bits <= {dividend[8:0], 6'd0};
          count <= 4'd9;
        end else begin
          remainder <= 17'(dividend >> 5);
          low_bits <= {dividend[4:0], 10'd0};
          count <= 4'd5;
        end
        partial <= '0;
      end
      DIVIDE: begin
        if (trial >= {1'b0, divisor}) begin
          remainder <= trial - {1'b0, divisor};
          partial <= {partial[13:0], 1'b1};
        end else begin
          remainder <= trial;
          partial <= {partial[13:0], 1'b0};
        end
        low_bits <= {low_bits[13:0], 1'b0};
        count <= count - 4'd1;
      end
      FINISH: begin
        if (reciprocal) begin
          mantissa <= partial;
        end else if (denominator == 16'd0) begin
          quotient <= '0;
        end else if (clamp || 10'(partial) > 10'(limit)) begin
          quotient <= negative ? -10'(limit) : 10'(limit);
        end else begin
          quotient <= negative ? -10'(partial) : 10'(partial);
        end
      end
      default: ;
    endcase
  end

  // The quotient exceeds the bits that the loop produces when the top of the dividend
  // already holds the divisor.
  assign clamp_now = held_kind == 2'd2 ? (dividend >> 9) >= 25'({denominator, 1'b0})
                                       : (dividend >> 5) >= 25'({denominator, 1'b0});

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      clamp <= clamp_now;
    end
  end

endmodule
