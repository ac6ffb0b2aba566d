foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

# TIMING
# The changed top is timed as the flow's ECO times release 4.0, with
# sign-off's extraction and corner factors.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/extract_corners.tcl
extract_corners $::env(ECO_RESULTS)/6_final

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/scan_exceptions.tcl

puts [format "change: setup WNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# NEW PATHS
# The flag's D pin, through the gated set term, at both corners.
set flag_pin [get_pins $::env(ECO_FLAG_REGISTER)/D]
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [find_timing_paths -to $flag_pin -path_delay $delay -corner $corner]
    puts [format "change: flag D %s slack %.3f ns at %s" $delay [get_property $path slack] $corner]
  }
}
report_checks -to $flag_pin -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -to $flag_pin -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_checks -through [get_nets multipath_off_*] -path_delay max -corner slow -digits 3
report_checks -through [get_nets multipath_off_*] -path_delay min -corner fast -digits 3

check_antennas -report_file $::env(ECO_REPORT_DIR)/antenna.rpt

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
