# Flat timing of the refiner with its four correlators, one mode and corner a session.
# Reads both levels' final netlists and extracted parasitics, so paths that cross
# an instance's edge are timed through its real cells and wires.

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    error "flat timing: $name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

# PORT REFERENCE
# The top's port delays count from the mean clock arrival at the top's own
# registers, as in its sign-off, where the correlators are macros. A first
# session (FLAT_STEP=reference) finds that mean and the register nearest it
# and writes them to FLAT_REFERENCE_FILE; the timing session reads them
# before the SDC. FLAT_PORT_REFERENCE=all keeps the SDC's own mean over every
# register of the flat netlist, the correlators' included, for comparison.
set step timing
if {[info exists ::env(FLAT_STEP)]} {
  set step $::env(FLAT_STEP)
}
set reference_kind top
if {[info exists ::env(FLAT_PORT_REFERENCE)]} {
  set reference_kind $::env(FLAT_PORT_REFERENCE)
}
if {$step ni {reference timing} || $reference_kind ni {top all}} {
  error "flat timing: unknown step $step or reference $reference_kind"
}
if {$reference_kind eq "top" && ![info exists ::env(FLAT_REFERENCE_FILE)]} {
  error "flat timing: FLAT_REFERENCE_FILE is not set"
}
if {$step eq "timing" && $reference_kind eq "top"} {
  set reference_file [open $::env(FLAT_REFERENCE_FILE)]
  foreach line [split [read $reference_file] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      error "flat timing: unreadable reference line '$line'"
    }
    lassign $line clock pin mean
    dict set ::top_port_reference $clock pin $pin
    dict set ::top_port_reference $clock mean $mean
  }
  close $reference_file
  foreach clock {clk ring_clk} {
    if {![dict exists $::top_port_reference $clock]} {
      error "flat timing: no reference for $clock in $::env(FLAT_REFERENCE_FILE)"
    }
  }
}
foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)] {
  if {![file exists $path]} {
    error "flat timing: missing $path"
  }
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_home $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "flat timing: unknown corner $corner"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {256x64 256x32 256x48} {
  read_liberty $sram_home/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_corner.lib
}

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design refiner

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc constraints/refiner.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_TOP_SPEF)
# Antenna and buffer cells beside the instances share their prefix, so the
# four instances are named in full.
foreach position {0 1 2 3} {
  read_spef -path u_correlator_$position $::env(FLAT_BLOCK_SPEF)
}

# CLOCK ARRIVALS
# The timer gives INF for what no path reaches, which Tcl takes for a number.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Clock pins of the rising-edge registers with their arrival, midway between
# early and late. Macros and clock gates are no sinks of the tree and are
# left out. The pattern picks the registers by name.
proc clock_sinks {clock pattern {exclude ""}} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $pattern $name]} continue
    if {$exclude ne "" && [string match $exclude $name]} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    lappend sinks [list $name [expr {($early + $late) / 2.0}]]
  }
  return $sinks
}

proc sinks_mean {sinks what} {
  if {![llength $sinks]} {
    error "flat timing: no register with a clock arrival in $what"
  }
  expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}
}

# The top's own registers, and the one nearest their mean
proc top_reference {clock} {
  set sinks [clock_sinks $clock * u_correlator_*]
  set mean [sinks_mean $sinks "the top's own $clock registers"]
  set nearest [lindex [lsort -real -index 1 [lmap sink $sinks {
    list [lindex $sink 0] [expr {abs([lindex $sink 1] - $mean)}] }]] 0 0]
  list $nearest $mean
}

if {$step eq "reference"} {
  with_output_to_variable timed {report_worst_slack -max}
  set out [open $::env(FLAT_REFERENCE_FILE) w]
  foreach clock {clk ring_clk} {
    lassign [top_reference $clock] pin mean
    puts $out [list $clock $pin [format %.6f $mean]]
  }
  close $out
  puts "flat timing $mode $corner: port reference written to $::env(FLAT_REFERENCE_FILE)"
  exit
}

# RESULTS
proc figure {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
    error "flat timing: no figure in '$text'"
  }
  return $value
}
set setup_wns [figure {report_worst_slack -max -digits 4}]
set hold_wns [figure {report_worst_slack -min -digits 4}]
set setup_tns [figure {report_tns -max -digits 4}]
set hold_tns [figure {report_tns -min -digits 4}]

set out [open $report w]
puts $out [format "mode %s corner %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
set reference_line "port_reference $reference_kind"
foreach clock {clk ring_clk} {
  lassign [top_reference $clock] pin top_mean
  set all_mean [sinks_mean [clock_sinks $clock *] "the flat netlist"]
  append reference_line [format " %s top %.3f all %.3f" $clock $top_mean $all_mean]
}
puts $out $reference_line

# Worst slack of the top's own ports, which the reference moves
proc port_slack {check direction} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|ring_clk)$}]
  if {$direction eq "from"} {
    set ends [list -from [get_ports $inputs]]
  } else {
    set ends [list -to [all_outputs]]
  }
  with_output_to_variable text {report_checks -path_delay $check {*}$ends -group_path_count 1 -digits 4}
  if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> value]} {
    error "flat timing: no $check slack $direction the ports"
  }
  return $value
}
puts $out [format "port_slack inputs setup %.3f hold %.3f outputs setup %.3f hold %.3f" \
  [port_slack max from] [port_slack min from] [port_slack max to] [port_slack min to]]
