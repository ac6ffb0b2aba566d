# PIN ORDER
# Each entry is a west pin and the east pin that continues it at the same y; an empty name leaves that side free.
set pairs {}
for {set i 0} {$i < 16} {incr i} {
  lappend pairs [list "scan_in\[$i\]" "scan_next\[$i\]"]
}
for {set i 0} {$i < 16} {incr i} {
  lappend pairs [list "scan_back_out\[$i\]" "scan_back_in\[$i\]"]
}

lappend pairs {ring_in_valid ring_next_valid}
for {set b 0} {$b < 8} {incr b} {
  lappend pairs [list "ring_in_data\[$b\]" "ring_next_data\[$b\]"]
}
lappend pairs {ring_back_out_valid ring_back_in_valid}
for {set b 0} {$b < 8} {incr b} {
  lappend pairs [list "ring_back_out_data\[$b\]" "ring_back_in_data\[$b\]"]
}

for {set b 0} {$b < 48} {incr b} {
  lappend pairs [list "broadcast_in\[$b\]" "broadcast_out\[$b\]"]
}

for {set b 0} {$b < 56} {incr b} {
  lappend pairs [list "return_out\[$b\]" ""]
}

# The order puts clk and ring_clk on Metal5 slots, the layer of their forwarded copies.
foreach name {rst_n ring_rst_n clk scan_en ring_clk test_mode} {
  lappend pairs [list $name ${name}_out]
}

# Slot j + 1 leaves on the west at the height where slot j arrives on the east.
for {set j 0} {$j < 3} {incr j} {
  for {set b 0} {$b < 56} {incr b} {
    lappend pairs [list "return_out\[[expr {56 * ($j + 1) + $b}]\]" "return_in\[[expr {56 * $j + $b}]\]"]
  }
}

lappend pairs {position[0] ""} {position[1] ""}

# SLOTS
# Five pins a row on tracks 2 to 6, clear of the rails and of the grid's via stacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 3.78
set track 0.42
set slot_tracks {2 3 4 5 6}
set slot_layers {Metal3 Metal5 Metal3 Metal5 Metal3}

set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_rows [expr {int(round(([$core yMax] - [$core yMin]) / $dbu / $row_height))}]
set corridor_rows [expr {int(ceil([llength $pairs] / double([llength $slot_tracks])))}]
set first_row [expr {($core_rows - $corridor_rows) / 2}]
set west_x [expr {double([$die xMin]) / $dbu + 0.5}]
set east_x [expr {double([$die xMax]) / $dbu - 0.5}]

# PLACEMENT
set placed 0
set index 0
foreach pair $pairs {
  set row [expr {$first_row + $index / [llength $slot_tracks]}]
  set slot [expr {$index % [llength $slot_tracks]}]
  set y [expr {$core_bottom + $row * $row_height + $track / 2 + $track * [lindex $slot_tracks $slot]}]
  set layer [lindex $slot_layers $slot]
  foreach name $pair x [list $west_x $east_x] {
    if {$name eq ""} {
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name is not a port of [$block getName]"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    incr placed
  }
  incr index
}

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "placed $placed pins of $signals"
}
