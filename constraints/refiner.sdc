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
    error "refiner.sdc: unknown mode $mode"
}

# PERIODS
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
    error "refiner.sdc: no constraints/budgets.tcl beside it or in [pwd]"
}
source $budget_file
source [file join [file dirname $budget_file] mean_arrivals.tcl]

# CLOCKS
# The correlators forward both clocks through their own feedthroughs, which
# their timing views carry, so no clock is created inside them here.
if {$mode in {shift capture}} {
    set clk_period $shift_period
} else {
    set clk_period $func_clk_period
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Both controls are static in a mode. The correlators' timing views don't
# pass a constant on to their forwarded copies, so each instance's pins get
# the value too. In the flow scan_en stays free and is bounded like a static
# input further down.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_pins u_correlator_*/test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_pins u_correlator_*/scan_en]
} elseif {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_pins u_correlator_*/test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_pins u_correlator_*/scan_en]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_pins u_correlator_*/test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_pins u_correlator_*/scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_pins u_correlator_*/test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Flat timing reads this file with the correlators' registers in the
# netlist, and at_mean_arrival would count them into the mean. It names the
# top's own register nearest the top's own mean in ::top_port_reference, so
# that the ports are judged from the arrival that sign-off uses here.
if {[info exists ::top_port_reference]} {
    set on_clk [list -clock clk -reference_pin [get_pins [dict get $::top_port_reference clk pin]]]
    set on_ring_clk [list -clock ring_clk -reference_pin [get_pins [dict get $::top_port_reference ring_clk pin]]]
} else {
    set on_clk [at_mean_arrival clk]
    set on_ring_clk [at_mean_arrival ring_clk]
}

# Every interface port gets 16 ns in shift and capture.
if {$mode in {shift capture}} {
    set sample_input 16.0
    set command_input 16.0
    set result_input 16.0
    set main_output 16.0
    set scan_input 16.0
    set scan_output 16.0
} else {
    set sample_input 3.0
    set command_input 3.4
    set result_input 3.4
    set main_output 3.75
    set scan_input 3.4
    set scan_output 3.75
}

# SAMPLES
set_input_delay {*}$on_clk -max $sample_input [get_ports {sample_valid sample_data*}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {sample_valid sample_data*}]
set_output_delay {*}$on_clk -max $main_output [get_ports sample_ready]
set_output_delay {*}$on_clk -min 0.0 [get_ports sample_ready]

# COMMANDS
set_input_delay {*}$on_clk -max $command_input [get_ports {command_valid command_data*}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {command_valid command_data*}]
set_output_delay {*}$on_clk -max $main_output [get_ports command_ready]
set_output_delay {*}$on_clk -min 0.0 [get_ports command_ready]

# RESULTS
set_input_delay {*}$on_clk -max $result_input [get_ports result_ready]
set_input_delay {*}$on_clk -min 0.0 [get_ports result_ready]
set_output_delay {*}$on_clk -max $main_output [get_ports {result_valid result_data*}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {result_valid result_data*}]

# RING
set_input_delay {*}$on_ring_clk -max 16.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$on_ring_clk -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$on_ring_clk -max 16.0 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$on_ring_clk -min 0.0 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

# SCAN
set_input_delay {*}$on_clk -max $scan_input [get_ports scan_in*]
set_input_delay {*}$on_clk -min 0.0 [get_ports scan_in*]
set_output_delay {*}$on_clk -max $scan_output [get_ports scan_out*]
set_output_delay {*}$on_clk -min 0.0 [get_ports scan_out*]

# The capture flops take the lanes back from the far correlator's lockup
# latch, which opens on the falling edge, through four return lanes. In func
# mode scan_en is held at 0 and the capture flops drive only scan_out, which
# has no function there, so their setup is left to shift mode at 40 ns. Their
# hold check stays.
# The capture flops come with the scan chains, after global placement, so a
# netlist from before that has none.
set capture_inputs [get_pins -quiet scan_capture_*/D]
if {$mode eq "func" && [llength $capture_inputs] > 0} {
    set_false_path -setup -to $capture_inputs
}

