source $::env(FLOW_SCRIPTS)/macro_halos.tcl

# SURFACE MACROS
# The macros' pins are on their south edge: the north one stays R0, the south one is mirrored (MX), so both face the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set back [expr {int($::env(MACRO_HALO_BACK) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
  error "expected two surface macros, found [llength $macros]"
}

foreach inst $macros orient {R0 MX} {
  set master [$inst getMaster]
  set x [expr {([$core xMin] + [$core xMax] - [$master getWidth]) / 2}]
  set x [expr {$x - $x % int(0.48 * $dbu)}]
  if {$orient eq "R0"} {
    set y [expr {[$core yMax] - $back - [$master getHeight]}]
  } else {
    set y [expr {[$core yMin] + $back}]
  }
  set grid [expr {int(0.42 * $dbu)}]
  set y [expr {$orient eq "R0" ? $y - $y % $grid : $y + ($grid - $y % $grid) % $grid}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient
  $inst setPlacementStatus FIRM
}

add_macro_halos $macros $::env(MACRO_HALO_PINS) $::env(MACRO_HALO_BACK)
