# BLOCK ANTENNAS
# The correlator's abstract has no antenna areas, so the router can't see the
# gates behind an instance pin, nor the diffusion that drives an instance
# output. Each input pin gets an sg13g2_antennanp just outside the instance,
# and each gate that an instance output drives gets one beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  error "block antennas: no sg13g2_antennanp in the library"
}
set site [expr {int(0.48 * $dbu)}]
set row_height [expr {int(3.78 * $dbu)}]
set core [$block getCoreArea]

# The flow sources this file inside a procedure, so the procedure below
# finds its cell and grid in globals.
set ::antenna_grid [list $diode $site $row_height [$core xMin] [$core yMin]]

proc add_diode {net x y} {
  lassign $::antenna_grid diode site row_height left bottom
  set name "block_antenna_[incr ::block_antenna_count]"
  set inst [odb::dbInst_create [ord::get_db_block] $diode $name]
  set x [expr {$left + (($x - $left) / $site) * $site}]
  set y [expr {$bottom + (($y - $bottom) / $row_height) * $row_height}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::block_antenna_count 0
set inputs 0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "correlator"} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$iterm isInputSignal]} {
      if {([$pin xMin] + [$pin xMax]) / 2 < $middle} {
        set x [expr {[$box xMin] - [$diode getWidth] - $site}]
      } else {
        set x [expr {[$box xMax] + $site}]
      }
      add_diode $net $x $y
      incr inputs
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {$gate eq $inst || ![$load isInputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      set gate_box [$gate getBBox]
      add_diode $net [expr {[$gate_box xMax] + $site}] [$gate_box yMin]
      incr gates
    }
  }
}
puts "block antennas: $inputs at instance inputs, $gates at gates driven by instances"

global_connect
detailed_placement
check_placement -verbose
