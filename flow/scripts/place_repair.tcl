# Setup is repaired once at placement, with ideal clocks, so that the stage
# can be judged on its slack before the tree is built.
source $::env(FLOW_SCRIPTS)/scan_exceptions.tcl
estimate_parasitics -placement
repair_timing_helper -setup
