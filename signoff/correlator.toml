include = "signoff/correlator.limits.toml"
design = "build/designs/correlator.json"

[files]
synth = "build/correlator/synth.v"
def = "build/correlator/final.def"
gds = "build/correlator/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/correlator.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator.sdc"]

# Stuck-at capture: test_mode 1, scan_en 0, both clocks from the tester
[[mode]]
name = "capture"
sdc = ["constraints/correlator.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The top's memories, for the refiner's testbench that tests the correlator in place
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS IN FUNCTIONAL MODE
[[timing.port]]
name = ["broadcast_in*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["return_out*"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["ring_in_*", "ring_next_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_next*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.75]

# PORT BUDGETS IN SCAN SHIFT AND CAPTURE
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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through each domain's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets, changing them only with both clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["bin_enable"]
reason = "the bin enable of the ring node's CONTROL register, taken in clk at the first beat of a pass"

[[crossing]]
scheme = "static"
from = ["position"]
reason = "tied to the instance's place by the top"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_next*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments and at every change of clock, transparent while the clock of the flop before them is low"
