// Gauss-Newton fit of a direct path and one echo to the returned surface.
module fitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [9:0]   frame_cycle,
  // the pass that has just ended
  input  logic         fit_start,       // one cycle at frame cycle 0, only after an active pass
  input  logic [3:0]   job_chan,
  input  logic         job_boc,
  input  logic [25:0]  job_start,       // replica start p of that pass, 2^-16 chip
  input  logic [19:0]  job_dopp,
  input  logic [7:0]   job_delay,       // echo delay of the previous fit, 1/8 tap
  input  logic         job_echo,        // job_delay holds a fitted echo
  // sweeps
  output logic         sweep_req,
  output logic [3:0]   sweep_chan,
  input  logic [223:0] points,          // fitter input register, slot j from correlator j
  // node 0 registers
  input  logic         enable,
  input  logic [7:0]   mp_threshold,
  input  logic [15:0]  pivot,
  output logic         stopped,
  input  logic         shape_write,
  input  logic         shape_table,
  input  logic [7:0]   shape_addr,
  input  logic [31:0]  shape_data,
  // update, by frame cycle 896
  output logic         fit_done,
  output logic [25:0]  fit_code,
  output logic [19:0]  fit_dopp,
  output logic [11:0]  fit_a1_re,
  output logic [11:0]  fit_a1_im,
  output logic [11:0]  fit_a2_re,
  output logic [11:0]  fit_a2_im,
  output logic [7:0]   fit_delay,
  output logic         fit_echo,
  output logic         fit_multipath,
  output logic         fit_direct,
  output logic         fit_fitted,
  output logic [3:0]   fit_exponent
);

  import refiner_pkg::*;

  localparam logic [25:0] CODE_MODULUS = 26'(CODE_CHIPS * 65536);

  // INSTRUCTIONS
  typedef enum logic [3:0] {
    WAIT_PEAK, BEAT, PASS, SYNC, WAIT_STORE, WAIT_DOPPLER, FORCE, PIVOT_TEST, SAVE_G,
    SKIP_LATER, SKIP_FIRST, WEAK, LOOP, STEP, MULTIPATH, FINISH
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [7:0] argument;
    logic [3:0] pair_x;           // register pair of the x operands
    logic [3:0] pair_y;
    logic [3:0] x0;
    logic [3:0] y0;
    logic       negate0;
    logic       double0;
    logic [3:0] x1;
    logic [3:0] y1;
    logic       negate1;
    logic       double1;
    logic [2:0] bin;
    logic       first;
    logic       last;
    logic [1:0] value_at;         // pass: 0 tau1, 1 tau2, 2 tap
    logic [1:0] slope_at;
    logic       around_tau2;      // pass: taps around tau2
    logic [1:0] overlap;          // pass: lane needs both delays in range
    logic       paired;           // pass: two reads a tap
    logic       echo_only;        // pass: zero once the echo is dropped
    logic [4:0] destination0;
    logic [4:0] destination1;
    logic       write0;
    logic       write1;
    logic [5:0] shift;
    logic [1:0] variable;         // subtract 0, n_g or n_s from the shift, or add e
    logic       floor_only;
    logic [1:0] exact;            // lane 0 sum to the divider: 1 reciprocal, 2 denominator, 3 numerator
    logic [1:0] quotient_kind;
    logic       test;
    logic       spaced;           // beat: one free cycle behind it for the word former
  } instruction_t;

  // Operands below 42 are register file words, kept in pairs that a beat reads whole.
  localparam logic [6:0] ZERO = 7'd64;
  localparam logic [6:0] VAL = 7'd65;
  localparam logic [6:0] SLP = 7'd66;
  localparam logic [6:0] VAL_PREV = 7'd67;
  localparam logic [6:0] SLP_PREV = 7'd68;
  localparam logic [6:0] ZRE_V = 7'd69;
  localparam logic [6:0] ZIM_V = 7'd70;
  localparam logic [6:0] ZRE_S = 7'd71;
  localparam logic [6:0] ZIM_S = 7'd72;
  localparam logic [6:0] MANT = 7'd73;
  localparam logic [6:0] PIV = 7'd74;
  localparam logic [6:0] MP = 7'd75;
  localparam logic [6:0] C4096 = 7'd76;
  localparam logic [6:0] C16384 = 7'd77;
  localparam logic [6:0] C256 = 7'd78;
  localparam logic [6:0] ROTC = 7'd79;
  localparam logic [6:0] ROTS = 7'd80;
  localparam logic [6:0] NROTS = 7'd81;
  localparam logic [6:0] NUM = 7'd82;
  localparam logic [6:0] DEN = 7'd83;
  localparam logic [6:0] BIN_I = 7'd84;   // to 87
  localparam logic [6:0] BIN_Q = 7'd88;   // to 91
  localparam logic [6:0] MG = 7'd92;

  // Lane 0 writes low halves and lane 1 high halves. Words whose lifetimes never overlap
  // share a half, so the file has as many pairs as one lane has words live at once.
  localparam int PAIRS = 16;
  localparam logic [6:0] B1R = 7'd0;      // b, then B
  localparam logic [6:0] B1I = 7'd1;
  localparam logic [6:0] B2R = 7'd2;
  localparam logic [6:0] B2I = 7'd3;
  localparam logic [6:0] C1R = 7'd4;      // c, then sigma
  localparam logic [6:0] C1I = 7'd5;
  localparam logic [6:0] C2R = 7'd6;
  localparam logic [6:0] C2I = 7'd7;
  localparam logic [6:0] F11 = 7'd8;
  localparam logic [6:0] F12 = 7'd9;
  localparam logic [6:0] F21 = 7'd10;
  localparam logic [6:0] F22 = 7'd11;
  localparam logic [6:0] H12 = 7'd12;
  localparam logic [6:0] H11 = 7'd13;
  localparam logic [6:0] H22 = 7'd14;
  localparam logic [6:0] H21 = 7'd15;
  localparam logic [6:0] S12 = 7'd16;
  localparam logic [6:0] S22 = 7'd17;
  localparam logic [6:0] T1R = 7'd18;     // t, then beta
  localparam logic [6:0] T1I = 7'd19;
  localparam logic [6:0] T2R = 7'd20;
  localparam logic [6:0] T2I = 7'd21;
  localparam logic [6:0] G12 = 7'd22;
  localparam logic [6:0] PLIM = 7'd23;
  localparam logic [6:0] I11 = 7'd24;
  localparam logic [6:0] S11 = 7'd25;
  localparam logic [6:0] I22 = 7'd26;
  localparam logic [6:0] I12 = 7'd27;
  localparam logic [6:0] A1R = 7'd28;
  localparam logic [6:0] A1I = 7'd29;
  localparam logic [6:0] A2R = 7'd30;
  localparam logic [6:0] A2I = 7'd31;

  // shared halves
  localparam logic [6:0] K11 = B2R;
  localparam logic [6:0] K12 = B2I;
  localparam logic [6:0] K22 = C2I;
  localparam logic [6:0] G11 = T2R;
  localparam logic [6:0] G22 = T1I;
  localparam logic [6:0] POWER1 = H12;
  localparam logic [6:0] POWER2 = H11;
  localparam logic [6:0] PIVOT_X = C1R;
  localparam logic [6:0] PIVOT_Y = C1I;
  localparam logic [6:0] O1R = B1R;
  localparam logic [6:0] O1I = B1I;
  localparam logic [6:0] O2R = B2R;
  localparam logic [6:0] O2I = B2I;

  // x operand sources: the x pair or the value table, then specials
  localparam logic [3:0] X_ZERO = 4'd0;
  localparam logic [3:0] X_LOW = 4'd1;
  localparam logic [3:0] X_HIGH = 4'd2;
  localparam logic [3:0] X_VAL = 4'd3;
  localparam logic [3:0] X_SLP = 4'd4;
  localparam logic [3:0] X_SLOPE_LOW = 4'd5;
  localparam logic [3:0] X_SLOPE_HIGH = 4'd6;
  localparam logic [3:0] X_VAL_PREV = 4'd7;
  localparam logic [3:0] X_SLP_PREV = 4'd8;
  localparam logic [3:0] X_MANT = 4'd9;
  localparam logic [3:0] X_MG = 4'd10;
  localparam logic [3:0] X_C4096 = 4'd11;
  localparam logic [3:0] X_C16384 = 4'd12;
  localparam logic [3:0] X_C256 = 4'd13;
  localparam logic [3:0] X_MP = 4'd14;
  localparam logic [3:0] X_BIN = 4'd15;

  // y operand sources: the y pair or the slope table, then specials
  localparam logic [3:0] Y_ZERO = 4'd0;
  localparam logic [3:0] Y_LOW = 4'd1;
  localparam logic [3:0] Y_HIGH = 4'd2;
  localparam logic [3:0] Y_VAL = 4'd3;
  localparam logic [3:0] Y_SLP = 4'd4;
  localparam logic [3:0] Y_PIV = 4'd5;
  localparam logic [3:0] Y_NUM = 4'd6;
  localparam logic [3:0] Y_DEN = 4'd7;
  localparam logic [3:0] Y_ROTC = 4'd8;
  localparam logic [3:0] Y_ROTS = 4'd9;
  localparam logic [3:0] Y_NROTS = 4'd10;
  localparam logic [3:0] Y_BIN = 4'd11;

  function automatic logic [3:0] x_source(input logic [6:0] code);
    if (code < 7'd64) begin
      return code[0] ? X_HIGH : X_LOW;
    end
    if (code >= BIN_I && code < BIN_Q + 7'd4) begin
      return X_BIN;
    end
    case (code)
      VAL:      return X_VAL;
      SLP:      return X_SLP;
      VAL_PREV: return X_VAL_PREV;
      SLP_PREV: return X_SLP_PREV;
      ZRE_V:    return X_LOW;
      ZIM_V:    return X_HIGH;
      ZRE_S:    return X_SLOPE_LOW;
      ZIM_S:    return X_SLOPE_HIGH;
      MANT:     return X_MANT;
      MG:       return X_MG;
      C4096:    return X_C4096;
      C16384:   return X_C16384;
      C256:     return X_C256;
      MP:       return X_MP;
      default:  return X_ZERO;
    endcase
  endfunction

  function automatic logic [3:0] y_source(input logic [6:0] code);
    if (code < 7'd64) begin
      return code[0] ? Y_HIGH : Y_LOW;
    end
    if (code >= BIN_I && code < BIN_Q + 7'd4) begin
      return Y_BIN;
    end
    case (code)
      VAL:      return Y_VAL;
      SLP:      return Y_SLP;
      PIV:      return Y_PIV;
      NUM:      return Y_NUM;
      DEN:      return Y_DEN;
      ROTC:     return Y_ROTC;
      ROTS:     return Y_ROTS;
      NROTS:    return Y_NROTS;
      default:  return Y_ZERO;
    endcase
  endfunction

  function automatic instruction_t operands(input instruction_t i, input logic [6:0] x0,
                                            input logic [6:0] y0, input logic [6:0] x1,
                                            input logic [6:0] y1);
    i.x0 = x_source(x0);
    i.y0 = y_source(y0);
    i.x1 = x_source(x1);
    i.y1 = y_source(y1);
    i.pair_x = 4'(x0 < 7'd64 ? x0 >> 1 : x1 < 7'd64 ? x1 >> 1 : 7'd0);
    i.pair_y = 4'(y0 < 7'd64 ? y0 >> 1 : y1 < 7'd64 ? y1 >> 1 : 7'd0);
    i.bin = 3'(x0 >= BIN_I && x0 < BIN_Q + 7'd4 ? x0 - BIN_I : 7'd0);
    return i;
  endfunction

  function automatic instruction_t op(input kind_t kind, input logic [7:0] argument);
    instruction_t i;
    i = '0;
    i.kind = kind;
    i.argument = argument;
    return i;
  endfunction

  // one beat: lane operands with their signs, then first and last
  function automatic instruction_t mac(input logic [6:0] x0, input logic [6:0] y0, input logic negate0,
                                       input logic [6:0] x1, input logic [6:0] y1, input logic negate1,
                                       input logic first, input logic last);
    instruction_t i;
    i = operands(op(BEAT, 8'd0), x0, y0, x1, y1);
    i.negate0 = negate0;
    i.negate1 = negate1;
    i.first = first;
    i.last = last;
    return i;
  endfunction

  // words written by the last beat
  function automatic instruction_t put(input instruction_t i, input logic [6:0] destination0,
                                       input logic [6:0] destination1, input int shift,
                                       input logic [1:0] variable);
    i.destination0 = destination0[4:0];
    i.destination1 = destination1[4:0];
    i.write0 = destination0 != ZERO;
    i.write1 = destination1 != ZERO;
    i.shift = 6'(shift);
    i.variable = variable;
    return i;
  endfunction

  function automatic instruction_t exact(input instruction_t i, input logic [1:0] target,
                                         input logic [1:0] quotient_kind);
    i.exact = target;
    i.quotient_kind = quotient_kind;
    return i;
  endfunction

  function automatic instruction_t floor(input instruction_t i);
    i.floor_only = 1'b1;
    return i;
  endfunction

  function automatic instruction_t spaced(input instruction_t i);
    i.spaced = 1'b1;
    return i;
  endfunction

  function automatic instruction_t test(input instruction_t i);
    i.test = 1'b1;
    return i;
  endfunction

  function automatic instruction_t double(input instruction_t i, input logic double0,
                                          input logic double1);
    i.double0 = double0;
    i.double1 = double1;
    return i;
  endfunction

  // one sum over the taps: table positions, lane products and overlap rule
  function automatic instruction_t pass(input logic [1:0] value_at, input logic [1:0] slope_at,
                                        input logic around_tau2, input logic [6:0] x0,
                                        input logic [6:0] y0, input logic [6:0] x1,
                                        input logic [6:0] y1, input logic [1:0] overlap);
    instruction_t i;
    i = operands(op(PASS, 8'd0), x0, y0, x1, y1);
    i.value_at = value_at;
    i.slope_at = slope_at;
    i.around_tau2 = around_tau2;
    i.overlap = overlap;
    i.first = 1'b1;
    i.last = 1'b1;
    return i;
  endfunction

  function automatic instruction_t paired_pass(input instruction_t i);
    i.paired = 1'b1;
    return i;
  endfunction

  function automatic instruction_t echo_pass(input instruction_t i);
    i.echo_only = 1'b1;
    return i;
  endfunction

  localparam logic [1:0] AT_TAU1 = 2'd0;
  localparam logic [1:0] AT_TAU2 = 2'd1;
  localparam logic [1:0] AT_TAP = 2'd2;
  localparam logic [1:0] NO_N = 2'd0;
  localparam logic [1:0] N_G = 2'd1;
  localparam logic [1:0] N_S = 2'd2;
  localparam logic [1:0] N_E = 2'd3;
  localparam logic [1:0] TO_RECIPROCAL = 2'd1;
  localparam logic [1:0] TO_DENOMINATOR = 2'd2;
  localparam logic [1:0] TO_NUMERATOR = 2'd3;

  localparam logic [7:0] GRAM = 8'd1;
  localparam logic [7:0] LAST_PASS = 8'd29;
  localparam logic [7:0] FULL = 8'd1;

  // PROGRAM
  function automatic instruction_t microcode(input logic [7:0] pc);
    case (pc)
      // shape sums at the current delays
      8'd0:   return op(WAIT_PEAK, 8'd0);
      8'd1:   return op(SYNC, 8'd0);
      8'd2:   return put(pass(AT_TAU1, AT_TAU1, 1'b0, VAL, VAL, VAL, SLP, 2'b00), G11, H11, 16, NO_N);
      8'd3:   return put(pass(AT_TAU2, AT_TAU2, 1'b1, VAL, SLP, VAL, VAL, 2'b00), H22, G22, 16, NO_N);
      8'd4:   return put(paired_pass(pass(AT_TAU1, AT_TAU1, 1'b0, VAL_PREV, VAL, SLP_PREV, SLP, 2'b11)), G12, K12, 16, NO_N);
      8'd5:   return put(pass(AT_TAU2, AT_TAU1, 1'b0, SLP, SLP, VAL, SLP, 2'b10), K11, H21, 16, NO_N);
      8'd6:   return put(mac(ZERO, ZERO, 1'b0, G11, PIV, 1'b0, 1'b1, 1'b1), ZERO, PLIM, 15, NO_N);

      // Doppler sums in the second iteration, divided during the last shape pass
      8'd7:   return op(SKIP_FIRST, LAST_PASS);
      8'd8:   return op(WAIT_DOPPLER, 8'd0);
      8'd9:   return mac(BIN_I + 7'd0, BIN_I + 7'd0, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd10:  return mac(BIN_Q + 7'd0, BIN_Q + 7'd0, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd11:  return mac(BIN_I + 7'd1, BIN_I + 7'd1, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd12:  return mac(BIN_Q + 7'd1, BIN_Q + 7'd1, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd13:  return mac(BIN_I + 7'd2, BIN_I + 7'd2, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd14:  return mac(BIN_Q + 7'd2, BIN_Q + 7'd2, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd15:  return mac(BIN_I + 7'd3, BIN_I + 7'd3, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd16:  return exact(mac(BIN_Q + 7'd3, BIN_Q + 7'd3, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_DENOMINATOR, 2'd0);
      8'd17:  return double(mac(BIN_I + 7'd0, BIN_I + 7'd0, 1'b1, ZERO, ZERO, 1'b0, 1'b1, 1'b0), 1'b1, 1'b0);
      8'd18:  return mac(BIN_I + 7'd0, BIN_I + 7'd0, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd19:  return double(mac(BIN_Q + 7'd0, BIN_Q + 7'd0, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b0), 1'b1, 1'b0);
      8'd20:  return mac(BIN_Q + 7'd0, BIN_Q + 7'd0, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd21:  return mac(BIN_I + 7'd1, BIN_I + 7'd1, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd22:  return mac(BIN_Q + 7'd1, BIN_Q + 7'd1, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd23:  return mac(BIN_I + 7'd2, BIN_I + 7'd2, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd24:  return mac(BIN_Q + 7'd2, BIN_Q + 7'd2, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd25:  return double(mac(BIN_I + 7'd3, BIN_I + 7'd3, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0), 1'b1, 1'b0);
      8'd26:  return mac(BIN_I + 7'd3, BIN_I + 7'd3, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd27:  return double(mac(BIN_Q + 7'd3, BIN_Q + 7'd3, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0), 1'b1, 1'b0);
      8'd28:  return exact(mac(BIN_Q + 7'd3, BIN_Q + 7'd3, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_NUMERATOR, 2'd2);

      // last shape sum
      8'd29:  return put(pass(AT_TAU1, AT_TAU2, 1'b1, VAL, SLP, SLP, SLP, 2'b01), H12, K22, 16, NO_N);

      // shape pivot
      8'd30:  return mac(G11, G22, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd31:  return mac(G12, G12, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd32:  return test(mac(PLIM, G11, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b1));
      8'd33:  return op(SYNC, 8'd0);
      8'd34:  return op(PIVOT_TEST, 8'd0);
      8'd35:  return op(FORCE, 8'd0);

      // inverse of G, with the first correlations in its shadow
      8'd36:  return mac(G11, G22, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd37:  return exact(mac(G12, G12, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_RECIPROCAL, 2'd0);
      8'd38:  return mac(G22, H11, 1'b0, G22, H12, 1'b0, 1'b1, 1'b0);
      8'd39:  return put(mac(G12, H21, 1'b1, G12, H22, 1'b1, 1'b0, 1'b1), F11, F12, 15, NO_N);
      8'd40:  return mac(G12, H11, 1'b1, G12, H12, 1'b1, 1'b1, 1'b0);
      8'd41:  return put(mac(G11, H21, 1'b0, G11, H22, 1'b0, 1'b0, 1'b1), F21, F22, 15, NO_N);
      8'd42:  return op(WAIT_STORE, 8'd0);
      8'd43:  return put(pass(AT_TAP, AT_TAU1, 1'b0, ZRE_V, SLP, ZIM_V, SLP, 2'b00), C1R, C1I, 18, NO_N);
      8'd44:  return put(pass(AT_TAU1, AT_TAP, 1'b0, ZRE_S, VAL, ZIM_S, VAL, 2'b00), B1R, B1I, 17, NO_N);
      8'd45:  return op(SYNC, 8'd0);
      8'd46:  return op(SAVE_G, 8'd0);

      // F = G^-1 H and the Schur complement
      8'd47:  return spaced(put(mac(MANT, F11, 1'b0, MANT, F12, 1'b0, 1'b1, 1'b1), F11, F12, 2, N_G));
      8'd48:  return put(mac(MANT, F21, 1'b0, MANT, F22, 1'b0, 1'b1, 1'b1), F21, F22, 2, N_G);
      8'd49:  return op(SYNC, 8'd0);
      8'd50:  return mac(C4096, K12, 1'b0, C4096, K11, 1'b0, 1'b1, 1'b0);
      8'd51:  return mac(F12, H11, 1'b1, F11, H11, 1'b1, 1'b0, 1'b0);
      8'd52:  return put(mac(F22, H21, 1'b1, F21, H21, 1'b1, 1'b0, 1'b1), S12, S11, 12, NO_N);
      8'd53:  return mac(ZERO, ZERO, 1'b0, C4096, K22, 1'b0, 1'b1, 1'b0);
      8'd54:  return mac(ZERO, ZERO, 1'b0, F12, H12, 1'b1, 1'b0, 1'b0);
      8'd55:  return put(mac(ZERO, ZERO, 1'b0, F22, H22, 1'b1, 1'b0, 1'b1), ZERO, S22, 12, NO_N);
      8'd56:  return op(SYNC, 8'd0);

      // inverse of S, with the echo correlations in its shadow
      8'd57:  return mac(S11, S22, 1'b0, S11, PIV, 1'b0, 1'b1, 1'b0);
      8'd58:  return exact(put(mac(S12, S12, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b1), ZERO, PLIM, 15, NO_N), TO_RECIPROCAL, 2'd0);
      8'd59:  return put(echo_pass(pass(AT_TAP, AT_TAU2, 1'b1, ZRE_V, SLP, ZIM_V, SLP, 2'b00)), C2R, C2I, 18, NO_N);
      8'd60:  return put(echo_pass(pass(AT_TAU2, AT_TAP, 1'b1, ZRE_S, VAL, ZIM_S, VAL, 2'b00)), B2R, B2I, 17, NO_N);
      8'd61:  return op(SYNC, 8'd0);
      8'd62:  return spaced(put(mac(MANT, S22, 1'b0, MANT, S12, 1'b1, 1'b1, 1'b1), I11, I12, 4, N_S));
      8'd63:  return put(mac(MANT, S11, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b1), I22, ZERO, 4, N_S);

      // amplitudes with the delays fixed
      8'd64:  return mac(G22, B1R, 1'b0, G22, B1I, 1'b0, 1'b1, 1'b0);
      8'd65:  return put(mac(G12, B2R, 1'b1, G12, B2I, 1'b1, 1'b0, 1'b1), T1R, T1I, 14, NO_N);
      8'd66:  return mac(G11, B2R, 1'b0, G11, B2I, 1'b0, 1'b1, 1'b0);
      8'd67:  return put(mac(G12, B1R, 1'b1, G12, B1I, 1'b1, 1'b0, 1'b1), T2R, T2I, 14, NO_N);
      8'd68:  return op(SYNC, 8'd0);
      8'd69:  return spaced(put(mac(MG, T1R, 1'b0, MG, T1I, 1'b0, 1'b1, 1'b1), T1R, T1I, 1, N_G));
      8'd70:  return put(mac(MG, T2R, 1'b0, MG, T2I, 1'b0, 1'b1, 1'b1), T2R, T2I, 1, N_G);
      8'd71:  return op(SYNC, 8'd0);
      8'd72:  return op(SKIP_LATER, 8'd75);
      8'd73:  return spaced(put(mac(C4096, T1R, 1'b0, C4096, T1I, 1'b0, 1'b1, 1'b1), A1R, A1I, 12, NO_N));
      8'd74:  return put(mac(C4096, T2R, 1'b0, C4096, T2I, 1'b0, 1'b1, 1'b1), A2R, A2I, 12, NO_N);

      // Gauss-Newton step, with the amplitude-weighted delay pivot alongside
      8'd75:  return double(mac(C16384, C1R, 1'b0, C16384, C1I, 1'b0, 1'b1, 1'b0), 1'b1, 1'b1);
      8'd76:  return mac(H11, T1R, 1'b1, H11, T1I, 1'b1, 1'b0, 1'b0);
      8'd77:  return put(mac(H21, T2R, 1'b1, H21, T2I, 1'b1, 1'b0, 1'b1), C1R, C1I, 15, NO_N);
      8'd78:  return double(mac(C16384, C2R, 1'b0, C16384, C2I, 1'b0, 1'b1, 1'b0), 1'b1, 1'b1);
      8'd79:  return mac(H12, T1R, 1'b1, H12, T1I, 1'b1, 1'b0, 1'b0);
      8'd80:  return put(mac(H22, T2R, 1'b1, H22, T2I, 1'b1, 1'b0, 1'b1), C2R, C2I, 15, NO_N);
      8'd81:  return mac(T1R, T1R, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd82:  return mac(T1I, T1I, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd83:  return mac(T2R, T2R, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd84:  return exact(mac(T2I, T2I, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_DENOMINATOR, 2'd0);
      8'd85:  return mac(T1R, T1R, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd86:  return mac(T1I, T1I, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b0);
      8'd87:  return mac(ZERO, ZERO, 1'b0, T2R, T2R, 1'b0, 1'b0, 1'b0);
      8'd88:  return floor(put(mac(ZERO, ZERO, 1'b0, T2I, T2I, 1'b0, 1'b0, 1'b1), POWER1, POWER2, 0, N_E));
      8'd89:  return op(SYNC, 8'd0);
      8'd90:  return mac(I11, C1R, 1'b0, I11, C1I, 1'b0, 1'b1, 1'b0);
      8'd91:  return put(mac(I12, C2R, 1'b0, I12, C2I, 1'b0, 1'b0, 1'b1), B1R, B1I, 10, NO_N);
      8'd92:  return mac(I12, C1R, 1'b0, I12, C1I, 1'b0, 1'b1, 1'b0);
      8'd93:  return put(mac(I22, C2R, 1'b0, I22, C2I, 1'b0, 1'b0, 1'b1), B2R, B2I, 10, NO_N);
      8'd94:  return mac(POWER2, S22, 1'b0, POWER2, S12, 1'b0, 1'b1, 1'b0);
      8'd95:  return put(mac(POWER1, PLIM, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b1), PIVOT_X, PIVOT_Y, 15, NO_N);
      8'd96:  return op(SYNC, 8'd0);
      8'd97:  return mac(A1R, A1R, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd98:  return exact(mac(A1I, A1I, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_DENOMINATOR, 2'd0);
      8'd99:  return mac(S11, PIVOT_X, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd100: return test(mac(S12, PIVOT_Y, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b1));
      8'd101: return mac(B1R, A1R, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd102: return exact(mac(B1I, A1I, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_NUMERATOR, 2'd1);
      8'd103: return op(SYNC, 8'd0);
      8'd104: return op(WEAK, 8'd0);
      8'd105: return op(STEP, 8'd0);
      8'd106: return mac(A2R, A2R, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd107: return exact(mac(A2I, A2I, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_DENOMINATOR, 2'd0);
      8'd108: return double(mac(C4096, T1R, 1'b0, C4096, T1I, 1'b0, 1'b1, 1'b0), 1'b0, 1'b0);
      8'd109: return mac(F11, B1R, 1'b1, F11, B1I, 1'b1, 1'b0, 1'b0);
      8'd110: return put(mac(F12, B2R, 1'b1, F12, B2I, 1'b1, 1'b0, 1'b1), A1R, A1I, 12, NO_N);
      8'd111: return mac(B2R, A2R, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd112: return exact(mac(B2I, A2I, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_NUMERATOR, 2'd1);
      8'd113: return mac(C4096, T2R, 1'b0, C4096, T2I, 1'b0, 1'b1, 1'b0);
      8'd114: return mac(F21, B1R, 1'b1, F21, B1I, 1'b1, 1'b0, 1'b0);
      8'd115: return put(mac(F22, B2R, 1'b1, F22, B2I, 1'b1, 1'b0, 1'b1), A2R, A2I, 12, NO_N);
      8'd116: return op(SYNC, 8'd0);
      8'd117: return op(STEP, 8'd1);
      8'd118: return op(LOOP, GRAM);

      // multipath flag, with the amplitudes in the reference bin's phase
      8'd119: return mac(A1R, A1R, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd120: return exact(mac(A1I, A1I, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_DENOMINATOR, 2'd0);
      8'd121: return mac(A1R, ROTC, 1'b0, A1R, ROTS, 1'b0, 1'b1, 1'b0);
      8'd122: return put(mac(A1I, NROTS, 1'b0, A1I, ROTC, 1'b0, 1'b0, 1'b1), O1R, O1I, 4, NO_N);
      8'd123: return mac(A2R, A2R, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd124: return exact(mac(A2I, A2I, 1'b0, ZERO, ZERO, 1'b0, 1'b0, 1'b1), TO_NUMERATOR, 2'd0);
      8'd125: return mac(A2R, ROTC, 1'b0, A2R, ROTS, 1'b0, 1'b1, 1'b0);
      8'd126: return put(mac(A2I, NROTS, 1'b0, A2I, ROTC, 1'b0, 1'b0, 1'b1), O2R, O2I, 4, NO_N);
      8'd127: return op(SYNC, 8'd0);
      8'd128: return mac(C256, NUM, 1'b0, ZERO, ZERO, 1'b0, 1'b1, 1'b0);
      8'd129: return test(mac(MP, DEN, 1'b1, ZERO, ZERO, 1'b0, 1'b0, 1'b1));

      // results
      8'd130: return op(SYNC, FULL);
      8'd131: return op(MULTIPATH, 8'd0);
      default: return op(FINISH, 8'd0);
    endcase
  endfunction

  // CONTROL
  logic         running;
  logic         finish;
  logic [7:0]   pc;
  instruction_t instruction;
  logic         advance;
  logic         later;             // second iteration
  logic         direct;
  logic         echo_weak;         // delay pivot failed, echo dropped from the next iteration on
  logic         dropped;
  logic         test_flag;
  logic         pipeline_busy;
  logic         pipeline_head;
  logic         divider_busy;
  logic         front_busy;
  logic [1:0]   sweeps;
  logic [4:0]   peak;
  logic         z_write;
  logic [4:0]   pass_count;
  logic         pass_phase;
  logic         pass_end;
  logic         bubble;            // free cycle behind a spaced beat
  logic         lane1_turn;        // the word former takes lane 1's held total
  logic [7:0]   tau1;
  logic [7:0]   tau2;
  logic [14:0]  pivot_held;      // PIVOT[15:1]
  logic [7:0]   threshold_held;
  logic [4:0]   doppler_tap;
  logic         doppler_request;
  logic signed [9:0] quotient;
  logic         doppler_done;

  assign instruction = microcode(pc);
  assign pass_end = pass_count == 5'd16 && (!instruction.paired || pass_phase);

  always_comb begin
    case (instruction.kind)
      PASS:         advance = pass_end && !z_write;
      SYNC:         advance = !divider_busy && (instruction.argument == FULL ? !pipeline_busy : !pipeline_head);
      WAIT_PEAK:    advance = sweeps >= 2'd1 && !front_busy;
      WAIT_STORE:   advance = sweeps >= 2'd2 && !front_busy;
      WAIT_DOPPLER: advance = sweeps >= 2'd3 && !front_busy;
      BEAT:         advance = !instruction.spaced || bubble;
      default:      advance = 1'b1;
    endcase
  end

  localparam int TAU_MAX = 8 * (TAPS - 1);

  function automatic logic [7:0] clamp_tau(input logic signed [10:0] tau);
    if (tau < 11'sd0) begin
      return 8'd0;
    end
    if (tau > 11'(TAU_MAX)) begin
      return 8'(TAU_MAX);
    end
    return 8'(tau);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finish <= 1'b0;
      pc <= '0;
      later <= 1'b0;
      direct <= 1'b0;
      echo_weak <= 1'b0;
      pass_count <= '0;
      pass_phase <= 1'b0;
      bubble <= 1'b0;
      doppler_request <= 1'b0;
    end else begin
      finish <= 1'b0;
      doppler_request <= 1'b0;
      if (fit_start) begin
        running <= enable;
        finish <= ~enable;
        pc <= '0;
        later <= 1'b0;
        direct <= 1'b0;
        echo_weak <= 1'b0;
        pass_count <= '0;
        pass_phase <= 1'b0;
        bubble <= 1'b0;
      end else if (running) begin
        bubble <= instruction.kind == BEAT && instruction.spaced && !bubble;
        // A store of z takes both table ports, so the pass holds for that cycle.
        if (instruction.kind == PASS && !z_write) begin
          pass_phase <= instruction.paired & ~pass_phase;
          if (!instruction.paired || pass_phase) begin
            pass_count <= pass_end ? 5'd0 : pass_count + 5'd1;
          end
        end
        if (instruction.kind == PIVOT_TEST && !direct && test_flag) begin
          direct <= 1'b1;
        end
        if (instruction.kind == WEAK) begin
          echo_weak <= !direct && test_flag;
        end
        if (instruction.kind == LOOP && !later) begin
          later <= 1'b1;
          direct <= dropped;
          doppler_request <= 1'b1;
        end
        if (instruction.kind == MULTIPATH) begin
          running <= 1'b0;
          finish <= 1'b1;
        end
        if (advance) begin
          if (instruction.kind == LOOP && !later) begin
            pc <= instruction.argument;
          end else if (instruction.kind == SKIP_LATER && later) begin
            pc <= instruction.argument;
          end else if (instruction.kind == SKIP_FIRST && !later) begin
            pc <= instruction.argument;
          end else begin
            pc <= pc + 8'd1;
          end
        end
      end
    end
  end

  assign dropped = direct | echo_weak;

  // DELAYS AND HELD SETTINGS
  logic delays_load;
  logic settings_clk;

  assign delays_load = running && (instruction.kind == WAIT_PEAK || instruction.kind == STEP);

  clock_gate settings_gate (
    .clk       (clk),
    .enable    (fit_start || delays_load || (running && instruction.kind == LOOP && !later)
                || (running && instruction.kind == SAVE_G)),
    .test_mode (test_mode),
    .clk_gated (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (fit_start) begin
      pivot_held <= pivot[15:1];
      threshold_held <= mp_threshold;
    end
    if (running && instruction.kind == WAIT_PEAK) begin
      tau1 <= {peak, 3'd0};
      tau2 <= clamp_tau(11'({peak, 3'd0}) + (job_echo ? 11'($signed(job_delay)) : 11'sd32));
    end else if (running && instruction.kind == STEP) begin
      if (instruction.argument[0]) begin
        tau2 <= clamp_tau(11'($signed({1'b0, tau2})) + 11'(quotient));
      end else begin
        tau1 <= clamp_tau(11'($signed({1'b0, tau1})) + 11'(quotient));
      end
    end
    if (running && instruction.kind == LOOP && !later) begin
      doppler_tap <= 5'(({1'b0, tau1} + 9'd4) >> 3);
    end
  end

  // SWEEP REQUESTS
  // A correlator drops a strobe from the cycle its sweep is taken until that sweep ends, so
  // the peak and store sweeps run in windows 1 and 3. The requests leave at frame cycles 2
  // and 131 and reach the correlators at counts 3 and 132.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_req <= 1'b0;
    end else begin
      sweep_req <= (running && !later && (frame_cycle == 10'd1 || frame_cycle == 10'd130))
                 | doppler_request;
    end
  end

  assign sweep_chan = job_chan;

  // FRONT END
  logic [3:0][11:0] bin_i;
  logic [3:0][11:0] bin_q;
  logic [3:0]       bin_enabled;
  logic [2:0]       reference_class;
  logic [3:0]       block_exponent;
  logic [4:0]       z_addr;
  logic [31:0]      z_data;

  fitter_front u_front (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (fit_start),
    .points          (points),
    .doppler_tap     (doppler_tap),
    .sweeps          (sweeps),
    .block_exponent  (block_exponent),
    .busy            (front_busy),
    .peak            (peak),
    .bin_i           (bin_i),
    .bin_q           (bin_q),
    .bin_enabled     (bin_enabled),
    .reference_class (reference_class),
    .z_write         (z_write),
    .z_addr          (z_addr),
    .z_data          (z_data)
  );

  // PASS ADDRESSES
  logic signed [6:0] tap;
  logic              in_range1;
  logic              in_range2;
  logic [1:0]        value_at;
  logic [1:0]        slope_at;
  logic [7:0]        value_addr;
  logic [7:0]        slope_addr;

  function automatic logic covers(input logic signed [6:0] t, input logic [7:0] tau);
    logic signed [10:0] position;
    position = 11'(t) <<< 3;
    return t >= 7'sd0 && t <= 7'(TAPS - 1) && position + 11'sd64 >= 11'($signed({1'b0, tau}))
           && position <= 11'($signed({1'b0, tau})) + 11'sd64;
  endfunction

  // The first tap of each delay's window and its table entries are kept a cycle after the
  // delays change, so a pass only adds its count. A pass starts two cycles or more after
  // a change of the delays.
  logic signed [1:0][6:0] tap_base;
  logic [1:0][1:0][7:0]   entry_base;         // reference delay, table delay

  function automatic logic signed [6:0] first_tap(input logic [7:0] tau);
    return 7'($signed({2'b00, tau}) + 10'sd7 - 10'sd64 >>> 3);
  endfunction

  logic delays_moved;                         // the delays were loaded at the last edge
  logic base_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delays_moved <= 1'b0;
    end else begin
      delays_moved <= delays_load;
    end
  end

  clock_gate base_gate (
    .clk       (clk),
    .enable    (delays_moved),
    .test_mode (test_mode),
    .clk_gated (base_clk)
  );

  always_ff @(posedge base_clk) begin
    for (int r = 0; r < 2; r++) begin
      tap_base[r] <= first_tap(r == 0 ? tau1 : tau2);
      for (int a = 0; a < 2; a++) begin
        entry_base[r][a] <= 8'({first_tap(r == 0 ? tau1 : tau2), 3'd0}) - (a == 0 ? tau1 : tau2)
                          + 8'd128;
      end
    end
  end

  assign tap = tap_base[instruction.around_tau2] + 7'(pass_count);
  assign value_at = instruction.paired && pass_phase ? AT_TAU2 : instruction.value_at;
  assign slope_at = instruction.paired && pass_phase ? AT_TAU2 : instruction.slope_at;

  always_comb begin
    if (value_at == AT_TAP) begin
      value_addr = {3'd0, tap[4:0]};
    end else begin
      value_addr = entry_base[instruction.around_tau2][value_at[0]] + {pass_count, 3'd0};
    end
    if (slope_at == AT_TAP) begin
      slope_addr = {3'd0, tap[4:0]};
    end else begin
      slope_addr = entry_base[instruction.around_tau2][slope_at[0]] + {pass_count, 3'd0};
    end
  end

  // SHAPE TABLES
  logic        value_enable;
  logic        slope_enable;
  logic        table_write;
  logic [7:0]  value_port;
  logic [7:0]  slope_port;
  logic [31:0] write_word;
  logic [31:0] value_word;
  logic [31:0] slope_word;
  logic        pass_read;

  assign pass_read = running && instruction.kind == PASS;
  assign table_write = (shape_write & ~running) | z_write;
  assign value_enable = (shape_write & ~shape_table & ~running) | z_write | pass_read;
  assign slope_enable = (shape_write & shape_table & ~running) | z_write | pass_read;
  assign value_port = z_write ? {3'd0, z_addr} : pass_read ? value_addr : shape_addr;
  assign slope_port = z_write ? {3'd0, z_addr} : pass_read ? slope_addr : shape_addr;
  assign write_word = z_write ? z_data : shape_data;

  sram_256x32 u_values (
    .clk    (clk),
    .enable (value_enable),
    .write  (table_write),
    .addr   (value_port),
    .wdata  (write_word),
    .rdata  (value_word)
  );

  sram_256x32 u_slopes (
    .clk    (clk),
    .enable (slope_enable),
    .write  (table_write),
    .addr   (slope_port),
    .wdata  (write_word),
    .rdata  (slope_word)
  );

  // Read registers sit at the macro pins because DOUT arrives late in the cycle. DOUT
  // changes only after a read, so they load only in the cycle after a pass's read.
  logic [31:0] value_read;
  logic [31:0] slope_read;
  logic        tables_read;
  logic        read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_read <= 1'b0;
    end else begin
      tables_read <= pass_read;
    end
  end

  clock_gate read_gate (
    .clk       (clk),
    .enable    (tables_read),
    .test_mode (test_mode),
    .clk_gated (read_clk)
  );

  always_ff @(posedge read_clk) begin
    value_read <= value_word;
    slope_read <= slope_word;
  end

  // OPERAND STAGE
  // Everything that selects operands runs two cycles behind the sequencer, in step with
  // the table reads.
  typedef struct packed {
    logic       beat;
    logic       latch;
    logic       table_read;
    logic [3:0] pair_x;
    logic [3:0] pair_y;
    logic [3:0] x0;
    logic [3:0] y0;
    logic       negate0;
    logic       double0;
    logic [3:0] x1;
    logic [3:0] y1;
    logic       negate1;
    logic       double1;
    logic [2:0] bin;
    logic       first;
    logic       use0;
    logic       use1;
  } operand_t;

  typedef struct packed {
    logic [4:0] destination0;
    logic [4:0] destination1;
    logic       write0;
    logic       write1;
    logic [5:0] shift;
    logic [1:0] variable;
    logic       floor_only;
    logic       narrow;
    logic [1:0] exact;
    logic [1:0] quotient_kind;
    logic       test;
  } result_t;

  // A beat's result leaves the lanes DEPTH cycles after its issue.
  localparam int DEPTH = 6;

  logic          issue_beat;
  logic          issue_latch;
  logic          issue_first;
  logic          issue_last;
  logic          issued_beat;
  logic          issued_latch;
  logic          issued_first;
  logic signed [6:0] issued_tap;
  operand_t      operand;
  operand_t      operand_masked;
  result_t       result_issue;
  result_t       result_delay [1:DEPTH-1];
  logic [7:0]    issued_pc;
  instruction_t  issued;
  logic          issued_write;
  logic          issued_result;
  result_t       result;
  logic [DEPTH-1:0] in_flight;

  always_comb begin
    issue_beat = 1'b0;
    issue_latch = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    if (running && instruction.kind == BEAT && !bubble) begin
      issue_beat = 1'b1;
      issue_first = instruction.first;
      issue_last = instruction.last;
    end
    if (running && instruction.kind == PASS) begin
      issue_beat = (!instruction.paired || pass_phase) && !z_write;
      issue_latch = instruction.paired && !pass_phase && !z_write;
      issue_first = pass_count == 5'd0;
      issue_last = pass_end;
    end
  end

  // The static fields of a beat are decoded a cycle after its issue, from a copy of the
  // program counter, because the decode from the counter itself leaves too little time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_beat <= 1'b0;
      issued_latch <= 1'b0;
      issued_first <= 1'b0;
      issued_write <= 1'b0;
      issued_result <= 1'b0;
    end else begin
      issued_beat <= issue_beat;
      issued_latch <= issue_latch;
      issued_first <= issue_first;
      issued_write <= issue_last & issue_beat;
      issued_result <= running && !bubble && instruction.kind == BEAT && instruction.last;
    end
  end

  always_ff @(posedge clk) begin
    issued_pc <= pc;
    issued_tap <= tap;
  end

  assign issued = microcode(issued_pc);

  always_comb begin
    result_issue.destination0 = issued.destination0;
    result_issue.destination1 = issued.destination1;
    result_issue.write0 = issued.write0 & issued_write;
    result_issue.write1 = issued.write1 & issued_write;
    result_issue.shift = issued.shift;
    result_issue.variable = issued.variable;
    result_issue.floor_only = issued.floor_only;
    result_issue.narrow = issued.kind == BEAT && issued.shift == 6'd4 && issued.variable == NO_N;
    result_issue.exact = issued_result ? issued.exact : 2'd0;
    result_issue.quotient_kind = issued.quotient_kind;
    result_issue.test = issued_result && issued.test;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      for (int k = 1; k < DEPTH; k++) begin
        result_delay[k] <= '0;
      end
      in_flight <= '0;
    end else begin
      operand <= operand_masked;
      result_delay[1] <= result_issue;
      for (int k = 2; k < DEPTH; k++) begin
        result_delay[k] <= result_delay[k - 1];
      end
      in_flight <= {in_flight[DEPTH-2:0], issue_beat};
    end
  end

  assign in_range1 = covers(issued_tap, tau1);
  assign in_range2 = covers(issued_tap, tau2);

  // A pass masks the taps outside a delay's window one stage after the issue.
  always_comb begin
    operand_masked.beat = issued_beat;
    operand_masked.latch = issued_latch;
    operand_masked.first = issued_first;
    operand_masked.table_read = issued.kind == PASS;
    operand_masked.pair_x = issued.pair_x;
    operand_masked.pair_y = issued.pair_y;
    operand_masked.bin = issued.bin;
    operand_masked.x0 = issued.x0;
    operand_masked.y0 = issued.y0;
    operand_masked.negate0 = issued.negate0;
    operand_masked.double0 = issued.double0;
    operand_masked.x1 = issued.x1;
    operand_masked.y1 = issued.y1;
    operand_masked.negate1 = issued.negate1;
    operand_masked.double1 = issued.double1;
    operand_masked.use0 = 1'b1;
    operand_masked.use1 = 1'b1;
    if (issued.kind == PASS) begin
      operand_masked.use0 = (issued.around_tau2 ? in_range2 : in_range1)
                          && (!issued.overlap[0] || (in_range1 && in_range2))
                          && !(issued.echo_only && direct);
      operand_masked.use1 = (issued.around_tau2 ? in_range2 : in_range1)
                          && (!issued.overlap[1] || (in_range1 && in_range2))
                          && !(issued.echo_only && direct);
    end
  end

  assign result = result_delay[DEPTH-1];
  // Both only count for a sync, which issues no beat itself.
  assign pipeline_busy = in_flight != '0 || lane1_turn;

  // A beat issued now reads its operands two cycles on, so a sync may release while the
  // last two results are still in the lanes, unless one of them goes to the divider or the
  // test flag. A result for lane 1 is written a cycle later and holds the sync one more.
  always_comb begin
    pipeline_head = in_flight[DEPTH-3:0] != '0
                  || (in_flight[DEPTH-2] && result_delay[DEPTH-2].write1);
    for (int k = DEPTH - 2; k < DEPTH; k++) begin
      if (in_flight[k] && (result_delay[k].exact != 2'd0 || result_delay[k].test)) begin
        pipeline_head = 1'b1;
      end
    end
  end

  // REGISTER FILE
  logic [31:0]        pairs [PAIRS];
  logic [31:0]        x_pair;
  logic [31:0]        y_pair;
  logic signed [15:0] x_shape;
  logic signed [15:0] y_shape;
  logic signed [15:0] value_previous;
  logic signed [15:0] slope_previous;
  logic [14:0]        mantissa;
  logic [14:0]        mantissa_g;
  logic signed [5:0]  divider_exponent;
  logic [5:0]         normal_shift;
  logic [15:0]        denominator;
  logic signed [15:0] numerator;
  logic signed [5:0]  exponent_g;
  logic signed [2:0]  rotation_cos;
  logic signed [2:0]  rotation_sin;
  logic signed [15:0] bin_value;

  assign x_pair = operand.table_read ? value_read : pairs[operand.pair_x];
  assign y_pair = operand.table_read ? slope_read : pairs[operand.pair_y];
  assign x_shape = job_boc ? x_pair[31:16] : x_pair[15:0];
  assign y_shape = job_boc ? y_pair[31:16] : y_pair[15:0];

  logic previous_clk;

  clock_gate previous_gate (
    .clk       (clk),
    .enable    (operand.latch),
    .test_mode (test_mode),
    .clk_gated (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    value_previous <= x_shape;
    slope_previous <= y_shape;
  end

  always_comb begin
    case (reference_class)
      3'd0: {rotation_cos, rotation_sin} = {3'sd2, 3'sd1};
      3'd1: {rotation_cos, rotation_sin} = {3'sd1, 3'sd2};
      3'd2: {rotation_cos, rotation_sin} = {-3'sd1, 3'sd2};
      3'd3: {rotation_cos, rotation_sin} = {-3'sd2, 3'sd1};
      3'd4: {rotation_cos, rotation_sin} = {-3'sd2, -3'sd1};
      3'd5: {rotation_cos, rotation_sin} = {-3'sd1, -3'sd2};
      3'd6: {rotation_cos, rotation_sin} = {3'sd1, -3'sd2};
      default: {rotation_cos, rotation_sin} = {3'sd2, -3'sd1};
    endcase
  end

  always_comb begin
    bin_value = 16'sd0;
    if (bin_enabled[operand.bin[1:0]]) begin
      bin_value = 16'($signed(operand.bin[2] ? bin_q[operand.bin[1:0]] : bin_i[operand.bin[1:0]]));
    end
  end

  // OPERAND SELECT
  logic signed [15:0] x_word [2];
  logic signed [15:0] y_word [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      case (k == 0 ? operand.x0 : operand.x1)
        X_LOW:        x_word[k] = x_pair[15:0];
        X_HIGH:       x_word[k] = x_pair[31:16];
        X_VAL:        x_word[k] = x_shape;
        X_SLP:        x_word[k] = y_shape;
        X_SLOPE_LOW:  x_word[k] = y_pair[15:0];
        X_SLOPE_HIGH: x_word[k] = y_pair[31:16];
        X_VAL_PREV:   x_word[k] = value_previous;
        X_SLP_PREV:   x_word[k] = slope_previous;
        X_MANT:       x_word[k] = {1'b0, mantissa};
        X_MG:         x_word[k] = {1'b0, mantissa_g};
        X_C4096:      x_word[k] = 16'sd4096;
        X_C16384:     x_word[k] = 16'sd16384;
        X_C256:       x_word[k] = 16'sd256;
        X_MP:         x_word[k] = {8'd0, threshold_held};
        X_BIN:        x_word[k] = bin_value;
        default:      x_word[k] = 16'sd0;
      endcase
      case (k == 0 ? operand.y0 : operand.y1)
        Y_LOW:   y_word[k] = y_pair[15:0];
        Y_HIGH:  y_word[k] = y_pair[31:16];
        Y_VAL:   y_word[k] = x_shape;
        Y_SLP:   y_word[k] = y_shape;
        Y_PIV:   y_word[k] = {1'b0, pivot_held};
        Y_NUM:   y_word[k] = numerator;
        Y_DEN:   y_word[k] = denominator;
        Y_ROTC:  y_word[k] = 16'(rotation_cos);
        Y_ROTS:  y_word[k] = 16'(rotation_sin);
        Y_NROTS: y_word[k] = -16'(rotation_sin);
        Y_BIN:   y_word[k] = bin_value;
        default: y_word[k] = 16'sd0;
      endcase
    end
  end

  // LANES
  logic signed [15:0] x0;
  logic signed [15:0] y0;
  logic signed [15:0] x1;
  logic signed [15:0] y1;
  logic signed [35:0] total0;
  logic signed [35:0] total1;

  assign x0 = operand.use0 ? x_word[0] : 16'sd0;
  assign y0 = y_word[0];
  assign x1 = operand.use1 ? x_word[1] : 16'sd0;
  assign y1 = y_word[1];

  fitter_lane u_lane0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .beat      (operand.beat),
    .x         (x0),
    .y         (y0),
    .negate    (operand.negate0),
    .double    (operand.double0),
    .first     (operand.first),
    .total     (total0)
  );

  fitter_lane u_lane1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .beat      (operand.beat),
    .x         (x1),
    .y         (y1),
    .negate    (operand.negate1),
    .double    (operand.double1),
    .first     (operand.first),
    .total     (total1)
  );

  // WORDS AND EXACT SUMS
  // One word former serves both lanes. Lane 1's total is held a cycle and takes the word
  // former in the cycle after lane 0's, so a beat that writes lane 1 must be spaced from a
  // next one that writes lane 0.
  logic signed [35:0] held_total1;
  logic [3:0]         lane1_pair;
  logic               lane1_floor;
  logic               lane1_narrow;
  logic signed [35:0] word_value;
  logic [5:0]         length0;
  logic [5:0]         held_length1;
  logic [5:0]         word_shift;                // rounder shift plus 13
  logic signed [15:0] word;
  logic               written;
  logic               written_high;
  logic [3:0]         written_pair;

  // The bit length of a total counts the bits that differ from its sign.
  function automatic logic [5:0] bit_length(input logic signed [35:0] x);
    logic [5:0] length;
    length = 6'd0;
    for (int b = 0; b < 35; b++) begin
      if (x[b] != x[35]) begin
        length = 6'(b + 1);
      end
    end
    return length;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_turn <= 1'b0;
    end else begin
      lane1_turn <= result.write1;
    end
  end

  // Lane 1's total is read only in its turn, a cycle after it is held.
  logic lane1_clk;

  clock_gate lane1_gate (
    .clk       (clk),
    .enable    (result.write1),
    .test_mode (test_mode),
    .clk_gated (lane1_clk)
  );

  always_ff @(posedge lane1_clk) begin
    held_total1 <= total1;
    held_length1 <= bit_length(total1);
    lane1_pair <= result.destination1[4:1];
    lane1_floor <= result.floor_only;
    lane1_narrow <= result.narrow;
  end

  // The shift is formed a cycle ahead of the word, off the word former's path.
  function automatic logic [5:0] shift_of(input logic [5:0] shift, input logic [1:0] variable,
                                          input logic signed [5:0] n_g,
                                          input logic signed [5:0] n_s, input logic [5:0] e);
    case (variable)
      N_G:     return shift + 6'd13 - 6'(n_g);
      N_S:     return shift + 6'd13 - 6'(n_s);
      N_E:     return shift + 6'd13 + e;
      default: return shift + 6'd13;
    endcase
  endfunction

  // The second word of a beat takes the shift of the result in hand.
  always_ff @(posedge clk) begin
    if (result.write1) begin
      word_shift <= shift_of(result.shift, result.variable, exponent_g, divider_exponent,
                             normal_shift);
    end else begin
      word_shift <= shift_of(result_delay[DEPTH-2].shift, result_delay[DEPTH-2].variable,
                             exponent_g, divider_exponent, normal_shift);
    end
  end

  assign word_value = lane1_turn ? held_total1 : total0;
  assign length0 = bit_length(total0);

  fitter_rounder u_rounder (
    .clk        (clk),
    .value      (word_value),
    .length     (lane1_turn ? held_length1 : length0),
    .amount     (word_shift),
    .floor_only (lane1_turn ? lane1_floor : result.floor_only),
    .narrow     (lane1_turn ? lane1_narrow : result.narrow),
    .result     (word)
  );

  // The file has one write port, since one word is formed a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= result.write0 | lane1_turn;
    end
  end

  always_ff @(posedge clk) begin
    written_high <= lane1_turn;
    written_pair <= lane1_turn ? lane1_pair : result.destination0[4:1];
  end

  // The FORCE step of a direct fit clears these halves and sets G22 and K22
  localparam logic [PAIRS-1:0] FORCED_LOW = PAIRS'(1 << H12[4:1]) | PAIRS'(1 << H22[4:1])
                                          | PAIRS'(1 << G12[4:1]);
  localparam logic [PAIRS-1:0] FORCED_HIGH = PAIRS'(1 << H21[4:1]) | PAIRS'(1 << K12[4:1])
                                           | PAIRS'(1 << G22[4:1]) | PAIRS'(1 << K22[4:1]);

  function automatic logic [15:0] forced_high(input int k);
    if (k == int'(G22[4:1])) begin
      return 16'sd4096;
    end
    if (k == int'(K22[4:1])) begin
      return 16'sd16384;
    end
    return '0;
  endfunction

  logic forcing;

  assign forcing = running && instruction.kind == FORCE && direct;

  // One gate a pair, open when the word former or the FORCE step writes it
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    logic        pair_write;
    logic        pair_clk;
    logic [31:0] pair;

    assign pair_write = written && written_pair == 4'(k);

    clock_gate pair_gate (
      .clk       (clk),
      .enable    (pair_write || (forcing && (FORCED_LOW[k] || FORCED_HIGH[k]))),
      .test_mode (test_mode),
      .clk_gated (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (pair_write && written_high) begin
        pair[31:16] <= word;
      end
      if (pair_write && !written_high) begin
        pair[15:0] <= word;
      end
      if (forcing && FORCED_LOW[k]) begin
        pair[15:0] <= '0;
      end
      if (forcing && FORCED_HIGH[k]) begin
        pair[31:16] <= forced_high(k);
      end
    end

    assign pairs[k] = pair;
  end

  always_ff @(posedge settings_clk) begin
    if (running && instruction.kind == SAVE_G) begin
      mantissa_g <= mantissa;
      exponent_g <= divider_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (result.test) begin
      test_flag <= total0 <= 36'sd0;
    end
  end

  fitter_divider u_divider (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .load_reciprocal  (result.exact == TO_RECIPROCAL),
    .load_denominator (result.exact == TO_DENOMINATOR),
    .load_numerator   (result.exact == TO_NUMERATOR),
    .kind             (result.quotient_kind),
    .value            (total0),
    .value_length     (length0),
    .busy             (divider_busy),
    .mantissa         (mantissa),
    .exponent         (divider_exponent),
    .shift            (normal_shift),
    .denominator      (denominator),
    .numerator        (numerator),
    .quotient         (quotient),
    .doppler_done     (doppler_done)
  );

  // RESULTS
  logic [17:0] code_step;
  logic [12:0] difference_low;
  logic        borrow_low;
  logic [25:0] difference;
  logic        borrow;
  logic [1:0]  finish_late;
  logic        doppler_high;
  logic        doppler_carry;
  logic        doppler_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_late <= '0;
      fit_done <= 1'b0;
      doppler_high <= 1'b0;
    end else begin
      finish_late <= {finish_late[0], finish};
      fit_done <= finish_late[1];
      doppler_high <= doppler_done;
    end
  end

  // Every result register loads at the start, on a Doppler step or at the finish.
  logic results_clk;

  clock_gate results_gate (
    .clk       (clk),
    .enable    (fit_start || (running && instruction.kind == MULTIPATH) || doppler_done
                || doppler_high || finish || finish_late != 2'b00),
    .test_mode (test_mode),
    .clk_gated (results_clk)
  );

  always_ff @(posedge results_clk) begin
    if (fit_start) begin
      code_step <= 18'(START_OFFSET);
    end
    if (running && instruction.kind == MULTIPATH) begin
      code_step <= {tau1, 10'd0} - 18'(tau1);
    end
    if (fit_start) begin
      fit_dopp <= job_dopp;
      fit_delay <= job_delay;
      fit_echo <= job_echo;
      fit_fitted <= enable;
      fit_exponent <= '0;
      fit_multipath <= 1'b0;
      fit_direct <= 1'b0;
      fit_a1_re <= '0;
      fit_a1_im <= '0;
      fit_a2_re <= '0;
      fit_a2_im <= '0;
    end
    // The Doppler sum is formed in two halves of ten bits.
    if (doppler_done) begin
      {doppler_carry, fit_dopp[9:0]} <= {1'b0, job_dopp[9:0]} + {1'b0, quotient};
      doppler_sign <= quotient[9];
    end
    if (doppler_high) begin
      fit_dopp[19:10] <= job_dopp[19:10] + {10{doppler_sign}} + 10'(doppler_carry);
    end
    if (running && instruction.kind == MULTIPATH) begin
      fit_multipath <= !dropped && !test_flag && threshold_held != 8'd0;
      fit_direct <= dropped;
      fit_echo <= !dropped;
      fit_delay <= dropped ? 8'd0 : saturate_delay(11'($signed({1'b0, tau2})) - 11'($signed({1'b0, tau1})));
      fit_a1_re <= pairs[O1R[4:1]][11:0];
      fit_a1_im <= pairs[O1I[4:1]][27:16];
      fit_a2_re <= dropped ? 12'd0 : pairs[O2R[4:1]][11:0];
      fit_a2_im <= dropped ? 12'd0 : pairs[O2I[4:1]][27:16];
    end
    // A fit that runs ends on its finish pulse, long after the peak sweep.
    if (finish && fit_fitted) begin
      fit_exponent <= block_exponent;
    end
    // The code subtracts in halves, and the modulus only touches bits 25:16.
    if (finish) begin
      {borrow_low, difference_low} <= {1'b0, job_start[12:0]} - {1'b0, code_step[12:0]};
    end
    if (finish_late[0]) begin
      {borrow, difference[25:13]} <= {1'b0, job_start[25:13]} - {9'd0, code_step[17:13]}
                                   - 14'(borrow_low);
      difference[12:0] <= difference_low;
    end
    if (finish_late[1]) begin
      fit_code <= difference;
      if (borrow) begin
        fit_code[25:16] <= difference[25:16] + CODE_MODULUS[25:16];
      end
    end
  end

  function automatic logic [7:0] saturate_delay(input logic signed [10:0] delay);
    if (delay > 11'sd127) begin
      return 8'd127;
    end
    if (delay < -11'sd128) begin
      return 8'h80;
    end
    return 8'(delay);
  endfunction

  assign stopped = ~enable & ~running;

endmodule
