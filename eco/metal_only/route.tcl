foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set touched {}
set names [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  lappend touched $net
}
close $names

# HELD WIRES
# The router moves neighbours and trunks of nets that it does not route,
# whatever their wire type. Every other net is therefore made special here,
# its wires near the change become special wires that the router must keep
# clear of, and the rest are dropped from this session only. The routed
# touched nets are then spliced into the patched DEF.
set reach [expr {round($::env(ECO_REACH_UM) * $dbu)}]
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach net $touched {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set x0 [expr {$x0 - $reach}]
set y0 [expr {$y0 - $reach}]
set x1 [expr {$x1 + $reach}]
set y1 [expr {$y1 + $reach}]
puts [format "route: held wires within %.1f %.1f %.1f %.1f um" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_nets {}
set dropped 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched} {
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {$box eq "NULL" || [$box xMin] > $x1 || [$box xMax] < $x0 || [$box yMin] > $y1 || [$box yMax] < $y0} {
    odb::dbWire_destroy $wire
    incr dropped
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  lappend held_nets $net
}
puts "route: [llength $held_nets] nets held as $boxes special shapes, $dropped wires out of reach dropped"

# ROUTING
# Only the touched nets are still plain signal nets, so only they are routed.
source $::env(FLOW_SCRIPTS)/fastroute.tcl
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(ECO_REPORT_DIR)/antenna.rpt

foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    error "route: [$net getName] has no wire"
  }
}

# The held shapes are this session's own, and only the touched nets leave it.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(ECO_ROUTED_DEF)
