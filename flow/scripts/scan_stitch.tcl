set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set level [$block getName]

# CELLS
# The flow sources this file inside a procedure, so the masters that the
# procedures below use are kept in a global array.
foreach {role cell pins} {
  lockup sg13g2_dllrq_1 {D GATE_N RESET_B Q}
  capture sg13g2_dfrbpq_1 {D CLK RESET_B Q}
  tie sg13g2_tiehi {L_HI}
  input_buffer sg13g2_buf_2 {A X}
  output_buffer sg13g2_buf_4 {A X}
} {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "scan stitch: no cell $cell in the library"
  }
  foreach pin $pins {
    if {[$master findMTerm $pin] eq "NULL"} {
      error "scan stitch: $cell has no pin $pin"
    }
  }
  set ::scan_master($role) $master
}

set sync_first_stage {*stage_first*}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
  set sync_first_stage $::env(SCAN_SYNC_FIRST)
}

proc bterm_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

proc centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Each latch and capture flop gets a tie cell of its own beside it.
proc tie_high {iterm name} {
  lassign [centre [$iterm getInst]] x y
  set tie [new_cell $::scan_master(tie) "${name}_tie" $x $y]
  set net [odb::dbNet_create [ord::get_db_block] "${name}_reset"]
  [$tie findITerm L_HI] connect $net
  $iterm connect $net
}

# Each chain port gets a buffer of its own at the pin, so that no port meets a
# flop or latch directly. The buffer is kept out of repair, which could
# otherwise remove it again.
proc port_buffer {bterm role source} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master $::scan_master($role)
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  lassign [centre $bterm] x y
  set left [expr {double([$core xMin]) / $dbu}]
  set right [expr {double([$core xMax] - [$master getWidth]) / $dbu}]
  set bottom [expr {double([$core yMin]) / $dbu}]
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {$bottom + floor(($y - $bottom) / $row_height) * $row_height}]
  set name "[string map {\[ _ \] ""} [$bterm getName]]_buffer"
  set buffer [new_cell $master $name $x $y]
  set driven [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $driven
  $buffer setDoNotTouch 1
  return $driven
}

# The port leaves the constant that the RTL gave it, and a tie cell left idle goes with it.
proc release_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set signals 0
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 1 && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# CLOCK TRACE
# Each flop's clock is followed back through buffers and clock gates to its
# port. An inverter on the way would turn the lockup latch's phase round.
proc clock_root {net} {
  global clock_roots
  set start $net
  set path {}
  while {![info exists clock_roots($net)]} {
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_roots($net) [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [llength $path] > 64} {
      error "scan stitch: clock net [$start getName] reaches no port"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1 && ![string match *inv* [[$driver getMaster] getName]]} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "scan stitch: clock of [$start getName] passes [$driver getName]"
    }
  }
  foreach visited $path {
    set clock_roots($visited) $clock_roots($net)
  }
  return $clock_roots($net)
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} {
    error "scan stitch: [$inst getName] is clocked from $clock"
  }
  lappend flops [list $inst {*}[centre $inst] $clock]
}

# CHAIN PORTS
# A chain of this level starts at a scan_in port that reaches no hardened
# block, and ends on scan_next in a partition or on scan_out at the top.
set output_name scan_out
if {[$block findBTerm "scan_next\[0\]"] ne "NULL"} {
  set output_name scan_next
}
set partition [expr {$output_name eq "scan_next"}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# A chain is {name index start_net x y output lead length previous}. The lead
# lists the elements ahead of this level's own flops and length counts its
# flops, and previous is the flop that drives the start net, if any.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set start [port_buffer $bterm input_buffer $net]
  set prefix [expr {$partition ? "lane" : "chain"}]
  lappend chains [list "${prefix}_$index" $index $start {*}[centre $bterm] [bterm_of "$output_name\[$index\]"] {} 0 {}]
}
set own_chains [llength $chains]
if {$own_chains != $::env(SCAN_LANES)} {
  error "scan stitch: $own_chains free scan inputs in $level, SCAN_LANES is $::env(SCAN_LANES)"
}

