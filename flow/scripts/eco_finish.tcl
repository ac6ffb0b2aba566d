read_db $::env(ECO_RESULTS)/6_0_best.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_RESULTS)/6_final_$corner.spef
}

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/scan_exceptions.tcl
if {[info procs broadcast_bounds] ne ""} {
  broadcast_bounds
}
puts [format "eco final: setup WNS %.3f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
check_antennas

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
