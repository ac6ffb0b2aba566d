read_db $::env(ODB_FILE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The ECO leaves one file a corner, extracted as sign-off extracts.
set corner_spefs [lmap corner {slow fast} {
  string cat [file rootname $::env(SPEF_FILE)] _$corner.spef
}]
if {[file exists [lindex $corner_spefs 0]] && [file exists [lindex $corner_spefs 1]]} {
  foreach corner {slow fast} spef $corner_spefs {
    read_spef -corner $corner $spef
  }
} elseif {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(GLOBAL_ROUTED)] && $::env(GLOBAL_ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The port budgets take the registers' mean clock arrival, so the
# constraints are read once the wires are known.
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(SDC)
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_SCRIPTS)/scan_exceptions.tcl

# SUMMARY
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -corner slow -path_delay max -group_path_count 12 -format end
report_checks -corner slow -path_delay max -format full -fields {fanout cap slew}
report_checks -corner fast -path_delay min -group_path_count 5 -format end

# FEEDTHROUGHS
# Port to port delay of every data feedthrough, input delay taken off.
set pairs {rst_n rst_n_out ring_rst_n ring_rst_n_out scan_en scan_en_out ring_back_in_valid ring_back_out_valid}
for {set b 0} {$b < 48} {incr b} {
  lappend pairs "broadcast_in\[$b\]" "broadcast_out\[$b\]"
}
for {set b 0} {$b < 168} {incr b} {
  lappend pairs "return_in\[$b\]" "return_out\[[expr {$b + 56}]\]"
}
for {set b 0} {$b < 8} {incr b} {
  lappend pairs "ring_back_in_data\[$b\]" "ring_back_out_data\[$b\]"
}
for {set b 0} {$b < 16} {incr b} {
  lappend pairs "scan_back_in\[$b\]" "scan_back_out\[$b\]"
}
if {[llength [get_ports -quiet clk_out]]} {
  foreach corner {slow fast} {
    set delays {}
    foreach {from to} $pairs {
      set path [find_timing_paths -corner $corner -from [get_ports $from] -to [get_ports $to] -unconstrained -path_delay max]
      if {[llength $path] == 0} {
        puts "feedthrough $from to $to: no path"
        continue
      }
      set start [get_property [lindex [get_property $path points] 0] arrival]
      lappend delays [list [expr {[get_property $path arrival] - $start}] $to]
    }
    set delays [lsort -real -index 0 $delays]
    puts [format "%s: data feedthroughs %d, fastest %.3f ns (%s), slowest %.3f ns (%s)" $corner [llength $delays] \
      {*}[lindex $delays 0] {*}[lindex $delays end]]
  }
}
source $::env(FLOW_SCRIPTS)/clock_report.tcl

# PATH CLASSES
# The worst setup path at the slow corner of each class that the plan reads
# for the 150 MHz grade, by its start or end.
proc register_pins {pattern pin} {
  set pins {}
  foreach register [all_registers -edge_triggered] {
    if {[regexp $pattern [get_full_name $register]]} {
      lappend pins [get_pins [get_full_name $register]/$pin]
    }
  }
  return $pins
}

proc class_slack {label args} {
  if {[lsearch -exact $args {}] >= 0} {
    puts "class $label: no pins"
    return
  }
  set paths [find_timing_paths -path_delay max -corner slow {*}$args]
  if {[llength $paths] == 0} {
    puts "class $label: no path"
    return
  }
  set path [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
  puts [format "class %s: setup %.3f ns, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set macro_outputs [get_pins -quiet -hierarchical */A_DOUT*]
set macro_inputs [concat [get_pins -quiet -hierarchical */A_ADDR*] [get_pins -quiet -hierarchical */A_DIN*] \
  [get_pins -quiet -hierarchical */A_WEN] [get_pins -quiet -hierarchical */A_MEN]]
class_slack sram_read -from $macro_outputs
class_slack sram_write -to $macro_inputs
if {[llength [get_ports -quiet broadcast_out*]]} {
  class_slack surface_write -to [register_pins {^surface\.macro_wdata} D]
  class_slack surface -to [register_pins {^surface\.} D]
  class_slack window_sums -to [register_pins {^taps\.} D]
  class_slack carrier -to [register_pins {^(nco|wipe)} D]
  class_slack broadcast_input -from [get_ports broadcast_in*] -to [all_registers -edge_triggered]
  class_slack return_output -to [get_ports return_out*] -from [all_registers -edge_triggered]
  class_slack broadcast_feedthrough -to [get_ports broadcast_out*]
  class_slack return_feedthrough -from [get_ports return_in*]
} else {
  class_slack sample_read -to [register_pins {^u_broadcast_launch\.} D]
  class_slack fitter -to [register_pins {^u_fitter\.} D]
  class_slack result_ready -from [get_ports result_ready]
  class_slack outputs -to [get_ports {sample_ready command_ready result_valid result_data*}]
  class_slack broadcast_hop -to [get_pins u_correlator_0/broadcast_in*]
  class_slack return_hop -from [get_pins u_correlator_*/return_out*]
}