# RETURNING LANES
# At the top each lane that comes back out of the first block is taken by a
# rising-edge clk flop at the west edge. The far block's last lockup latch
# opens on the falling edge, which leaves too little of the cycle for the
# return through the blocks to reach the port itself.
array set block_lanes {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  set file [open $::env(SCAN_BLOCK_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^lane_(\d+) } $line -> index]} {
      set block_lanes($index) [lrange $line 4 end]
    }
  }
  close $file
}
set top_clock [[bterm_of clk] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_back_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    set output [bterm_of "scan_out\[$index\]"]
    set x [expr {$core_left + 4.0}]
    set y [lindex [centre $output] 1]
    set flop [new_cell $::scan_master(capture) "scan_capture_$index" $x $y]
    [$flop findITerm D] connect [net_of $iterm "scan_back_$index"]
    [$flop findITerm CLK] connect $top_clock
    tie_high [$flop findITerm RESET_B] "scan_capture_$index"
    set start [odb::dbNet_create $block "scan_capture_${index}_q"]
    [$flop findITerm Q] connect $start

    # The lane's line lists every block on its way, as the scan_in pins link
    # them. Timing-driven placement may already have put buffers or pairs of
    # inverters on the lane, so both are followed and the inversions counted.
    set lead {}
    set length 1
    set inversions 0
    set net [[bterm_of "scan_in\[$index\]"] getNet]
    while {$net ne "NULL"} {
      set next NULL
      foreach load [$net getITerms] {
        set hop [$load getInst]
        set cell [[$hop getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $cell -> kind] && [$load isInputSignal]} {
          set next [[$hop findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
          incr inversions [expr {$kind eq "inv"}]
        } elseif {[[$hop getMaster] isBlock] && [[$load getMTerm] getName] eq "scan_in\[$index\]"} {
          if {$inversions % 2} {
            error "scan stitch: lane $index reaches [$hop getName] inverted"
          }
          if {![info exists block_lanes($index)]} {
            error "scan stitch: no chain list of [[$hop getMaster] getName] for lane $index (SCAN_BLOCK_CHAINS)"
          }
          foreach name $block_lanes($index) {
            set kind [expr {[string match latch:* $name] ? "latch:" : ""}]
            lappend lead "$kind[$hop getName]/[string range $name [string length $kind] end]"
            if {$kind eq ""} {
              incr length
            }
          }
          set next [[$hop findITerm "scan_next\[$index\]"] getNet]
        }
      }
      set net $next
    }
    lappend lead [$flop getName]
    lappend chains [list "lane_$index" $index $start $x $y $output $lead $length [list $flop $x $y clk]]
  }
}

# LENGTHS
# The level's flops are divided equally among its own chains. Where that would
# pass SCAN_MAX_LENGTH, the returning lanes take some after their capture
# flop, so that every chain comes out about as long.
set max_length 1000
if {[info exists ::env(SCAN_MAX_LENGTH)]} {
  set max_length $::env(SCAN_MAX_LENGTH)
}
set flop_count [llength $flops]
set target 0
if {($flop_count + $own_chains - 1) / $own_chains > $max_length} {
  set total $flop_count
  foreach chain $chains {
    incr total [lindex $chain 7]
  }
  set target [expr {($total + [llength $chains] - 1) / [llength $chains]}]
}
set spread $flop_count
foreach chain $chains {
  if {[lindex $chain 7] > 0} {
    incr spread -[expr {max(0, $target - [lindex $chain 7])}]
  }
}
set sizes {}
set own_seen 0
set given 0
foreach chain $chains {
  if {[lindex $chain 7] > 0} {
    lappend sizes [expr {max(0, $target - [lindex $chain 7])}]
  } else {
    incr own_seen
    set size [expr {$own_seen * $spread / $own_chains - $given}]
    incr given $size
    lappend sizes $size
  }
}

# SEGMENTS
# The flops are cut into one band a chain by y, the lowest band for the lowest
# start. Each band is walked in passes across the core, an odd number where
# the chain leaves on the other side, so that it ends near its output.
set flops [lsort -real -index 2 $flops]
set order_of_chains [lsort -real -index 4 [lmap chain $chains size $sizes {list {*}$chain $size}]]
set segments {}
set first 0
foreach chain $order_of_chains {
  lassign $chain name index start start_x start_y output lead length previous size
  set band [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  set ordered {}
  if {[llength $band] > 0} {
    set height [expr {[lindex $band end 2] - [lindex $band 0 2]}]
    set passes [expr {max(1, int(round(sqrt($height * [llength $band] / (3.0 * $core_width)))))}]
    set end_x [lindex [centre $output] 0]
    set crossing [expr {($start_x < $core_middle) != ($end_x < $core_middle)}]
    if {$passes % 2 != $crossing} {
      incr passes
    }
    if {abs($start_y - [lindex $band 0 2]) > abs($start_y - [lindex $band end 2])} {
      set band [lreverse $band]
    }
    set eastward [expr {$start_x < $core_middle}]
    set walk {}
    set begin 0
    for {set p 0} {$p < $passes} {incr p} {
      set end [expr {($p + 1) * [llength $band] / $passes - 1}]
      set pass [lsort -real -index 1 [lrange $band $begin $end]]
      if {!$eastward} {
        set pass [lreverse $pass]
      }
      lappend walk {*}$pass
      set eastward [expr {!$eastward}]
      set begin [expr {$end + 1}]
    }

    # The flops of each clock stay together, in the order of their mean position.
    set groups {}
    foreach clock {clk ring_clk} {
      set members {}
      set sum 0
      set position 0
      foreach flop $walk {
        if {[lindex $flop 3] eq $clock} {
          lappend members $flop
          incr sum $position
        }
        incr position
      }
      if {[llength $members] > 0} {
        lappend groups [list [expr {double($sum) / [llength $members]}] $members $clock]
      }
    }
    set groups [lsort -real -index 0 $groups]

    # The top's scan_out ports and a partition's scan_next ports are timed
    # against clk, whose tree reaches the last flop later than ring_clk's, so
    # every chain ends on its clk group.
    set groups [concat [lsearch -all -inline -index 2 $groups ring_clk] [lsearch -all -inline -index 2 $groups clk]]
    if {[lindex $groups end 2] ne "clk"} {
      error "scan stitch: $name would end on a ring_clk flop"
    }

    # A synchronizer's first stage never ends a group, where a lockup latch or the port would follow it.
    foreach group $groups {
      set members [lindex $group 1]
      if {[string match $sync_first_stage [[lindex $members end 0] getName]]} {
        if {[llength $members] < 2} {
          error "scan stitch: [[lindex $members end 0] getName] would end a group alone"
        }
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }
      lappend ordered {*}$members
    }
  }
  lappend segments [list $name $index $start $output $lead $length $previous $ordered]
}
if {$first != $flop_count} {
  error "scan stitch: $first of $flop_count flops given to chains"
}

# STITCH
# A lockup latch is transparent while the clock of the flop before it is low
# (the cell's enable is GATE_N'), so GATE_N takes that flop's own clock net.
proc add_lockup {name source clock_net x y} {
  set latch [new_cell $::scan_master(lockup) $name $x $y]
  [$latch findITerm D] connect $source
  [$latch findITerm GATE_N] connect $clock_net
  tie_high [$latch findITerm RESET_B] $name
  set output [odb::dbNet_create [ord::get_db_block] "${name}_q"]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

set chain_lines {}
set latch_count 0
set longest 0
foreach segment $segments {
  lassign $segment name index source output names length previous ordered
  set latches 0
  foreach flop $ordered {
    lassign $flop inst x y clock
    if {$previous ne "" && [lindex $previous 3] ne $clock} {
      set clock_net [[[lindex $previous 0] findITerm CLK] getNet]
      lassign [add_lockup "scan_lockup_${index}_$latches" $source $clock_net \
        [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]] latch source
      lappend names "latch:[$latch getName]"
      incr latches
    }
    set scan_pin [$inst findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $source
    set source [net_of [$inst findITerm Q] "[$inst getName]_q"]
    lappend names [$inst getName]
    set previous $flop
  }
  if {$partition} {
    set clock_net [[[lindex $previous 0] findITerm CLK] getNet]
    lassign [add_lockup "scan_lockup_${index}_$latches" $source $clock_net \
      [lindex $previous 1] [lindex $previous 2]] latch source
    lappend names "latch:[$latch getName]"
    incr latches
  }
  release_output $output
  $output connect [port_buffer $output output_buffer $source]
  incr latch_count $latches
  incr length [llength $ordered]
  set longest [expr {max($longest, $length)}]
  lappend chain_lines [list $name "scan_in\[$index\]" [$output getName] $length {*}$names]
  puts [format "scan stitch: %-8s %4d flops, %3d of this level, %d lockup latches" $name $length [llength $ordered] $latches]
}

# CHAIN LIST
set chain_file "$::env(WORK_HOME)/scan_chains.txt"
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chain_file $::env(SCAN_CHAINS_FILE)
}
set file [open $chain_file w]
foreach line [lsort -dictionary $chain_lines] {
  puts $file [join [lmap word $line {string map {\\ ""} $word}] " "]
}
close $file
puts "scan stitch: $flop_count flops in [llength $chains] chains, longest $longest, $latch_count lockup latches, list in $chain_file"
if {$longest > $max_length} {
  error "scan stitch: a chain of $longest flops is longer than $max_length"
}
