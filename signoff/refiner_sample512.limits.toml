# Yakima-CORR derivative top refiner_sample512, with two 512x64 sample macros: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # size setting: the plan of 26,000 own cells, corrected from the first estimate of 13,000; the size bar is 1.5 times this

[limits]
ir_drop_pct = 1.0                  # the top's share of 3% per rail; the correlator takes 2%

[routing]
top_layer = "Metal5"               # no top-level signal above Metal5
top_supply_layer = "TopMetal2"

# CLOCKS
[[timing.clock]]
name = ["clk*"]                    # release 5.0, the 150 MHz grade; releases 1.0 to 4.1: 7.5 ns
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ring_clk*"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["*"]                       # scan shift, and from release 5.1 stuck-at capture, both clocks from the tester
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# PORTS IN FUNCTIONAL MODE
# The neighbours' delays are absolute, so release 5.0 keeps them in ns.
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["command_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]                       # any other port with a delay meets the tightest interface budget
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.75]

# PORTS IN SCAN SHIFT AND CAPTURE
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_epoch_cycles"      # FIGURE epoch_cycles: 16 channels x 8 passes on one block
max = 133333                       # 1 ms at 7.5 ns, so that the 150 MHz grade still serves a 133 MHz clock (1 ms at 6.667 ns is 150,000)

# OUTLINE
[[goal]]
figure = "die_area_um2"            # release 6.0: the strip rule with 72,518 um2 less macro area gives about 112 um less strip than release 5.1's 4,671.84 x 1,160.46 um; at least 70 um less is required
max = 5340000

# POWER
[[goal]]
figure = "power_mw"                # release 2.0: on the workload at the typical corner, the four correlators included, 15% below release 1.0's 128.7 mW; release 5.0 meets it at 6.667 ns
max = 110.0
