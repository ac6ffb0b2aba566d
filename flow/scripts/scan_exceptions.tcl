# SHIFT PATHS AT THE FUNCTIONAL CLOCK
# The flow times the shift paths at the functional period, so that repair
# sees them. A path that leaves a lockup latch can't be judged there: a
# segment's end latch opens half a cycle before scan_next is due, a latch
# between clk and ring_clk meets ring_clk at an unrelated edge, and at the
# top the far block's end latch reaches the capture flops through four
# return lanes. Their setup is left to the shift mode at 40 ns, and their
# hold stays in the flow.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_false_path -setup -through $lockup_outputs
}
set capture_inputs [get_pins -quiet scan_capture_*/D]
if {[llength $capture_inputs] > 0} {
  set_false_path -setup -to $capture_inputs
}
# A chain may start on ring_clk flops, behind a scan_in timed on clk.
# Sign-off's func mode bounds that as a crossing, at one clk period, which a
# trial missed by 65 fs while the flow had left it untimed, so the flow
# bounds it the same. At the top the correlators count as ring_clk registers
# too, and the lanes into the first one keep their own bound.
set ring_flops {}
foreach register [all_registers -clock ring_clk] {
  if {[get_property $register ref_name] ne "correlator"} {
    lappend ring_flops $register
  }
}
# The correlator's constraints add the registers' mean clock arrival, which
# its input delays count from, and the flow follows them.
source [file join $::env(FLOW_SCRIPTS) .. .. constraints budgets.tcl]
set lane_arrival 0.0
if {[llength [info procs ::mean_arrivals]] > 0} {
  set lane_arrival [tcl::mathfunc::max 0.0 {*}[::mean_arrivals clk]]
}
if {[llength $ring_flops] > 0 && [llength [get_ports -quiet scan_in*]] > 0} {
  set_max_delay -ignore_clock_latency [expr {$func_clk_period + $lane_arrival}] -from [get_ports scan_in*] -to $ring_flops
}
