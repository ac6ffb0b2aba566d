// Serial divider of the fit engine: normalized reciprocals, delay steps and the Doppler step.
module fitter_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               load_reciprocal,
  input  logic               load_denominator,
  input  logic               load_numerator,
  input  logic [1:0]         kind,           // with load_numerator: 0 normalize only, 1 delay step, 2 Doppler step
  input  logic signed [35:0] value,
  input  logic [5:0]         value_length,   // bits of the value that differ from its sign
  output logic               busy,
  output logic [14:0]        mantissa,
  output logic signed [5:0]  exponent,
  output logic [5:0]         shift,          // of the last denominator
  output logic [15:0]        denominator,
  output logic signed [15:0] numerator,
  output logic signed [9:0]  quotient,
  output logic               doppler_done    // quotient holds a new Doppler step
);

  typedef enum logic [3:0] {
    IDLE, APPLY, ABSOLUTE, ADD, PREPARE, DIVIDE, FINISH
  } state_t;

  typedef enum logic [1:0] {RECIPROCAL, DENOMINATOR, NUMERATOR} load_t;

  state_t             state;
  load_t              load;
  logic               positive;
  logic [5:0]         length;
  logic [35:0]        held;
  logic [15:0]        remainder;
  logic [15:0]        divisor;
  logic [14:0]        low_bits;
  logic [14:0]        partial;
  logic [3:0]         count;
  logic               clamp;
  logic               negative;
  logic [8:0]         limit;                  // clamp of the quotient
  logic [16:0]        trial;
  logic [17:0]        step;
  logic               clamp_now;
  logic [1:0]         held_kind;

  assign limit = held_kind == 2'd2 ? 9'd256 : 9'd16;
  assign trial = {remainder[15:0], low_bits[14]};
  assign step = {1'b0, trial} - {2'b00, divisor};

  // LOADS AND SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (load_reciprocal || load_denominator || load_numerator) begin
            state <= APPLY;
          end
        end
        APPLY: begin
          if (load == RECIPROCAL) begin
            state <= positive ? DIVIDE : IDLE;
          end else if (load == NUMERATOR && held_kind != 2'd0) begin
            state <= ABSOLUTE;
          end else begin
            state <= IDLE;
          end
        end
        ABSOLUTE:  state <= ADD;
        ADD:       state <= PREPARE;
        PREPARE:   state <= (denominator == 16'd0 || clamp_now) ? FINISH : DIVIDE;
        DIVIDE:    state <= count == 4'd1 ? FINISH : DIVIDE;
        default:   state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_done <= 1'b0;
    end else begin
      doppler_done <= state == FINISH && load == NUMERATOR && held_kind == 2'd2;
    end
  end

  // DATAPATH
  // The datapath registers load only while a division runs or a value is taken. The
  // held value and its length are then read in APPLY alone.
  logic datapath_clk;

  clock_gate datapath_gate (
    .clk       (clk),
    .enable    (busy || load_reciprocal || load_denominator || load_numerator),
    .test_mode (test_mode),
    .clk_gated (datapath_clk)
  );

  logic [15:0] magnitude;
  logic [15:0] magnitude_held;
  logic [16:0] dividend;                   // rounding sum above the denominator's low bits
  logic [16:0] sum;
  logic [5:0]  amount;
  logic [15:0] normalized;
  logic        fits;

  // The rounding sum 2^k |N| + D is only needed above bit k, where it is |N| + (D >> k).
  assign magnitude = numerator[15] ? 16'(-numerator) : numerator;

  always_ff @(posedge datapath_clk) begin
    if (state == ABSOLUTE) begin
      magnitude_held <= magnitude;
    end
  end

  assign sum = 17'(magnitude_held) + 17'(held_kind == 2'd2 ? denominator[15:9] : denominator[15:5]);

  // The rounding sum is registered before the clamp test and the first step.
  always_ff @(posedge datapath_clk) begin
    if (state == ADD) begin
      dividend <= sum;
    end
  end

  // One funnel serves every load: a reciprocal takes the top 15 bits below the leading one,
  // a denominator is shifted right until it fits 15 bits, and a numerator takes the
  // denominator's shift. The length of a positive sum is its bit length.
  always_comb begin
    case (load)
      RECIPROCAL:  amount = length;
      DENOMINATOR: amount = length > 6'd15 ? length : 6'd15;
      default:     amount = shift + 6'd15;
    endcase
  end

  assign normalized = 16'($signed({held, 15'd0}) >>> amount);
  assign fits = 7'(length) <= 7'(shift) + 7'd15;

  // A load is held with its bit length, measured beside the word former, and applied in the
  // next cycle, so the shifter and the saturation get a cycle of their own.
  always_ff @(posedge datapath_clk) begin
    case (state)
      IDLE: begin
        held <= value;
        length <= value_length;
        positive <= !value[35] && value != 36'd0;
        if (load_reciprocal) begin
          load <= RECIPROCAL;
        end else if (load_denominator) begin
          load <= DENOMINATOR;
        end else if (load_numerator) begin
          load <= NUMERATOR;
          held_kind <= kind;
          quotient <= '0;
        end
      end
      APPLY: begin
        case (load)
          RECIPROCAL: begin
            exponent <= positive ? 6'(6'sd15 - $signed({1'b0, length})) : 6'sd0;
            mantissa <= '0;
            divisor <= normalized;
            remainder <= 16'd16383;
            low_bits <= 15'h7fff;
            count <= 4'd15;
            partial <= '0;
          end
          DENOMINATOR: begin
            shift <= length > 6'd15 ? length - 6'd15 : 6'd0;
            denominator <= normalized;
          end
          default: begin
            if (!fits) begin
              numerator <= held[35] ? -16'sd32768 : 16'sd32767;
            end else begin
              numerator <= normalized;
            end
          end
        endcase
      end
      PREPARE: begin
        negative <= held_kind == 2'd2 ? numerator[15] : ~numerator[15] & (numerator != 16'sd0);
        divisor <= {denominator[14:0], 1'b0};
        remainder <= dividend[15:0];
        if (held_kind == 2'd2) begin
          low_bits <= {denominator[8:0], 6'd0};
          count <= 4'd9;
        end else begin
          low_bits <= {denominator[4:0], 10'd0};
          count <= 4'd5;
        end
        partial <= '0;
      end
      DIVIDE: begin
        remainder <= step[17] ? trial[15:0] : step[15:0];
        partial <= {partial[13:0], !step[17]};
        low_bits <= {low_bits[13:0], 1'b0};
        count <= count - 4'd1;
      end
      FINISH: begin
        if (load == RECIPROCAL) begin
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
  assign clamp_now = dividend >= {denominator, 1'b0};

  always_ff @(posedge datapath_clk) begin
    if (state == PREPARE) begin
      clamp <= clamp_now;
    end
  end

endmodule
