# PORT BUFFERS
# Repair may remap the gate behind a port buffer and take the buffer away,
# which leaves the port on logic, and the setup repair at placement can do so
# before this list is taken. Every signal port whose net reaches only
# standard cells is listed, and any of them found on logic gets a new buffer
# at the pin. Clock ports and ports that reach a block or macro are left alone.
proc buffer_like {iterm} {
  set master [[$iterm getInst] getMaster]
  return [regexp {^sg13g2_(buf|inv|dlygate|antenna)} [$master getName]]
}

proc ports_on_buffers {} {
  set ports {}
  set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[$bterm getName] in $clocks} {
      continue
    }
    set cells_only 1
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set cells_only 0
      }
    }
    if {$cells_only} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc restore_port_buffers {ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set restored 0
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set logic {}
    foreach iterm [$net getITerms] {
      if {![buffer_like $iterm]} {
        lappend logic $iterm
      }
    }
    if {[llength $logic] == 0} {
      continue
    }

    # New buffer at the pin, on a row
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {[$core yMin] + int(floor((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / ($row_height * $dbu)) * $row_height * $dbu)}]
    # A later stage may restore a port again, so a name already taken gets a number.
    set stem "[string map {[ _ ] ""} $name]_port"
    set number 1
    while {[$block findInst "${stem}_buffer"] ne "NULL" || [$block findNet "${stem}_net"] ne "NULL"} {
      set stem "[string map {[ _ ] ""} $name]_port$number"
      incr number
    }
    set buffer [odb::dbInst_create $block $master "${stem}_buffer"]
    $buffer setOrient R0
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "${stem}_net"]

    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $logic {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    puts "port buffers: $name met [llength $logic] cells of logic after repair, buffered again"
    incr restored
  }
  puts "port buffers: $restored of [llength $ports] ports buffered again"
}
