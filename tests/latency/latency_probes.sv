// Latency probes on the RTL's own signals.
module latency_probes (
  output logic [3:0]   sample_read,
  output logic [7:0]   sample_addr [4],
  output logic [3:0]   bus_valid,
  output logic [31:0]  bus_samples [4],
  output logic [1:0]   surface_read [4],
  output logic [7:0]   surface_addr [4][2],
  output logic [47:0]  surface_rdata [4][2],
  output logic [223:0] points,
  output logic [5:0]   ring_valid,
  output logic [4:0]   clk_reset_done,
  output logic [4:0]   ring_reset_done
);

  for (genvar m = 0; m < 4; m++) begin : g_sample_probe
    assign sample_read[m] = latency_tb.dut.g_sample_sram[m].u_sram.enable & ~latency_tb.dut.g_sample_sram[m].u_sram.write;
    assign sample_addr[m] = latency_tb.dut.g_sample_sram[m].u_sram.addr;
  end

  assign bus_valid[0] = latency_tb.dut.u_correlator_0.bus_valid;
  assign bus_valid[1] = latency_tb.dut.u_correlator_1.bus_valid;
  assign bus_valid[2] = latency_tb.dut.u_correlator_2.bus_valid;
  assign bus_valid[3] = latency_tb.dut.u_correlator_3.bus_valid;
  assign bus_samples[0] = latency_tb.dut.u_correlator_0.bus_samples;
  assign bus_samples[1] = latency_tb.dut.u_correlator_1.bus_samples;
  assign bus_samples[2] = latency_tb.dut.u_correlator_2.bus_samples;
  assign bus_samples[3] = latency_tb.dut.u_correlator_3.bus_samples;

  for (genvar m = 0; m < 2; m++) begin : g_surface_probe
    assign surface_read[0][m] = latency_tb.dut.u_correlator_0.surface.macros[m].surface.enable
                              & ~latency_tb.dut.u_correlator_0.surface.macros[m].surface.write;
    assign surface_read[1][m] = latency_tb.dut.u_correlator_1.surface.macros[m].surface.enable
                              & ~latency_tb.dut.u_correlator_1.surface.macros[m].surface.write;
    assign surface_read[2][m] = latency_tb.dut.u_correlator_2.surface.macros[m].surface.enable
                              & ~latency_tb.dut.u_correlator_2.surface.macros[m].surface.write;
    assign surface_read[3][m] = latency_tb.dut.u_correlator_3.surface.macros[m].surface.enable
                              & ~latency_tb.dut.u_correlator_3.surface.macros[m].surface.write;
    assign surface_addr[0][m] = latency_tb.dut.u_correlator_0.surface.macros[m].surface.addr;
    assign surface_addr[1][m] = latency_tb.dut.u_correlator_1.surface.macros[m].surface.addr;
    assign surface_addr[2][m] = latency_tb.dut.u_correlator_2.surface.macros[m].surface.addr;
    assign surface_addr[3][m] = latency_tb.dut.u_correlator_3.surface.macros[m].surface.addr;
    assign surface_rdata[0][m] = latency_tb.dut.u_correlator_0.surface.macros[m].surface.rdata;
    assign surface_rdata[1][m] = latency_tb.dut.u_correlator_1.surface.macros[m].surface.rdata;
    assign surface_rdata[2][m] = latency_tb.dut.u_correlator_2.surface.macros[m].surface.rdata;
    assign surface_rdata[3][m] = latency_tb.dut.u_correlator_3.surface.macros[m].surface.rdata;
  end

  assign points = latency_tb.dut.points;
  assign ring_valid = {latency_tb.ring_out_valid, latency_tb.dut.end_ring_valid, latency_tb.dut.hop_ring_valid};
  assign clk_reset_done = {latency_tb.dut.clk_rst_n, latency_tb.dut.u_correlator_3.clk_rst_n, latency_tb.dut.u_correlator_2.clk_rst_n,
                           latency_tb.dut.u_correlator_1.clk_rst_n, latency_tb.dut.u_correlator_0.clk_rst_n};
  assign ring_reset_done = {latency_tb.dut.ring_domain_rst_n, latency_tb.dut.u_correlator_3.ring_domain_rst_n,
                            latency_tb.dut.u_correlator_2.ring_domain_rst_n, latency_tb.dut.u_correlator_1.ring_domain_rst_n,
                            latency_tb.dut.u_correlator_0.ring_domain_rst_n};

endmodule
