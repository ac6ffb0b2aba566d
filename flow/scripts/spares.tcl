# SPARE CELLS
# Groups of spare gates and flops on a regular grid over the rows, inserted
# after global placement and fixed in place before legalization. Windows of
# the grid that hold little logic take no group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
lassign $::env(SPARE_PITCH) pitch_x pitch_y

# LOGIC BY WINDOW
# The top's spares stay in its strip, west of the correlators.
set span [$core dx]
if {[info exists ::env(SPARE_WIDTH)]} {
  set span [expr {round($::env(SPARE_WIDTH) * $dbu)}]
}
set columns [expr {int(ceil(($span / double($dbu)) / $pitch_x))}]
set rows [expr {int(ceil(([$core dy] / double($dbu)) / $pitch_y))}]
set window_x [expr {$span / $columns}]
set window_y [expr {[$core dy] / $rows}]
set logic [dict create]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match ${prefix}* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {([$box xCenter] - [$core xMin]) / $window_x}]
  if {$column >= $columns} {
    continue
  }
  set row [expr {min($rows - 1, max(0, ([$box yCenter] - [$core yMin]) / $window_y))}]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  dict set logic "$column $row" [expr {([dict exists $logic "$column $row"] ? [dict get $logic "$column $row"] : 0.0) + $area}]
  set total [expr {$total + $area}]
}
set floor [expr {$::env(SPARE_MIN_SHARE) * $total / ($columns * $rows)}]

# BLOCKED AREAS
# Macros with their halos, placement blockages and every fixed cell.
set ::blocked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] getType] ne "BLOCK" && $status ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend ::blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_span {x0 y0 x1 y1} {
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# GROUP CONTENTS
# Every group takes the gates, a tie-high for inputs that a change needs at 1
# and an antenna diode for a rerouted net, and every other group a flop, in a
# checkerboard. The groups nearest the ring_clk registers always take one.
# Every input is tied low, the flops' clocks and resets too: on the tree,
# a trial's 18 spare flops took 41 more clock buffers (1,700 um2), which the
# instance has no room for. Ties stand between the cells that they hold, at
# most SPARE_TIE_FANOUT inputs each.
set ring_bterm [$block findBTerm ring_clk]
if {$ring_bterm eq "NULL" || [$ring_bterm getNet] eq "NULL"} {
  error "spares: no net on ring_clk"
}

set ring_x 0.0
set ring_y 0.0
set ring_sinks 0
foreach iterm [[$ring_bterm getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    set box [[$iterm getInst] getBBox]
    set ring_x [expr {$ring_x + [$box xCenter]}]
    set ring_y [expr {$ring_y + [$box yCenter]}]
    incr ring_sinks
  }
}
if {$ring_sinks == 0} {
  error "spares: no registers on ring_clk"
}
set ring_x [expr {$ring_x / $ring_sinks}]
set ring_y [expr {$ring_y / $ring_sinks}]

proc group_cells {flops} {
  set cells $::env(SPARE_GATES)
  for {set flop 0} {$flop < $flops} {incr flop} {
    lappend cells $::env(SPARE_FLOP)
  }
  return $cells
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Cells in order with a tie ahead of each run of at most SPARE_TIE_FANOUT inputs.
proc group_layout {flops} {
  set layout {}
  set held $::env(SPARE_TIE_FANOUT)
  foreach name [group_cells $flops] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    set inputs [llength [input_pins $master]]
    if {$held + $inputs > $::env(SPARE_TIE_FANOUT)} {
      lappend layout $::env(SPARE_TIE)
      set held 0
    }
    incr held $inputs
    lappend layout $name
  }
  return $layout
}

proc layout_width {layout} {
  set width 0
  foreach name $layout {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}

# PLACES
# The group's row lies as near the window's centre as the blocked areas
# allow, searched row by row outwards and within the window.
proc find_place {cx cy width x_reach y_reach} {
  set best {}
  set best_distance 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] + [$box dy] / 2 - $cy)}]
    if {$dy > $y_reach || $dy > $best_distance} {
      continue
    }
    set site [$row getSpacing]
    set origin [$box xMin]
    set start [expr {$origin + round(double($cx - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $x_reach} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
        if {$distance >= $best_distance} {
          continue
        }
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
          continue
        }
        if {[free_span $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
          set best [list $x [$box yMin] [$row getOrient] [$box dy]]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

set places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set area [expr {[dict exists $logic "$column $row"] ? [dict get $logic "$column $row"] : 0.0}]
    if {$area < $floor} {
      puts [format "spares: window %d %d left out, %.0f um2 of logic" $column $row $area]
      continue
    }
    set cx [expr {[$core xMin] + round(($column + 0.5) * $window_x)}]
    set cy [expr {[$core yMin] + round(($row + 0.5) * $window_y)}]
    lappend places [list $column $row $cx $cy]
  }
}

set ring_groups {}
foreach place [lsort -real -index 0 [lmap place $places {
  lassign $place column row cx cy
  list [expr {abs($cx - $ring_x) + abs($cy - $ring_y)}] $column $row
}]] {
  if {[llength $ring_groups] < $::env(SPARE_RING_GROUPS)} {
    lappend ring_groups "[lindex $place 1] [lindex $place 2]"
  }
}

# INSERTION
set record [open $::env(WORK_HOME)/spares.txt w]
puts $record "# spare cells of $::env(DESIGN_NAME): cell name master x y orientation, in DEF units"
set groups 0
set flops 0
set spare_area 0.0
foreach place $places {
  lassign $place column row cx cy
  set layout [group_layout [expr {"$column $row" in $ring_groups || ($column + $row) % 2 == 0}]]
  set width [layout_width $layout]
  set spot [find_place $cx $cy $width [expr {round($window_x / 2 - $width / 2)}] [expr {round($window_y / 2)}]]
  if {$spot eq ""} {
    puts "spares: window $column $row has no free row"
    continue
  }
  lassign $spot x y orient height
  set group [format "%sg%02d_%02d" $prefix $column $row]
  set tie_net NULL
  set tie_nets {}
  set index 0
  set ties 0
  foreach name $layout {
    set master [[ord::get_db] findMaster $name]
    if {$name eq $::env(SPARE_TIE)} {
      set inst [odb::dbInst_create $block $master ${group}_tie$ties]
      set tie_net [odb::dbNet_create $block ${group}_low$ties]
      [$inst findITerm [output_pin $master]] connect $tie_net
      lappend tie_nets $tie_net
      incr ties
    } else {
      set inst [odb::dbInst_create $block $master ${group}_c$index]
      incr index
      foreach pin [input_pins $master] {
        [$inst findITerm $pin] connect $tie_net
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    puts $record "cell [$inst getName] $name $x $y $orient"
    if {$name eq $::env(SPARE_FLOP)} {
      incr flops
    }
    set x [expr {$x + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend ::blocked [list [lindex $spot 0] $y $x [expr {$y + $height}]]
  incr groups
}
close $record
puts [format "spares: %d groups, %d flops, %.0f um2, windows of %.1f x %.1f um" \
  $groups $flops $spare_area [expr {$window_x / double($dbu)}] [expr {$window_y / double($dbu)}]]
