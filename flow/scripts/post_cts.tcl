# FORWARDED CLOCKS
# The tree builder hangs every load of a clock port under its tree, the
# forwarded clock's driver too. It goes back onto the port's own net, and a
# tree buffer left driving nothing is removed. The tree's root and any gates
# on the port net then move behind a buffer at the pin, so that the port
# drives two short loads and the forwarded clock leaves early.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {port first} {clk clk_out_driver ring_clk ring_clk_out_driver} {
  set inst [$block findInst $first]
  if {$inst eq "NULL"} {
    continue
  }
  set input [$inst findITerm A]
  set old [$input getNet]
  set source [[$block findBTerm $port] getNet]
  if {$old ne $source} {
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $source
    $inst setDoNotTouch 1
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      foreach iterm [$driver getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
    puts "forwarded clock: $first back on $port"
  }

  set loads {}
  foreach iterm [$source getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $loads] > 0} {
    set box [$inst getBBox]
    set location [list [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $location \
      -buffer_name ${port}_tree_root -net_name ${port}_tree
    puts "forwarded clock: [llength $loads] loads of $port behind ${port}_tree_root"
  }
}

# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC_FILE)
source $::env(FLOW_SCRIPTS)/scan_exceptions.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
set buffered_ports [ports_on_buffers]
repair_timing_helper
restore_port_buffers $buffered_ports
detailed_placement
check_placement -verbose