# RESETS AND STATIC INPUTS
# Both resets are asserted asynchronously and reach only the reset
# synchronizers of each level, through the correlators' feedthroughs. They
# get one period of clk as a bound and no hold check. In shift and capture
# test_mode passes the raw resets to the registers, and the tester changes
# them only with both clocks stopped, so the same bound holds there.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The correlators' timing views have no check on their reset pins, so the
# same bound names those pins to keep them constrained endpoints.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_pins u_correlator_*/rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports ring_rst_n] -to [get_pins u_correlator_*/ring_rst_n]

if {$mode eq "flow"} {
    # scan_en only changes with the clocks stopped, so it gets the same
    # bound as a static input.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en] -to [get_pins u_correlator_*/scan_en]

    # The lanes reach ring_clk flops in the first correlator, and flat
    # timing judges them against its 5.5 ns scan_in budget, which counts
    # from the correlator's own mean clock arrival. The flow bounds them at
    # the period less 0.5 ns, which kept them at 4.72 ns of that budget in
    # the grade's trial. A bound of the budget from the top's mean arrival
    # let repair leave them at 5.56 ns.
    set_max_delay -ignore_clock_latency [expr {$clk_period - 0.5}] -from [get_ports scan_in*] -to [get_pins u_correlator_*/scan_in*]

    # The correlators' views meet the broadcast with a cycle to spare, so the
    # top's repair left the launch registers and their first buffer weak, and
    # the bus reached the far instance after its 4.5 ns budget. The plan gives
    # the hop from the launch register's clock pin to the first instance
    # 0.65 ns, and the launch registers stand up to 1.1 mm west of it, so the
    # flow holds the hop to 0.70 ns.
    set_max_delay -ignore_clock_latency 0.70 -to [get_pins u_correlator_0/broadcast_in*]

    # The flow holds the registered outputs 0.25 ns beyond their minimum.
    # It was added when flat timing counted the ports from the mean arrival
    # of every flat register, later than the top's own, and run14's outputs
    # missed flat hold by 0.046 ns. Flat timing now counts from the top's own
    # mean, as sign-off does, and reads their hold at +0.148 ns without the
    # margin (run14) and +0.385 ns with it (run15), so it is no longer needed
    # there. It is kept for the SoC, whose capturing registers see these
    # outputs through a clock tree that this block doesn't know, and so that
    # the routed top stays release 5.0's.
    set_output_delay {*}$on_clk -min -0.25 [get_ports {sample_ready command_ready result_valid result_data* scan_out*}]
}

# CLOCK CROSSINGS
# Ring writes reach clk by a four-phase handshake whose data is held while
# the request is high, and the stopped flag, the reset state and the
# acknowledge go back through synchronizers. The bound keeps every bit of a
# crossing within one clk period, and there is no hold relation between
# asynchronous clocks. In shift both clocks come from the tester in phase,
# so the chains' lockup latches between them are timed as usual.
# A capture pattern pulses one clock alone, so a crossing has a whole tester
# cycle to settle before the other clock's next pulse, and no capture edge of
# one clock meets a pulse of the other. Capture keeps the crossings' bound at
# that cycle and their hold left out.
if {$mode eq "capture"} {
    set crossing_bound $shift_period
} else {
    set crossing_bound $func_clk_period
}
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# A chain may begin on a ring_clk register, here or in the first correlator,
# so scan_in also crosses into the ring domain. Its bound adds the mean clock
# arrival that the input delay counts from, as the correlator's does, so that
# neither level allows the lane more than the other.
if {$mode in {func capture}} {
    set_max_delay -ignore_clock_latency [expr {$crossing_bound + [tcl::mathfunc::max 0.0 {*}[mean_arrivals clk]]}] \
        -from [get_ports scan_in*] -to [get_clocks ring_clk]
}

# In shift every flop takes its scan input, so the D of a clk register that
# a ring_clk register drives is never captured, and the shape tables, which
# only the ring loads in func mode, hold nothing that shifting uses. The hold
# of those crossing ends is left out in shift, while every scan input keeps
# its own; the crossings themselves are bounded in the other modes.
if {$mode eq "shift"} {
    set clk_data_pins {}
    foreach register [all_registers -clock clk -edge_triggered] {
        set pin [get_pins -quiet [get_full_name $register]/D]
        if {[llength $pin] > 0} {
            lappend clk_data_pins $pin
        }
    }
    set_false_path -hold -from [get_clocks ring_clk] -to $clk_data_pins
    set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_fitter.u_*.macro/A_*]
}
