# MODE
# Sign-off names the mode: func, shift, or capture (stuck-at capture, with
# test_mode 1, scan_en 0 and both clocks from the tester at 40 ns). The flow
# and synthesis read this file with no mode and get "flow": functional clocks
# with scan_en left free, so that placement and repair also see the shift
# paths into the scan flops. Capture times the functional paths on the same
# trees as func, so the flow's hold repair already covers it.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture flow}} {
    error "correlator.sdc: unknown mode $mode"
}

# PERIODS AND BUDGETS
# The flow reads a copy of this file from its results folder, so the shared
# file is also looked for in the project's folder.
set budget_files [list [file join [file dirname [file normalize [info script]]] budgets.tcl] \
    [file join [pwd] constraints budgets.tcl]]
if {[info exists ::env(PROJECT_HOME)]} {
    lappend budget_files [file join $::env(PROJECT_HOME) constraints budgets.tcl]
}
set budget_file ""
foreach candidate $budget_files {
    if {[file exists $candidate]} {
        set budget_file $candidate
        break
    }
}
if {$budget_file eq ""} {
    error "correlator.sdc: no constraints/budgets.tcl beside it or in [pwd]"
}
source $budget_file
source [file join [file dirname $budget_file] mean_arrivals.tcl]

# CLOCKS
if {$mode in {shift capture}} {
    set clk_period $shift_period
} else {
    set clk_period $func_clk_period
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

# Forwarded clocks for the next instance
create_generated_clock -name clk_out -source [get_ports clk] -divide_by 1 [get_ports clk_out]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk] -divide_by 1 [get_ports ring_clk_out]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Both controls are static in a mode. In the flow scan_en stays free and is
# bounded like a static input further down.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views of the block are written with TIMING_VIEW set, because a
# driving cell on the clock port would be counted into every arc of the view.
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]
if {!$timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

    # In place the broadcast comes from the previous instance's sg13g2_buf_16
    # or the top's, whose sharper edge took 9 ps off the fast corner's
    # feedthrough at the first instance, so the early side assumes that driver.
    set_driving_cell -min -lib_cell sg13g2_buf_16 -pin X [get_ports broadcast_in*]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_ring_clk [at_mean_arrival ring_clk]

# Every interface port gets 16 ns in shift and capture. A lane leaves the
# previous segment through its end latch, which opens on the falling edge, so
# scan_in counts from half a period: 22 ns at 40 ns. In func the first
# instance's lanes come 1.5 mm from the top's own scan_in ports, which have
# 3.4 ns, and take 5.5 ns.
if {$mode in {shift capture}} {
    set broadcast_arrival 16.0
    set return_required 16.0
    set scan_input 22.0
    set scan_output 16.0
} else {
    set scan_input $scan_lane_input
    set scan_output 3.75
}

# BROADCAST
# The bus reaches u_correlator_3 after three feedthroughs, so every
# instance gets that arrival.
set_input_delay {*}$on_clk -max $broadcast_arrival [get_ports broadcast_in*]
set_input_delay {*}$on_clk -min 0.0 [get_ports broadcast_in*]

# The feedthrough has no register. Its bound holds the input delay, which
# the timer counts into a path that starts at a port, and the registers'
# mean clock arrival that the input delay is measured from once the tree is
# built. With several corners loaded the maximum bound takes the latest
# corner and the minimum the earliest.
# The forwarded clock must cross faster than the data, so that each hop adds
# hold margin at the next instance's input register. The minimum keeps the
# fastest broadcast bit behind the clock feedthrough (0.22 ns when routed).
# Both bounds follow the tree, so an ECO that moves it calls this again.
# The mode's arrival and feedthrough are kept as the procedure's defaults.
proc broadcast_bounds [list [list arrival $broadcast_arrival] [list feedthrough $broadcast_feedthrough]] {
    set clk_arrivals [mean_arrivals clk]
    set_max_delay -ignore_clock_latency [expr {$arrival + $feedthrough + [tcl::mathfunc::max 0.0 {*}$clk_arrivals]}] \
        -from [get_ports broadcast_in*] -to [get_ports broadcast_out*]
    set_min_delay -ignore_clock_latency [expr {[tcl::mathfunc::min {*}$clk_arrivals] + 0.3}] \
        -from [get_ports broadcast_in*] -to [get_ports broadcast_out*]
}
broadcast_bounds

# RETURN SLOTS
# The own slot of u_correlator_3 crosses three feedthroughs against the
# forwarded clock before the fitter input register takes it.
set_output_delay {*}$on_clk -max $return_required [get_ports return_out*]
set_output_delay {*}$on_clk -min 0.0 [get_ports return_out*]

# Slots 1 to 3 pass straight through. The output delay above is taken off
# this bound, so the feedthrough itself keeps its own bound.
set_max_delay -ignore_clock_latency [expr {$return_required + $return_feedthrough}] \
    -from [get_ports return_in*] -to [get_ports return_out*]

# RING
set_input_delay {*}$on_ring_clk -max 16.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$on_ring_clk -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$on_ring_clk -max 16.0 [get_ports ring_next_*]
set_output_delay {*}$on_ring_clk -min 0.0 [get_ports ring_next_*]

# The return lane is a buffered feedthrough with no register. Four hops of
# it must fit within the 16 ns that ring_next leaves outside the block.
set lane_feedthrough 3.0
set_max_delay -ignore_clock_latency $lane_feedthrough \
    -from [get_ports ring_back_in*] -to [get_ports ring_back_out*]

# SCAN LANES
set_input_delay {*}$on_clk -max $scan_input [get_ports scan_in*]
set_input_delay {*}$on_clk -min 0.0 [get_ports scan_in*]
set_output_delay {*}$on_clk -max $scan_output [get_ports scan_next*]
set_output_delay {*}$on_clk -min 0.0 [get_ports scan_next*]

# Each lane leaves through its segment's lockup latch, which opens on the
# falling edge, so scan_next can't meet a functional output budget. In func
# mode scan_en is held at 0, so the next segment's first scan flop takes its
# D and never its scan input: the path is false there, and it is timed in
# shift mode at 40 ns. Its hold check stays.
if {$mode eq "func"} {
    set_false_path -setup -to [get_ports scan_next*]
}

# A lane may begin on a ring_clk flop, so scan_in also crosses into the ring
# domain. Like every crossing it gets one clk period as a bound. The input
# delay counts from the registers' mean clock arrival, so the bound adds that
# arrival, as the feedthrough bounds do. At 7.5 ns the bound left it out and
# still met, and at 6.667 ns the input delay alone passed it. A capture
# pattern pulses one clock alone, so capture takes the tester cycle, here and
# for the crossings below.
if {$mode eq "capture"} {
    set crossing_bound $shift_period
} else {
    set crossing_bound $func_clk_period
}
if {$mode in {func capture}} {
    set_max_delay -ignore_clock_latency [expr {$crossing_bound + [tcl::mathfunc::max 0.0 {*}[mean_arrivals clk]]}] \
        -from [get_ports scan_in*] -to [get_clocks ring_clk]
}

# The return lane of the chains, as for the ring.
set_max_delay -ignore_clock_latency $lane_feedthrough \
    -from [get_ports scan_back_in*] -to [get_ports scan_back_out*]

# RESETS AND STATIC INPUTS
# Both resets are asserted asynchronously and reach only their reset
# synchronizers, and the next instance through the feedthrough. They get
# one period of clk as a bound and no hold check. In shift and capture
# test_mode passes the raw resets to the registers, and the tester changes
# them only with both clocks stopped, so the same bound holds there.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The same bound names the feedthrough outputs, so that the timer takes
# them for constrained endpoints.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_ports rst_n_out]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports ring_rst_n] -to [get_ports ring_rst_n_out]

# The top ties position, so it never changes while the clocks run.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports position*]
set_false_path -hold -from [get_ports position*]

if {$mode eq "flow"} {
    # scan_en only changes with the clocks stopped, so it gets the same
    # bound as a static input.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en] -to [get_ports scan_en_out]
}

# CLOCK CROSSINGS
# The bin enable reaches clk through a synchronizer. Its bound keeps the
# first stage within one clk period, and there is no hold relation between
# asynchronous clocks. In shift both clocks come from the tester in phase,
# so the chains' lockup latches between them are timed as usual.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# In shift every flop takes its scan input, so a synchronizer's first stage
# ignores the foreign D that its crossing brings. Its hold there is left out;
# the crossing itself is bounded in the other modes.
if {$mode eq "shift"} {
    set_false_path -hold -from [get_clocks ring_clk] -to [get_pins -hierarchical *stage_first*/D]
}
