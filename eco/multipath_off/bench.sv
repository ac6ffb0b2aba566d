`timescale 1ns/1ps

module multipath_off_bench;

  refiner_tb tb ();

  // SHAPE TABLES
  // A fit also reads table entries that the case never writes, and multiplies them by zero.
  // Four-state arithmetic makes that X in the result words, so both tables start from zeros,
  // one of the contents that a macro may power up with.
  initial begin
    for (int a = 0; a < 256; a++) begin
      tb.dut.u_fitter.u_values.macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = '0;
      tb.dut.u_fitter.u_slopes.macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = '0;
    end
  end

endmodule
