set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_START)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_exponent

# The database escapes the brackets of a name, and the netlist's text does not.
proc plain {object} {
  return [string map [list "\\" ""] [$object getName]]
}

# New names take the database's escapes, or the netlist writer would read
# a bracket as a bus index.
proc escaped {name} {
  return [string map [list {[} {\[} {]} {\]}] $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [plain $inst] has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# START TIMING
# The start is timed as the flow times it, and the ECO must leave every
# figure where the start had it or better.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/scan_exceptions.tcl
source $::env(FLOW_SCRIPTS)/extract_corners.tcl
extract_corners $::env(ECO_RESULTS)/6_0_start

proc figures {} {
  return [list [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc report_figures {label} {
  lassign [figures] setup hold_slow hold_fast slews caps fanouts
  puts [format "eco %s: setup WNS %.3f ns, TNS %.2f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast, %d slew, %d capacitance, %d fanout violations" \
    $label $setup [total_negative_slack -max -corner slow] $hold_slow $hold_fast $slews $caps $fanouts]
}

set start_figures [figures]
report_figures start

remove_fillers
global_route -start_incremental

# NEW NETLIST
# Each net of the new netlist maps to one net of the database: a start
# register's or macro's output, a port's buffered net, a new register's
# output, or a net made here. Ties are made beside each pin they hold.
set net_map {}
set added {}
set touched {}
set counter 0

proc new_name {kind} {
  return "${::prefix}_${kind}_[incr ::counter]"
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc new_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name"
  }
  lappend ::added $inst
  return $inst
}

# A port reaches logic only through its own buffer, so new loads join the
# buffer's output.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} {
    return [[pin_of [lindex $loads 0] X] getNet]
  }
  error "eco: port $name has no buffer of its own to take the new loads"
}

proc mapped_net {name} {
  while {[dict exists $::eco_aliases $name]} {
    set name [dict get $::eco_aliases $name]
  }
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }
  if {[dict exists $::eco_sources $name]} {
    set source [dict get $::eco_sources $name]
    switch [lindex $source 0] {
      pin {
        set iterm [pin_of [find_inst [lindex $source 1]] [lindex $source 2]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $::block [new_name net]]
          $iterm connect $net
        }
      }
      port {
        set net [port_net [lindex $source 1]]
      }
      tie {
        return [list tie [lindex $source 1] [lindex $source 2]]
      }
    }
  } else {
    set net [odb::dbNet_create $::block [new_name net]]
  }
  dict set ::net_map $name $net
  return $net
}

proc join_pin {inst pin name} {
  set net [mapped_net $name]
  set iterm [pin_of $inst $pin]
  if {[lindex $net 0] eq "tie"} {
    lassign $net kind master output
    set tie [new_cell $master [new_name tie]]
    set net [odb::dbNet_create $::block [new_name net]]
    [pin_of $tie $output] connect $net
    lappend ::tie_sinks $tie $inst
  }
  $iterm connect $net
  touch $net
}

# REGISTERS
# New registers take the scan twin of their master and their partner's clock
# and scan enable. A changed register keeps its place and takes a new D.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set tie_sinks {}
set new_registers {}
set old_nets {}
dict for {name info} $eco_registers {
  lassign $info master pins partner
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  if {![dict exists $twins $master]} {
    error "eco: no scan twin for $master of $name"
  }
  set inst [new_cell [dict get $twins $master] [escaped $name]]
  set net_name [dict get $pins Q]
  if {[$block findNet [escaped $net_name]] ne "NULL"} {
    error "eco: net $net_name of new register $name is in the start"
  }
  set net [odb::dbNet_create $block [escaped $net_name]]
  [pin_of $inst Q] connect $net
  dict set net_map $net_name $net
  dict lappend new_registers $partner $inst
}

