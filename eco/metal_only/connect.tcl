read_db $::env(ECO_START)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "connect: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "connect: net [$net getName] has no driving cell"
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# CHANGED REGISTER
# The flag's next state is hold OR set, with the set term formed by a NOR3
# of test_flag, dropped and the instruction decode. Only the set term takes
# the new condition, so the mapping checks that the netlist still has that
# form before it touches anything.
set flag [$block findInst $::env(ECO_FLAG_REGISTER)]
if {$flag eq "NULL"} {
  error "connect: no register $::env(ECO_FLAG_REGISTER)"
}
set next_state [[$flag findITerm D] getNet]
set or_gate [driver_of $next_state]
set or_inst [$or_gate getInst]
if {[[$or_inst getMaster] getName] ne "sg13g2_a21o_1"} {
  error "connect: the flag's D is driven by [[$or_inst getMaster] getName], not an a21o"
}
set or_input [$or_inst findITerm B1]
set set_net [$or_input getNet]
set set_gate [[driver_of $set_net] getInst]
set set_inputs [lmap iterm [$set_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] getName } else { continue }
}]
if {[[$set_gate getMaster] getName] ne "sg13g2_nor3_1" || $::env(ECO_TEST_FLAG) ni $set_inputs} {
  error "connect: the set term is not a NOR3 of $::env(ECO_TEST_FLAG)"
}
set hold_net [[$or_inst findITerm A2] getNet]
if {[$hold_net getName] ne [[[$flag findITerm Q] getNet] getName]} {
  error "connect: the a21o's A2 is not the flag's own output"
}

# THRESHOLD BITS
# Each half of the threshold goes to the spare group nearest its registers.
set bits {}
foreach index {0 1 2 3 4 5 6 7} {
  set net [net_of "$::env(ECO_THRESHOLD)\[$index\]"]
  lappend bits [list $index $net [centre [list [driver_of $net]]]]
}
set bits [lsort -real -index {2 0} $bits]
set halves [list [lrange $bits 0 3] [lrange $bits 4 7]]

# SPARES BY GROUP
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${prefix}* $name]} {
    continue
  }
  set group [regsub {_(c|tie)[0-9]+$} $name ""]
  dict lappend groups $group $inst
}
puts "connect: [dict size $groups] spare groups"

proc group_place {cells} {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# The nearest free group to a point, which the mapping then takes.
set ::taken {}
proc nearest_group {groups x y} {
  set best ""
  set best_distance 1e18
  dict for {group cells} $groups {
    if {$group in $::taken} {
      continue
    }
    lassign [group_place $cells] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "connect: no spare group left"
  }
  lappend ::taken $best
  return $best
}

proc spare_of {groups group master} {
  foreach inst [dict get $groups $group] {
    if {[[$inst getMaster] getName] eq $master && $inst ni $::used} {
      lappend ::used $inst
      return $inst
    }
  }
  error "connect: group $group has no free $master"
}

# CONNECTIONS
# A used spare's inputs leave their tie nets, and a tie net that loses a pin
# is routed again too.
set ::used {}
set ::touched {}
set ::record {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![string match "$::env(SPARE_PREFIX)*_low*" [$old getName]]} {
      error "connect: [$inst getName]/$pin is on [$old getName], not a tie net"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc use_spare {groups group master inputs output function} {
  set inst [spare_of $groups $group $master]
  $inst setDoNotTouch 0
  set wiring {}
  foreach {pin net} $inputs {
    attach $inst $pin $net
    lappend wiring "$pin=[$net getName]"
  }
  set out [$inst findITerm [expr {$master eq "sg13g2_mux2_1" ? "X" : "Y"}]]
  if {[$out getNet] ne "NULL"} {
    error "connect: spare [$inst getName] already drives [[$out getNet] getName]"
  }
  $out connect $output
  $inst setDoNotTouch 1
  lappend ::record [list $inst $master $output [join $wiring ,] $function]
  return $inst
}

# OR OF EACH HALF
# A NOR2 and an a21oi with both A inputs joined give the zero of each pair,
# and a NAND2 of the two gives the OR of four bits.
set any_nets {}
foreach half $halves {
  lassign [centre [lmap bit $half { driver_of [lindex $bit 1] }]] x y
  set group [nearest_group $groups $x $y]
  lassign [lmap bit $half { lindex $bit 1 }] first second third fourth
  set indices [lsort -integer [lmap bit $half { lindex $bit 0 }]]
  set label [join $indices _]
  set zero_first [new_net "multipath_off_zero_[lindex $half 0 0]_[lindex $half 1 0]"]
  set zero_second [new_net "multipath_off_zero_[lindex $half 2 0]_[lindex $half 3 0]"]
  set any [new_net "multipath_off_any_$label"]
  use_spare $groups $group sg13g2_nor2_1 [list A $first B $second] $zero_first \
    "zero of [$first getName] and [$second getName]"
  use_spare $groups $group sg13g2_a21oi_1 [list A1 $third A2 $third B1 $fourth] $zero_second \
    "zero of [$third getName] and [$fourth getName]"
  use_spare $groups $group sg13g2_nand2_1 [list A $zero_first B $zero_second] $any \
    "threshold bits $label not all zero"
  lappend any_nets $any
}

# GATED SET TERM
# The set term passes while the threshold is not zero: an inverter and an
# a21oi with both A inputs joined form set AND NOT zero. While the set term is
# 0 the a21oi gives 0 whatever the threshold holds, so the flag loads 0 at the
# start of a fit even before threshold_held has been written, as in the RTL.
lassign [centre [list [driver_of $set_net] $or_input]] x y
set group [nearest_group $groups $x $y]
set zero [new_net multipath_off_threshold_zero]
set inverted [new_net multipath_off_set_inverted]
set gated [new_net multipath_off_set]
use_spare $groups $group sg13g2_nor2_1 [list A [lindex $any_nets 0] B [lindex $any_nets 1]] $zero \
  "threshold is zero"
$or_inst setDoNotTouch 0
$or_input disconnect
touch $set_net
use_spare $groups $group sg13g2_inv_1 [list A $set_net] $inverted \
  "set term of [$flag getName], inverted"
use_spare $groups $group sg13g2_a21oi_1 [list A1 $inverted A2 $inverted B1 $zero] $gated \
  "set term of [$flag getName] while the threshold is not zero"
$or_input connect $gated
foreach bit $bits {
  touch [lindex $bit 1]
}

# RECORD
set dbu [$block getDbUnitsPerMicron]
set list_file [open $::env(ECO_USED) w]
puts $list_file "# used spares of [$block getName]: name, master, x and y in DEF units, orientation, output net, loads, inputs, function"
foreach entry $::record {
  lassign $entry inst master output inputs function
  set loads [lmap iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] } else { continue }
  }]
  lassign [$inst getLocation] x y
  puts $list_file [join [list used [$inst getName] $master $x $y [$inst getOrient] [$output getName] \
    [join $loads ,] $inputs $function] "\t"]
}
close $list_file

set net_file [open $::env(ECO_TOUCHED) w]
foreach net $::touched {
  puts $net_file [$net getName]
}
close $net_file
puts "connect: [llength $::record] spares used in [llength $::taken] groups, [llength $::touched] nets touched"

# WIRES
# The touched nets lose their wires here, and are routed again in a session
# that holds every other wire.
foreach net $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $::env(ECO_PATCHED_DEF)
