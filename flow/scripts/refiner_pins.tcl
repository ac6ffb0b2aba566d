source $::env(FLOW_SCRIPTS)/refiner_rows.tcl

# PIN GROUPS
# West edge only, one interface after another, from the clocks up.
set groups {
  {clk rst_n}
  {sample_valid sample_ready sample_data*}
  {command_valid command_ready command_data*}
  {result_valid result_ready result_data*}
  {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data* ring_out_valid ring_out_data*}
  {scan_en test_mode scan_in* scan_out*}
}

set block [ord::get_db_block]
set names {}
foreach group $groups {
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  lappend names ""
}

# SLOTS
# Five pins a row, as on the correlator, centred on the main band.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height 3.78
set track 0.42
set slot_tracks {2 3 4 5 6}
set slot_layers {Metal3 Metal5 Metal3 Metal5 Metal3}
set rows [strip_rows]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set centre [expr {([dict get $rows main_bottom] + [dict get $rows main_top]) / 2}]
set pin_rows [expr {int(ceil([llength $names] / double([llength $slot_tracks])))}]
set first_row [expr {int(($centre - $core_bottom) / $row_height) - $pin_rows / 2}]
set x [expr {double([$die xMin]) / $dbu + 0.5}]

set placed 0
set index 0
foreach name $names {
  if {$name ne ""} {
    set row [expr {$first_row + $index / [llength $slot_tracks]}]
    set slot [expr {$index % [llength $slot_tracks]}]
    set y [expr {$core_bottom + $row * $row_height + $track / 2 + $track * [lindex $slot_tracks $slot]}]
    place_pin -pin_name $name -layer [lindex $slot_layers $slot] -location [list $x $y] -pin_size {1.0 0.2}
    incr placed
  }
  incr index
}
puts "placed $placed pins from [expr {$core_bottom + $first_row * $row_height}] um"