dict for {name info} $eco_registers {
  lassign $info master pins partner
  set inst [find_inst $name]
  if {$partner eq ""} {
    set iterm [pin_of $inst D]
    lappend old_nets [[$iterm getNet] getName]
    touch [$iterm getNet]
    $iterm disconnect
    join_pin $inst D [dict get $pins D]
    continue
  }
  set partner_inst [find_inst $partner]
  dict for {pin net_name} $pins {
    if {$pin ni {CLK Q}} {
      join_pin $inst $pin $net_name
    }
  }
  set enable [[pin_of $partner_inst SCE] getNet]
  [pin_of $inst SCE] connect $enable
  touch $enable
}

# CONES
dict for {name info} $eco_cells {
  lassign $info master pins
  set inst [new_cell $master [new_name cell]]
  dict for {pin net_name} $pins {
    join_pin $inst $pin $net_name
  }
}
puts [format "eco: %d registers new, %d changed, %d cells added" \
  [llength [concat {*}[dict values $new_registers]]] [llength $old_nets] [llength $added]]

# SCAN CHAINS
# The new registers of one partner follow it in its chain. The successor's
# scan input is found from the partner's output through the chain's buffers.
proc scan_successor {inst} {
  set pending [list [[pin_of $inst Q] getNet]]
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_* [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([string match scan_lockup_* [plain $load]] && $pin eq "D")
          || ([[$load getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found [list pin $iterm $net]
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend pending [[pin_of $load X] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [plain $inst] has [llength $found] scan successors"
  }
  return [lindex $found 0]
}

set chain_file [open $::env(ECO_CHAINS)]
set chains [split [string trim [read $chain_file]] "\n"]
close $chain_file
dict for {partner insts} $new_registers {
  set partner_inst [find_inst $partner]
  lassign [scan_successor $partner_inst] kind sink old_net
  lappend old_nets [$old_net getName]
  touch $old_net
  set previous [[pin_of $partner_inst Q] getNet]
  foreach inst $insts {
    [pin_of $inst SCD] connect $previous
    touch $previous
    set previous [[pin_of $inst Q] getNet]
  }
  $sink disconnect
  $sink connect $previous
  touch $previous

  # The chain list takes the new registers after the partner.
  set names [lmap inst $insts {plain $inst}]
  set found 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set words [lindex $chains $index]
    set position [lsearch -exact $words $partner]
    if {$position >= 4} {
      set words [linsert $words [expr {$position + 1}] {*}$names]
      lset words 3 [expr {[lindex $words 3] + [llength $names]}]
      lset chains $index $words
      set found 1
      break
    }
  }
  if {!$found} {
    error "eco: partner $partner is in no chain"
  }
}
set chain_file [open $::env(ECO_CHAINS_OUT) w]
foreach words $chains {
  puts $chain_file [join $words " "]
}
close $chain_file

# SWEEP
# Cells left driving nothing by the new connections are removed, back to
# the registers. Only nets that the change left are followed.
set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[regexp {^sg13g2_s?df|^sg13g2_(dl|s?lgcp)} [$master getName]] || [$master isBlock] || [$driver isDoNotTouch]} {
      continue
    }
    set outputs_used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set outputs_used 1
      }
    }
    if {$outputs_used} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend pending [$input getName]
        touch $input
      }
    }
    lappend removed [plain $driver]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed: [join $removed { }]"

# PLACEMENT
# Start cells are locked, so that only new cells are placed, and held, so
# that repair adds buffers on their nets but never sizes them. Each new cell
# starts at the centre of the placed cells that it connects to.
global_connect
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}

proc hold_start_cells {on} {
  foreach inst $::locked {
    $inst setPlacementStatus [expr {$on ? "LOCKED" : "PLACED"}]
    $inst setDoNotTouch $on
  }
}