close $out
with_output_to_variable paths {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3}
with_output_to_variable hold_paths {report_checks -path_delay min -group_path_count 10 -digits 3}
set out [open $report a]
puts $out $paths
puts $out $hold_paths
close $out

# PARTITION BUDGETS
# Each instance's ports are judged as its own constraints see them: times
# count from the mean clock arrival at the instance's registers, as
# at_mean_arrival sets them. An output's outside delay is what the flat
# required time leaves of the period after setup uncertainty.
source [file join [file dirname [file normalize [info script]]] .. constraints budgets.tcl]
if {$mode in {shift capture}} {
  set period $shift_period
  set broadcast_arrival 16.0
  set return_required 16.0
  set scan_input 22.0
  set scan_output 16.0
} else {
  set period $func_clk_period
  set scan_input $scan_lane_input
  set scan_output 3.75
}
set setup_uncertainty 0.225
set hold_uncertainty 0.05
set periods [dict create clk $period ring_clk $ring_clk_period]

# A feedthrough's figure holds the channel after it (0.05 ns), so its output
# is read at the loads outside the instance (see load_times).
set channel 0.05
set broadcast_through [expr {$broadcast_feedthrough + $channel}]
set return_through [expr {$return_feedthrough + $channel}]

# group kind clock max min pins
set budgets [list \
  [list broadcast_in input clk $broadcast_arrival 0.0 {broadcast_in[*]}] \
  [list broadcast_through feedthrough {} $broadcast_through 0.3 {broadcast_in broadcast_out 0 48}] \
  [list return_out output clk $return_required 0.0 {return_out[*]} {0 55}] \
  [list return_through feedthrough {} $return_through {} {return_in return_out 56 168}] \
  [list ring_in input ring_clk 16.0 0.0 {ring_in_valid ring_in_data[*]}] \
  [list ring_next output ring_clk 16.0 0.0 {ring_next_valid ring_next_data[*]}] \
  [list ring_back_through feedthrough {} 3.0 {} {ring_back_in_valid ring_back_out_valid 0 0 ring_back_in_data ring_back_out_data 0 8}] \
  [list scan_in input clk $scan_input 0.0 {scan_in[*]}] \
  [list scan_next output clk $scan_output 0.0 {scan_next[*]}] \
  [list scan_back_through feedthrough {} 3.0 {} {scan_back_in scan_back_out 0 16}] \
  [list clk_out clock {} 0.5 0.0 {clk clk_out}] \
  [list ring_clk_out clock {} {} {} {ring_clk ring_clk_out}] \
  [list rst_n reset {} $period {} {rst_n}] \
  [list ring_rst_n reset {} $period {} {ring_rst_n}]]

# Worst late and early arrival, and worst late and early required time;
# empty where nothing is timed.
proc pin_times {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "flat timing: no pin $name"
  }
  set late {}
  set early {}
  set late_required {}
  set early_required {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[finite $arrival]} {
      lappend late $arrival
      if {[finite $slack]} {
        lappend late_required [expr {$arrival + $slack}]
      }
    }
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {[finite $arrival]} {
      lappend early $arrival
      if {[finite $slack]} {
        lappend early_required [expr {$arrival - $slack}]
      }
    }
  }
  list [extreme max $late] [extreme min $early] [extreme min $late_required] [extreme max $early_required]
}

# The timer reads an instance's output pin at its driver, before the wire.
# The loads of the net outside, the next instance's input or a register of
# the top, give the arrival after the channel. Antenna diodes are no loads.
proc load_times {name} {
  set late {}
  set early {}
  foreach net [get_nets -of_objects [get_pins $name]] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[string match block_antenna* [get_full_name $load]]} continue
      lassign [pin_times [get_full_name $load]] load_late load_early
      if {$load_late ne ""} { lappend late $load_late }
      if {$load_early ne ""} { lappend early $load_early }
    }
  }
  list [extreme max $late] [extreme min $early]
}

proc extreme {which values} {
  if {![llength $values]} {
    return {}
  }
  tcl::mathfunc::$which {*}$values
}

proc shown {value} {
  if {$value eq ""} {
    return --
  }
  format %.3f $value
}

proc clock_rise {name check} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "flat timing: no pin $name"
  }
  set value [get_property $pin arrival_${check}_rise]
  if {![finite $value]} {
    return {}
  }
  return $value
}

