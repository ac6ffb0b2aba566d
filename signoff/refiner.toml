include = "signoff/refiner.limits.toml"
design = "build/designs/refiner$design_variant.json"

[vars]
correlator_views = "build/correlator"
# "_case" names a design whose bench has only the multipath_off case, for
# gate simulation
design_variant = ""

[files]
synth = "build/refiner/synth.v"
def = "build/refiner/final.def"
gds = "build/refiner/final.gds"

# The multipath_off, full_tables and reset_ring_out cases run as a bench of
# their own, since the bench already has the twelve runs that sign-off allows
# a bench.
[[extra_bench]]
top = "refiner_tb"
files = ["tb/refiner_tb.sv"]
plusargs = ["+test=multipath_off", "+test=full_tables", "+test=reset_ring_out"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/refiner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/refiner.sdc"]

# Stuck-at capture: test_mode 1, scan_en 0, both clocks from the tester
[[mode]]
name = "capture"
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
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets, changing them only with both clocks stopped"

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
reason = "the held frame does not move from the request's rise until node 0 has seen the acknowledge, or has seen the clk side asleep under the request, and the clk side decodes it only in the cycle that it takes the synchronized request; a ring reset drops the request while the clk side may still take it for two cycles, and the frame buffer has no reset and does not move for at least six ring cycles after the reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response", "u_ring_bridge.refused"]
reason = "no reset; written only in the cycle that the clk side takes a request and raises the acknowledge, and the next take needs the request to fall and rise again, so they are stable when node 0 reads them after acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.stopped_clk"]
reason = "the fitter's stopped flag, registered in clk and read by node 0's STATUS register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.store", "u_ring_bridge.stored"]
reason = "level handshake that stores a done shape word in clk and reports it back to node 0"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.request_pointer", "u_ring_bridge.request_low", "u_ring_bridge.request_high"]
reason = "the shape entry, table select and word are held in the ring domain while store is high, and the clk side writes the table only in the cycle after the synchronized store rises; a ring reset drops store while the clk side may still write for two cycles, and these copies have no reset and change only at the next frame's fifth byte or later"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_correlator_*.scan_next"]
to = ["u_correlator_*.scan_in"]
modes = ["func", "capture"]
reason = "scan lanes that begin on a ring_clk flop; in func and capture scan_en is 0, so those flops take their D and never their scan input"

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
