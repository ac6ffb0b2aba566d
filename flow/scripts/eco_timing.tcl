read_db $::env(ODB_FILE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/scan_exceptions.tcl

proc report_slack {label} {
  puts [format "eco %s: setup WNS %.3f ns, TNS %.2f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}
report_slack before

# CELLS AS ROUTED
set block [ord::get_db_block]
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# SIZING
# The late ends are the feedthroughs, whose minimum bound keeps them behind
# the forwarded clock at the fast corner. Each buffer or delay cell on a late
# path steps to the next faster cell of the list while the end gains setup
# at the slow corner and keeps its hold at the fast one. The aim of 30 ps
# covers the change that extraction brings after the new route.
set setup_aim 0.03
set faster {
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
}

proc end_slack {end delay corner} {
  set path [find_timing_paths -to $end -path_delay $delay -corner $corner]
  if {[llength $path] == 0} {
    return 1e3
  }
  return [get_property $path slack]
}

remove_fillers
global_route -start_incremental
set resized 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_aim -group_path_count 200 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_property [get_property $point pin] full_name]
    set inst [$block findInst [file dirname $cell]]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      set cells [linsert $cells 0 $inst]
    }
  }
  foreach inst $cells {
    while {[end_slack $end max slow] < $setup_aim} {
      set master [[$inst getMaster] getName]
      set step [lsearch -exact $faster $master]
      if {$step < 0 || $step == [llength $faster] - 1 || [$inst isDoNotTouch]} {
        break
      }
      set setup [end_slack $end max slow]
      replace_cell [$inst getName] [lindex $faster [expr {$step + 1}]]
      if {[end_slack $end max slow] <= $setup || [end_slack $end min fast] < 0 || [worst_slack -min -corner fast] < 0} {
        replace_cell [$inst getName] $master
        break
      }
      incr resized
    }
  }
}
puts "eco: $resized cells resized"
report_slack resized
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement -verbose

# TOUCHED NETS
# Every net on a resized, moved or new cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists placed($name)] && $placed($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORT_DIR)/eco_drc.rpt -verbose 1
check_antennas

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
