include = "signoff/refiner.limits.toml"
design = "build/exponent/refiner.json"

[vars]
correlator_views = "build/correlator"

# The top of release 1.1: release 1.0's top with the functional ECO of
# eco/exponent, judged on the same limits. Every setting below but [files],
# [frozen] and the goals repeats signoff/refiner.toml.
[files]
synth = "build/exponent/synth.v"
def = "build/exponent/final.def"
gds = "build/exponent/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/refiner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/refiner.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "correlator"
lef = "$correlator_views/correlator.lef"
gds = "build/correlator/final.gds"
# The correlator's own passing run judged drc and lvs on this GDS, so the top
# takes the instance as a black box in both.
report = "build/signoff/correlator/report.json"
lib = { slow = "$correlator_views/correlator_slow.lib", typical = "$correlator_views/correlator_typ.lib", fast = "$correlator_views/correlator_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_correlator_*.rst_n", "u_correlator_*.ring_rst_n"]
modes = ["func"]
reason = "each correlator synchronizes the raw resets with its own reset_sync, which its own sign-off judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through each domain's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request", "u_ring_bridge.acknowledge"]
reason = "four-phase request and acknowledge between node 0's ring side and its clk side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.clk_awake"]
reason = "the clk domain's reset state, read by node 0 in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.frame"]
reason = "the held frame is stable while the request is high, and taken in clk only after request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response", "u_ring_bridge.refused"]
reason = "held stable while the acknowledge is high, and taken in the ring domain only after acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.stopped_clk"]
reason = "the fitter's stopped flag, registered in clk and read by node 0's STATUS register"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.request_pointer", "u_ring_bridge.request_low"]
reason = "the shape entry, table select and low half are held in the ring domain while the request is high, and the clk side writes the table only in the cycle that the synchronized request is taken"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_correlator_*.scan_next"]
to = ["u_correlator_*.scan_in"]
modes = ["func"]
reason = "scan lanes that begin on a ring_clk flop; in func mode scan_en is 0, so those flops take their D and never their scan input"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments and at every change of clock, transparent while the clock of the flop before them is low"

# DECKS
# The top is a merged die of about 5.6 mm2 with the four correlators; the
# extra rules run on one core and would take hours there. They run on the
# correlator, which is drawn once, and a release leaves them out at this
# size too.
[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["command_data[13]", "command_data[14]", "command_data[15]", "command_data[62]", "command_data[63]"]
reason = "reserved bits of a command, ignored as the interface states"

# FROZEN
# The ECO starts from release 1.0's final top and may change only what the
# change itself needs.
[frozen]
start = "build/refiner/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_fitter.fit_exponent*",                  # new registers and their clock sinks
  "u_result_queue.g_job*.job_fields[109]*",
  "u_result_queue.g_job*.job_fields[110]*",
  "u_result_queue.g_job*.job_fields[111]*",
  "u_result_queue.g_job*.job_fields[112]*",
  "eco_exponent_*",                          # the new cones, ties and clock leaves
  # the old cones of result_data[57:54], which only word 1 used
  "_29236_",
  "_29237_",
  "_29238_",
  "_29239_",
  "_29240_",
  "_29241_",
  "_29242_",
  "_29243_",
  "_29244_",
  "_29245_",
  "_29246_",
  "_29247_",
  "_29248_",
  "_29249_",
  "_29250_",
  "_29251_",
]
reason = "fit_exponent and the four jobs' job_fields[112:109] are the new registers of the block exponent, each on a leaf of its clock with room; cells named eco_exponent_* are their fan-in cones, their ties and the clock leaves split for them; _29236_ to _29251_ formed the old logic of result_data[57:54], which the new cones replace"

# ECO TARGETS
# From the ECO's own estimate, made from the description of the new cones:
# 20 registers, 73 cone cells, 20 ties, up to 20 clock leaves and about 20
# repair buffers, in gaps of fill that each lose about two fill cells and get
# one or two back; 16 cells of the old cones die; start cells are locked and
# held, so none is moved or resized; about 200 nets are rerouted, and as
# many again around them.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
