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
