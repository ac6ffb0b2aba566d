foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_VERILOG)
link_design $::env(CHECK_TOP)
puts "check: linked $::env(CHECK_TOP)"

# VIEW
# The level stands as one cell in a netlist of its own, as in the SoC.
if {$::env(CHECK_KIND) eq "view"} {
  foreach {clock period} $::env(CHECK_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  report_check_types -min_period
  puts "check: done"
  exit
}

# NETLIST
# The level's own netlist with its parasitics and the constraints of one mode.
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
report_clock_min_period
puts [format "check: setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]

# The view's tables are read at the slews that the constraints' driving
# cells give each input.
foreach port [all_inputs] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  puts [format "check: slew %s %.4f" [get_full_name $port] $slew]
}

# The port budgets count from the mean clock arrival at the level's
# registers, which the constraints measure with this procedure.
set ::clock_tree_built 1
source $::env(SIGNOFF_HOME)/sdc.tcl
foreach clock {clk ring_clk} {
  puts [format "check: arrival %s %.4f" $clock [mean_clock_arrival $clock]]
}
puts "check: done"
