set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FEEDTHROUGH PAIRS
set clock_pairs {clk clk_out ring_clk ring_clk_out}
set data_pairs {rst_n rst_n_out ring_rst_n ring_rst_n_out scan_en scan_en_out test_mode test_mode_out}
for {set b 0} {$b < 48} {incr b} {
  lappend data_pairs "broadcast_in\[$b\]" "broadcast_out\[$b\]"
}
for {set b 0} {$b < 168} {incr b} {
  lappend data_pairs "return_in\[$b\]" "return_out\[[expr {$b + 56}]\]"
}
lappend data_pairs ring_back_in_valid ring_back_out_valid
for {set b 0} {$b < 8} {incr b} {
  lappend data_pairs "ring_back_in_data\[$b\]" "ring_back_out_data\[$b\]"
}
for {set b 0} {$b < 16} {incr b} {
  lappend data_pairs "scan_back_in\[$b\]" "scan_back_out\[$b\]"
}

proc port_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc plain_name {name} {
  return [string map {[ _ ] ""} $name]
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# The output port leaves its old net, and a buffer that drove nothing else goes with it.
proc release_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
      foreach other [$inst getITerms] {
        $other disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# A port buffer left driving nothing is removed too.
proc drop_idle_loads {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set driven [$output getNet]
    if {$driven eq "NULL" || ([llength [$driven getITerms]] == 1 && [llength [$driven getBTerms]] == 0)} {
      foreach other [$inst getITerms] {
        $other disconnect
      }
      odb::dbInst_destroy $inst
      if {$driven ne "NULL"} {
        odb::dbNet_destroy $driven
      }
    }
  }
}

proc pin_point {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc row_y {y} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bottom [expr {double([$core yMin]) / $dbu}]
  return [expr {$bottom + floor(($y - $bottom) / 3.78) * 3.78}]
}

# DATA FEEDTHROUGHS
# Each output gets a buffer of its own on the input port's net, next to the
# input pin, so that repair never leaves it behind the inner fan-out's tree.
# The inner loads move behind a buffer of their own unless a single port
# buffer already stands there.
set west [expr {double([$core xMin]) / $dbu + 2.0}]
set east [expr {double([$core xMax]) / $dbu - 12.0}]

# scan_en_out has only the static one-period bound, so repair shrinks a single
# driver to sg13g2_buf_1 and the edge leaves at 0.9 ns. It gets a chain of
# sg13g2_buf_8 spread across the block instead, which repair may not resize.
set strong_outputs {scan_en_out}
set strong_stages 3
set repeater $::env(FEEDTHROUGH_REPEATER)

set isolated 0
foreach {input output} $data_pairs {
  set in_port [port_of $input]
  set out_port [port_of $output]
  set source [$in_port getNet]
  release_output $out_port
  drop_idle_loads $source

  set loads [$source getITerms]
  lassign [pin_point $in_port] x y
  set y [row_y $y]
  set near [expr {$x < ([$core xMin] + [$core xMax]) / 2.0 / $dbu ? $west : $east}]
  set single_buffer [expr {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {[llength $loads] > 0 && !$single_buffer} {
    set inner [new_net "[plain_name $input]_inner"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [new_cell sg13g2_buf_2 "input_[plain_name $input]" $near $y]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $inner
    incr isolated
  }

  if {$output in $strong_outputs} {
    set step [expr {($east - $west) / $strong_stages}]
    set net $source
    set stages {}
    for {set stage 0} {$stage < $strong_stages} {incr stage} {
      set name "feedthrough_[plain_name $output]_$stage"
      set buffer [new_cell sg13g2_buf_8 $name [expr {$west + $stage * $step}] $y]
      set driven [new_net "${name}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      lappend stages $buffer $driven
      set net $driven
    }
    $out_port connect $net
    foreach {buffer driven} $stages {
      $buffer setDoNotTouch 1
      $driven setDoNotTouch 1
    }
    continue
  }

  # The net takes a name of its own: a net and a cell of one name clash in
  # the written Verilog, and the extracted parasitics then miss the net.
  set through [new_net "feedthrough_[plain_name $output]_net"]
  set broadcast [string match broadcast_out* $output]
  set buffer [new_cell [expr {$broadcast ? "sg13g2_buf_16" : $repeater}] "feedthrough_[plain_name $output]" $near $y]
  [$buffer findITerm X] connect $through
  $out_port connect $through

  # Repair shrank the lone repeaters of bits with only a maximum bound down
  # to sg13g2_buf_1, whose edge across the instance took 0.9 ns.
  if {!$broadcast} {
    [$buffer findITerm A] connect $source
    $buffer setDoNotTouch 1
    $through setDoNotTouch 1
    continue
  }

  # BROADCAST
  # Hold repair pads the broadcast behind the forwarded clock. Ahead of the
  # split it once padded the inner register too, whose larger setup time at
  # the pin cost the top's 0.70 ns hop 36 ps, and behind the driver it left
  # the width to a single-strength delay cell, which made the feedthrough
  # 1.37 ns in place. The padding therefore goes between an input stage at
  # the pin and an sg13g2_buf_16 that drives the width, and the nets on
  # either side are held.
  set padded [new_net "feedthrough_[plain_name $output]_pad"]
  set stage [new_cell sg13g2_buf_2 "feedthrough_[plain_name $output]_in" $near $y]
  [$stage findITerm A] connect $source
  [$stage findITerm X] connect $padded
  [$buffer findITerm A] connect $padded
  foreach held [list $source $buffer $through] {
    $held setDoNotTouch 1
  }
}
puts "feedthroughs: [expr {[llength $data_pairs] / 2}] data, $isolated inputs moved behind a buffer"

# FORWARDED CLOCKS
# One strong buffer at the west edge drives the whole span on Metal4 and
# Metal5, at double width and spacing, so that the forwarded clock crosses in
# about 0.2 ns. Repair leaves clock nets alone, so the driver is built here
# and fixed on a legal site next to its pin. Both clock pins lie in one row,
# so the two drivers stand 20 um apart.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {int(0.48 * $dbu)}]
  set x [expr {[$core xMin] + int(($x * $dbu - [$core xMin]) / $site) * $site}]
  set y [expr {int(round($y * $dbu))}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

create_ndr -name forwarded_clock -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set x $west
foreach {input output} $clock_pairs {
  set in_port [port_of $input]
  set out_port [port_of $output]
  set source [$in_port getNet]
  release_output $out_port
  set y [row_y [lindex [pin_point $in_port] 1]]

  set span [new_net "${output}_span"]
  set driver [new_cell sg13g2_buf_16 "${output}_driver" $x $y]
  place_fixed $driver $x $y
  set x [expr {$x + 20.0}]
  [$driver findITerm A] connect $source
  [$driver findITerm X] connect $span
  $out_port connect $span
  assign_ndr -ndr forwarded_clock -net [$span getName]
  $span setDoNotTouch 1
  $driver setDoNotTouch 1
}
puts "forwarded clocks: [expr {[llength $clock_pairs] / 2}] drivers"