# Mean clock arrival at an instance's registers
proc mean_arrival {instance clock} {
  sinks_mean [clock_sinks $clock $instance/*] "$clock registers of $instance"
}

proc bus_pins {instance pattern} {
  set names [lmap pin [get_pins -quiet $instance/$pattern] { get_full_name $pin }]
  if {![llength $names]} {
    error "flat timing: no pin $instance/$pattern"
  }
  return $names
}

proc bit_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

set positions {0 1 2 3}
set means {}
foreach position $positions {
  foreach clock {clk ring_clk} {
    dict set means $position $clock [mean_arrival u_correlator_$position $clock]
  }
}

# Each value is the worst of the group at one position: the largest for a
# maximum, the smallest for a minimum.
proc judge {values limit check} {
  set missed {}
  foreach position {0 1 2 3} value $values {
    if {$value eq "--" || $limit eq ""} continue
    if {($check eq "max" && $value > $limit) || ($check eq "min" && $value < $limit)} {
      lappend missed u_correlator_$position
    }
  }
  if {$limit eq ""} {
    return --
  }
  if {[llength $missed]} {
    return "miss:[join $missed ,]"
  }
  return pass
}

set rows {}
foreach budget $budgets {
  lassign $budget group kind clock maximum minimum pattern range
  set late_values {}
  set early_values {}
  foreach position $positions {
    set instance u_correlator_$position
    set late {}
    set early {}
    switch $kind {
      input {
        set mean [dict get $means $position $clock]
        foreach part $pattern {
          foreach name [bus_pins $instance $part] {
            lassign [pin_times $name] arrival early_arrival
            if {$arrival ne ""} { lappend late [expr {$arrival - $mean}] }
            if {$early_arrival ne ""} { lappend early [expr {$early_arrival - $mean}] }
          }
        }
      }
      output {
        set mean [dict get $means $position $clock]
        set clock_period [dict get $periods $clock]
        foreach part $pattern {
          foreach name [bus_pins $instance $part] {
            if {[llength $range] && ([bit_index $name] < [lindex $range 0] || [bit_index $name] > [lindex $range 1])} continue
            lassign [pin_times $name] - - required early_required
            if {$required ne ""} {
              lappend late [expr {$mean + $clock_period - $setup_uncertainty - $required}]
            }
            if {$early_required ne ""} {
              lappend early [expr {$mean + $hold_uncertainty - $early_required}]
            }
          }
        }
      }
      feedthrough {
        foreach {from to offset width} $pattern {
          if {$width == 0} {
            set pairs [list $instance/$from $instance/$to]
          } else {
            set pairs {}
            for {set bit 0} {$bit < $width} {incr bit} {
              lappend pairs $instance/$from\[$bit\] $instance/$to\[[expr {$bit + $offset}]\]
            }
          }
          foreach {input output} $pairs {
            lassign [pin_times $input] in_late in_early
            lassign [load_times $output] out_late out_early
            if {$in_late ne "" && $out_late ne ""} { lappend late [expr {$out_late - $in_late}] }
            if {$in_early ne "" && $out_early ne ""} { lappend early [expr {$out_early - $in_early}] }
          }
        }
      }
      clock {
        lassign $pattern from to
        set in_late [clock_rise $instance/$from max]
        set out_late [clock_rise $instance/$to max]
        set in_early [clock_rise $instance/$from min]
        set out_early [clock_rise $instance/$to min]
        if {$in_late ne "" && $out_late ne ""} { lappend late [expr {$out_late - $in_late}] }
        if {$in_early ne "" && $out_early ne ""} { lappend early [expr {$out_early - $in_early}] }
      }
      reset {
        lassign [pin_times $instance/$pattern] arrival
        if {$arrival ne ""} { lappend late $arrival }
      }
    }
    lappend late_values [shown [extreme max $late]]
    lappend early_values [shown [extreme min $early]]
  }
  lappend rows [list $group max $maximum $late_values]
  if {$minimum ne ""} {
    lappend rows [list $group min $minimum $early_values]
  }
}

set out [open $report a]
puts $out "PARTITION BUDGETS mode $mode corner $corner"
puts $out [format "%-18s %-5s %7s %14s %14s %14s %14s  %s" group check limit \
  u_correlator_0 u_correlator_1 u_correlator_2 u_correlator_3 verdict]
foreach clock {clk ring_clk} {
  set values [lmap position $positions { format %.3f [dict get $means $position $clock] }]
  puts $out [format "%-18s %-5s %7s %14s %14s %14s %14s  %s" mean_$clock ref -- {*}$values --]
}
set missed 0
foreach row $rows {
  lassign $row group check limit values
  set verdict [judge $values $limit $check]
  if {[string match miss* $verdict]} {
    incr missed
  }
  puts $out [format "%-18s %-5s %7s %14s %14s %14s %14s  %s" $group $check [shown $limit] {*}$values $verdict]
}
puts $out "END PARTITION BUDGETS"
close $out

puts [format "flat timing %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f), %d budget rows missed" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $missed]
