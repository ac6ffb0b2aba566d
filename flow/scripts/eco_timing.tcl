read_db $::env(ODB_FILE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/extract_corners.tcl
extract_corners $::env(ECO_RESULTS)/6_0_routed

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/scan_exceptions.tcl

# The broadcast feedthrough keeps at least release 1.0's setup margin of
# 86 ps, so its ends get an aim of their own, 30 ps past the 100 ps wanted, as
# for the other ends below.
set feedthrough_ends [get_ports -quiet broadcast_out*]
set feedthrough_aim 0.10
set feedthrough_sizing_aim 0.13

proc ends_slack {ends delay corner} {
  if {[llength $ends] == 0} {
    return 1e3
  }
  set path [find_timing_paths -to $ends -path_delay $delay -corner $corner]
  if {[llength $path] == 0} {
    return 1e3
  }
  return [get_property $path slack]
}

proc report_slack {label} {
  puts [format "eco %s: setup WNS %.3f ns, TNS %.2f ns at slow, hold WNS %.3f ns at slow, %.3f ns at fast" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  if {[llength $::feedthrough_ends]} {
    puts [format "eco %s: broadcast feedthrough setup %.3f ns at slow, hold %.3f ns at fast" $label \
      [ends_slack $::feedthrough_ends max slow] [ends_slack $::feedthrough_ends min fast]]
  }
}
report_slack before

# SIZING
# The late ends are the broadcast feedthroughs, held between a maximum at the
# slow corner and a minimum at the fast one. One delay cell a step faster
# often costs more hold than the end has, so a move steps one cell of the
# path faster, alone or with another cell of the path changed to any cell of
# the list, and the move that costs the least fast hold for each ps of setup
# is kept. Sizing aims 30 ps past the aim of 60 ps, since the new route of
# the wider cells took that back, and leaves each end 10 ps of hold. A third
# round aimed at 90 ps took the feedthrough's setup from +0.072 to +0.020 ns.
set setup_aim 0.06
set sizing_aim 0.09
set hold_floor 0.01

# A level may ask for more setup in hand at its registers, which every cell
# of their late paths is then sized for, not only the buffers. The flow's
# budgets to the instances' pins stay at the plain aim, since a launch flop's
# own delay leaves them 0.15 ns.
set hold_setup_aim $setup_aim
set plain_sizing_aim $sizing_aim
set cell_sizing 0
if {[info exists ::env(ECO_SETUP_AIM)] && $::env(ECO_SETUP_AIM) ne ""} {
  set setup_aim $::env(ECO_SETUP_AIM)
  set sizing_aim [expr {$setup_aim + 0.03}]
  set cell_sizing 1
}

proc register_setup {} {
  set path [find_timing_paths -path_delay max -corner slow -path_group clk]
  if {[llength $path] == 0} {
    return 1e3
  }
  return [get_property $path slack]
}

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

proc faster_cell {inst} {
  set name [[$inst getMaster] getName]
  set step [lsearch -exact $::faster $name]
  if {$step >= 0} {
    return [lindex $::faster [expr {$step + 1}]]
  }
  if {!$::cell_sizing || ![regexp {^(sg13g2_\w+)_(\d+)$} $name -> function strength]} {
    return ""
  }
  foreach stronger {2 4 8 16} {
    if {$stronger > $strength && [[ord::get_db] findMaster ${function}_$stronger] ne "NULL"} {
      return ${function}_$stronger
    }
  }
  return ""
}

proc size_late_ends {} {
  set block [ord::get_db_block]
  set resized 0
  # Paths go stale once a cell is replaced, so the ends are taken by name
  # first and each path is found again.
  set late {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::feedthrough_sizing_aim -group_path_count 200 -endpoint_path_count 1] {
    lappend late [get_full_name [get_property $path endpoint]] $::plain_sizing_aim
  }
  if {$::cell_sizing} {
    foreach path [find_timing_paths -path_delay max -corner slow -path_group clk -slack_max $::sizing_aim -group_path_count 200 -endpoint_path_count 1] {
      lappend late [get_full_name [get_property $path endpoint]] $::sizing_aim
    }
  }
  foreach {name aim} $late {
    set end [get_pins -quiet $name]
    if {$end eq ""} {
      set end [get_ports $name]
    }
    if {[string match broadcast_out* $name]} {
      set aim $::feedthrough_sizing_aim
    }
    set path [find_timing_paths -to $end -path_delay max -corner slow]
    if {[llength $path] == 0 || [get_property $path slack] >= $aim} {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set inst [$block findInst [file dirname [get_property [get_property $point pin] full_name]]]
      if {$inst ne "NULL" && ![$inst isDoNotTouch] && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    while {[set setup [end_slack $end max slow]] < $aim} {
      set moves {}
      foreach inst $cells {
        set next [faster_cell $inst]
        if {$next eq ""} {
          continue
        }
        lappend moves [list $inst $next]
        if {$::cell_sizing} {
          continue
        }
        foreach other $cells {
          if {$other eq $inst || [lsearch -exact $::faster [[$other getMaster] getName]] < 0} {
            continue
          }
          foreach master $::faster {
            if {$master ne [[$other getMaster] getName]} {
              lappend moves [list $inst $next $other $master]
            }
          }
        }
      }

      set hold [end_slack $end min fast]
      set floor [expr {min(0.0, [worst_slack -min -corner fast])}]
      set best {}
      set least_cost 1e9
      foreach move $moves {
        set undo {}
        foreach {inst master} $move {
          lappend undo $inst [[$inst getMaster] getName]
          replace_cell [$inst getName] $master
        }
        set gain [expr {[end_slack $end max slow] - $setup}]
        set hold_fast [end_slack $end min fast]
        set kept [expr {$hold_fast >= $::hold_floor && [end_slack $end min slow] >= $::hold_floor &&
                        [worst_slack -min -corner fast] >= $floor}]
        foreach {inst master} $undo {
          replace_cell [$inst getName] $master
        }
        if {$kept && $gain > 0.001 && ($hold - $hold_fast) / $gain < $least_cost} {
          set least_cost [expr {($hold - $hold_fast) / $gain}]
          set best $move
        }
      }
      if {$best eq ""} {
        break
      }
      foreach {inst master} $best {
        replace_cell [$inst getName] $master
      }
      incr resized [expr {[llength $best] / 2}]
    }
  }
  return $resized
}

# Every net on a resized, moved or new cell loses its wires and is routed again.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc touched_nets {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return [dict values $touched]
}

# ROUNDS
# Each round sizes on the last extraction, routes the touched nets again and
# extracts anew, until the aim is met with hold kept or nothing changes.
# Repair after the tree can take a port's buffer away again, so every round
# gives each port that reached only cells at the start its buffer back. The
# buffers come back ahead of the sizing, which then sees their delay: in run
# run4 a buffer restored after the sizing left command_valid 31 ps short.
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
set buffered_ports [ports_on_buffers]

# Hold comes first: its repair may take the broadcast below its own aim, down
# to the plain one, and the next round's sizing wins setup back. Held at the
# broadcast's aim, a trial ended its last round 9 ps short of hold.
set kept_setup $hold_setup_aim
remove_fillers
for {set round 1} {$round <= 4} {incr round} {
  set before [cell_states]
  global_route -start_incremental
  restore_port_buffers $buffered_ports
  set resized [size_late_ends]
  puts "eco: round $round, $resized cells resized"

  # Sign-off's extraction can put a net past its driver's slew or
  # capacitance limit where the router's estimates stayed inside it.
  repair_design -slew_margin 0 -cap_margin 0
  report_slack "round $round resized"

  # Hold is repaired only where the sizing left it under the floor. Repair
  # also pads ends that meet hold narrowly, and that padding took back the
  # setup just gained, so the repair keeps the setup aim. It aims 10 ps past
  # the floor, since the new route took up to 10 ps of hold back.
  if {[worst_slack -min -corner slow] < $hold_floor || [worst_slack -min -corner fast] < $hold_floor} {
    repair_timing -hold -hold_margin [expr {$hold_floor + 0.01}] -setup_margin $kept_setup
  }
  # Repair may have taken a buffer away again since.
  restore_port_buffers $buffered_ports
  detailed_placement
  check_placement -verbose

  set touched [touched_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [llength $touched] nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_REPORT_DIR)/eco_drc.rpt -verbose 1

  extract_corners $::env(ECO_RESULTS)/6_round$round

  # Bounds that the constraints take from the clock tree follow it after the round.
  if {[info procs broadcast_bounds] ne ""} {
    broadcast_bounds
  }
  report_slack "round $round routed"

  # A round's new routes can take back more than its sizing gained: at
  # 6.667 ns the correlator's fourth round took its worst end from +0.024
  # to -0.009 ns. Every routed round is kept, and the finish takes the one
  # whose worst setup or hold end is best, the later one of equals.
  set score [tcl::mathfunc::min [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  write_db $::env(ECO_RESULTS)/6_round$round.odb
  set rounds $round
  if {![info exists best_score] || $score >= $best_score} {
    set best_score $score
    set best_round $round
  }
  set hold_kept [expr {[worst_slack -min -corner slow] >= $hold_floor && [worst_slack -min -corner fast] >= $hold_floor}]
  if {$cell_sizing} {
    puts [format "eco round %d routed: register setup %.3f ns at slow" $round [register_setup]]
    set setup_kept [expr {[register_setup] >= $setup_aim && [worst_slack -max -corner slow] >= $hold_setup_aim}]
  } else {
    # Once every end keeps the plain aim, a further round moved the
    # broadcast by up to 35 ps either way in trials, so the rounds end there.
    set setup_kept [expr {[worst_slack -max -corner slow] >= $setup_aim}]
  }
  if {[llength $touched] == 0 || ($hold_kept && $setup_kept)} {
    break
  }
}

# BEST ROUND
# Its database and corner files go on to the finish, in a session of its own.
foreach suffix {nominal slow typ fast} {
  file copy -force $::env(ECO_RESULTS)/6_round${best_round}_$suffix.spef $::env(ECO_RESULTS)/6_final_$suffix.spef
}
file copy -force $::env(ECO_RESULTS)/6_round$best_round.odb $::env(ECO_RESULTS)/6_0_best.odb
puts [format "eco best: round %d of %d, worst setup or hold end %.3f ns" $best_round $rounds $best_score]
