source $::env(FLOW_SCRIPTS)/macro_halos.tcl
source $::env(FLOW_SCRIPTS)/refiner_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set back $::env(MACRO_HALO_BACK)

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# STRIP MACROS
set rows [strip_rows]
set samples [instances_of RM_IHPSG13_1P_256x64*]
set shapes [instances_of RM_IHPSG13_1P_256x32*]
if {[llength $samples] != 4 || [llength $shapes] != 2} {
  error "expected four sample and two shape macros, found [llength $samples] and [llength $shapes]"
}
set x [snap [expr {$left + $back}] 0.48 up]
foreach inst $samples row {sample0 sample1 sample2 sample3} orient {R0 MX R0 MX} {
  place_block $inst $x [dict get $rows $row] $orient
}
foreach inst $shapes {
  place_block $inst $x [dict get $rows shapes] MX
  set x [snap [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 2 * $back}] 0.48 up]
}
add_macro_halos [concat $samples $shapes] $::env(MACRO_HALO_PINS) $::env(MACRO_HALO_BACK)

# CORRELATOR ROW
# u_correlator_0 sits next to the strip; all four share one orientation, so one abstract serves every position.
set correlators [instances_of correlator]
if {[llength $correlators] != 4} {
  error "expected four correlators, found [llength $correlators]"
}
set x [expr {$left + $::env(STRIP_WIDTH) + $::env(INSTANCE_CHANNEL)}]
foreach inst $correlators {
  place_block $inst $x $bottom R0
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $::env(INSTANCE_CHANNEL)}]
}

# The top's signals stay out of the instances: only the supply straps on TopMetal1 and TopMetal2 cross them.
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}
foreach inst $correlators {
  set box [$inst getBBox]
  foreach layer $layers {
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
