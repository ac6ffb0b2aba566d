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
read_sdc constraints/refiner.sdc
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_TOP_SPEF)
# Antenna and buffer cells beside the instances share their prefix, so the
# four instances are named in full.
foreach position {0 1 2 3} {
  read_spef -path u_correlator_$position $::env(FLAT_BLOCK_SPEF)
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
close $out
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
with_output_to_variable hold_paths {report_checks -path_delay min -group_path_count 5 -digits 3}
set out [open $report a]
puts $out $paths
puts $out $hold_paths
close $out
puts [format "flat timing %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