proc seat {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [centre $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

hold_start_cells 1
set unseated $added
for {set pass 0} {$pass < 10 && [llength $unseated] > 0} {incr pass} {
  set left {}
  foreach inst $unseated {
    if {![seat $inst]} {
      lappend left $inst
    }
  }
  set unseated $left
}
if {[llength $unseated] > 0} {
  error "eco: [llength $unseated] new cells reach no placed cell"
}
foreach {tie sink} $tie_sinks {
  lassign [centre $sink] x y
  $tie setLocation $x $y
}
detailed_placement
check_placement -verbose

# CLOCKS
# A new register takes the nearest leaf of its partner's tree that has room
# under the library's fanout limit of 8, within 40 um. The trees are built
# of inverters and buffers, and every leaf that clocks registers has their
# polarity.
set leaf_limit 8
set leaf_reach [expr {40 * [$block getDbUnitsPerMicron]}]

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return $net
    }
    set net [[pin_of $driver A] getNet]
  }
}

proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_clock_buffer $load]} {
        lappend pending [output_net $load]
      } elseif {[$iterm isClocked]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net $sinks
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Where every leaf is full, the nearest leaf whose parent has room gets a
# twin beside the register, fed from the same parent.
proc split_leaf {root x y} {
  set best ""
  set best_distance 0
  foreach {leaf sinks} [clock_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      continue
    }
    set parent [[pin_of $driver A] getNet]
    if {[llength [$parent getITerms]] - 1 >= $::leaf_limit} {
      continue
    }
    lassign [centre $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of [$root getName] can be split"
  }
  set twin [new_cell [[$best getMaster] getName] [new_name clock]]
  set parent [[pin_of $best A] getNet]
  [pin_of $twin A] connect $parent
  set net [odb::dbNet_create $::block [new_name clock_net]]
  $net setSigType CLOCK
  foreach iterm [$twin getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lassign [centre $best] leaf_x leaf_y
  $twin setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $twin setPlacementStatus PLACED
  touch $parent
  touch $net
  puts "eco: leaf [plain $best] split by [plain $twin]"
  return $net
}

set clock_joins {}
dict for {partner insts} $new_registers {
  set root [clock_root [[pin_of [find_inst $partner] CLK] getNet]]
  foreach inst $insts {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach {leaf sinks} [clock_leaves $root] {
      set driver [net_driver $leaf]
      if {$sinks >= $leaf_limit || $driver eq ""} {
        continue
      }
      lassign [centre $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $leaf_reach} {
      set best [split_leaf $root $x $y]
      set best_distance 0
    }
    [pin_of $inst CLK] connect $best
    touch $best
    lappend clock_joins "[plain $inst] [$best getName] [expr {$best_distance / double([$::block getDbUnitsPerMicron])}] um"
  }
}
puts "eco: clock leaves: [join $clock_joins {, }]"

# ROUTE
# Every net on a new or resized cell, and every net that the change rewired,
# loses its wires and is routed again. The parasitics are then extracted
# with sign-off's rules and corner factors.
proc route_touched {round} {
  detailed_placement
  check_placement -verbose
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
  }
  set rerouted 0
  dict for {name net} $::touched {
    if {[$::block findNet $name] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  set ::touched {}
  puts "eco: round $round, $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_REPORT_DIR)/eco_drc_$round.rpt -verbose 1
  extract_corners $::env(ECO_RESULTS)/6_final
  report_figures "round $round routed"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

route_touched 0

# REPAIR
# Rounds repair on the extracted wires until timing and the electrical
# limits hold: repair adds buffers and sizes only new cells.
proc timing_met {} {
  foreach now [figures] start $::start_figures limit {0 0 0 0 0 0} kind {slack slack slack count count count} {
    if {$kind eq "slack" && $now < min($start, $limit)} {
      return 0
    }
    if {$kind eq "count" && $now > max($start, $limit)} {
      return 0
    }
  }
  return 1
}

for {set round 1} {$round <= 3 && ![timing_met]} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 0
  if {[worst_slack -max -corner slow] < min(0, [lindex $start_figures 0])} {
    repair_timing -setup -setup_margin 0
  }
  if {[worst_slack -min -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
    repair_timing -hold -hold_margin 0.0
  }
  route_touched $round
}
hold_start_cells 0
if {![timing_met]} {
  error "eco: timing or the electrical limits are worse than at the start after $round rounds"
}
check_antennas

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
