# Yakima-CORR correlator partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # size setting: twice the planned 16,000 per instance, since synthesis settings alone move the count by half; the size bar is 1.5 times this

[limits]
ir_drop_pct = 2.0                  # the partition's share of 3% per rail; the top takes 1%

[routing]
top_layer = "Metal5"               # instances route signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"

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

# OUTLINE
[[goal]]
figure = "die_area_um2"            # release 3.0: 56% utilization at release 2.0's routed cell area, 740.16 x 1,149.12 um (release 1.0 to 2.0: 779.52 um wide); release 5.0 keeps this outline
max = 855000                       # 850,533 um2 and 0.5% for the grid

# POWER
[[goal]]
figure = "power_mw"                # release 2.0: on the workload at the typical corner, 10% below release 1.0's 22.8 mW; release 5.0 meets it at 6.667 ns
max = 20.5
