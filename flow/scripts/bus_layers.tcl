read_db $::env(ODB_FILE)

set repeater_patterns {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dlyb*}
set ignored_patterns {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# PINS AND CELLS
proc find_pin {name} {
  set block [ord::get_db_block]
  set slash [string first / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "bus pin $name not found"
    }
    return $bterm
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "instance of bus pin $name not found"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "bus pin $name not found"
  }
  return $iterm
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  return [matches [[$inst getMaster] getName] $::repeater_patterns]
}

proc is_ignored {inst} {
  return [matches [[$inst getMaster] getName] $::ignored_patterns]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A hardened block is sequential too, so the master's type is asked first.
proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  switch -- [$master getType] {
    BLOCK {
      if {[string match RM_IHPSG13_* [$master getName]]} {
        return macro
      }
      return block
    }
  }
  if {[$master isSequential]} {
    return "register:[$master getName]"
  }
  return "logic:[$master getName]"
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "repeater [$inst getName] has no signal input"
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "repeater [$inst getName] has no signal output"
}

# WIRE LENGTH PER LAYER
# Consecutive points of a path are one segment on the path's current layer.
# Patches count apart, and segments and patches together must give the
# database's own length, or the decoding has missed something.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "bus net [$net getName] has no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set patches 0
  set layer ""
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {[llength $previous] == 2} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths $layer $length
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x1 y1 x2 y2
      set width [expr {abs($x2 - $x1)}]
      set height [expr {abs($y2 - $y1)}]
      incr patches [expr {max($width, $height) - min($width, $height)}]
    }
  }
  odb::delete_dbWireDecoder $decoder

  set total $patches
  dict for {name length} $lengths {
    incr total $length
  }
  if {$total == 0} {
    error "bus net [$net getName] has no wire"
  }
  if {$total != [$wire getLength]} {
    error "bus net [$net getName]: segments and patches give $total, the database [$wire getLength]"
  }
  dict set lengths patch $patches
  return $lengths
}

set net_lengths [dict create]

proc note_net {net} {
  global net_lengths
  set name [$net getName]
  if {![dict exists $net_lengths $name]} {
    dict set net_lengths $name [wire_layers $net]
  }
  return $name
}

# TRACES
# A trace runs through repeaters only. Backward it ends at the driver of the
# first net that no repeater drives; forward it ends at every other load.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

proc pin_net {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "bus pin [pin_label $pin] has no net"
  }
  return $net
}

proc pin_label {pin} {
  if {[string match *dbBTerm* $pin]} {
    return [$pin getName]
  }
  return [pin_name $pin]
}

proc trace_back {name} {
  set net [pin_net [find_pin $name]]
  set nets {}
  set repeaters {}
  while {1} {
    lappend nets [note_net $net]
    set driver [driver_of $net]
    if {$driver eq {}} {
      return [list back $name undriven none $nets $repeaters]
    }
    lassign $driver kind pin
    if {$kind eq "bterm"} {
      return [list back $name [$pin getName] port $nets $repeaters]
    }
    set inst [$pin getInst]
    if {![is_repeater $inst]} {
      return [list back $name [pin_name $pin] [pin_kind $pin] $nets $repeaters]
    }
    lappend repeaters "[$inst getName]:[[$inst getMaster] getName]"
    set net [pin_net [signal_input $inst]]
  }
}

# A net that drives nothing has no wire to read, and its end is "unused".
proc has_load {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_ignored [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc trace_forward {name net nets repeaters} {
  if {![has_load $net]} {
    return [list [list fwd $name none unused $nets $repeaters]]
  }
  set rows {}
  set nets [concat $nets [list [note_net $net]]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend rows [list fwd $name [$bterm getName] port $nets $repeaters]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_ignored $inst]} {
      continue
    }
    if {[is_repeater $inst]} {
      set next [[signal_output $inst] getNet]
      set step [concat $repeaters [list "[$inst getName]:[[$inst getMaster] getName]"]]
      if {$next eq "NULL"} {
        lappend rows [list fwd $name [$inst getName] open $nets $step]
        continue
      }
      set rows [concat $rows [trace_forward $name $next $nets $step]]
    } else {
      lappend rows [list fwd $name [pin_name $iterm] [pin_kind $iterm] $nets $repeaters]
    }
  }
  return $rows
}

# REQUESTS
# Each line of the request file is "back PIN" or "fwd PIN", where PIN is a
# port or INSTANCE/PIN.
set requests [open $::env(BUS_REQUESTS)]
set rows {}
while {[gets $requests line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line direction name
  if {$direction eq "back"} {
    lappend rows [trace_back $name]
  } elseif {$direction eq "fwd"} {
    set rows [concat $rows [trace_forward $name [pin_net [find_pin $name]] {} {}]]
  } else {
    error "unknown request: $line"
  }
}
close $requests

# OUTPUT
set out [open $::env(BUS_TRACES) w]
puts $out "dbu\t[[ord::get_db_block] getDbUnitsPerMicron]"
dict for {name lengths} $net_lengths {
  set fields {}
  dict for {layer length} $lengths {
    lappend fields "$layer=$length"
  }
  puts $out "net\t$name\t[join $fields { }]"
}
foreach row $rows {
  lassign $row direction start end kind nets repeaters
  puts $out "path\t$direction\t$start\t$end\t$kind\t[join $nets { }]\t[join $repeaters { }]"
}
close $out
puts "bus traces: [llength $rows] paths, [dict size $net_lengths] nets"
