`timescale 1ns/1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam real PIN_DELAY = 1.5;

  // PIN DELAY
  // RTL registers change at the clk edge itself, which breaks the macro's 1 ns hold on every
  // access. Each input therefore reaches the kit's model PIN_DELAY later, as from a real
  // register, and a transport delay passes every change, however short.
  logic        men_late;
  logic        wen_late;
  logic        ren_late;
  logic [7:0]  addr_late;
  logic [31:0] din_late;
  logic [31:0] bm_late;

  always @(A_MEN) men_late <= #(PIN_DELAY) A_MEN;
  always @(A_WEN) wen_late <= #(PIN_DELAY) A_WEN;
  always @(A_REN) ren_late <= #(PIN_DELAY) A_REN;
  always @(A_ADDR) addr_late <= #(PIN_DELAY) A_ADDR;
  always @(A_DIN) din_late <= #(PIN_DELAY) A_DIN;
  always @(A_BM) bm_late <= #(PIN_DELAY) A_BM;

  // The kit's model with its timing checks, renamed by run.sh
  RM_IHPSG13_1P_256x32_c2_bm_bist_timed timed (
    .A_CLK       (A_CLK),
    .A_MEN       (men_late),
    .A_WEN       (wen_late),
    .A_REN       (ren_late),
    .A_ADDR      (addr_late),
    .A_DIN       (din_late),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BM        (bm_late),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
