# LIBRARIES
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)
set block [ord::get_db_block]

# REGISTERS OF THE START
# The start's registers are read from its netlist: a register of the new
# netlist that the start lacks is new, and its fan-in cone comes in with it.
set start_registers {}
set file [open $::env(ECO_START_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sg13g2_\S+)\s+\\?(\S+)\s+\(} $line -> master name] && [regexp {^sg13g2_s?df} $master]} {
    dict set start_registers $name 1
  }
}
close $file
if {[dict size $start_registers] == 0} {
  error "cones: no register in $::env(ECO_START_NETLIST)"
}

# The database escapes the brackets of a name, and the netlist's text does not.
proc plain {object} {
  return [string map [list "\\" ""] [$object getName]]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# A cone ends on registers, latches, clock gates, macros and ports.
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[is_register $inst] || [$master isBlock] || [regexp {^sg13g2_(dl|s?lgcp)} [$master getName]]}]
}

# Names are matched with * as the only wildcard.
set changed {}
foreach name $::env(ECO_CHANGED) {
  set pattern [string map [list {[} {\[} {]} {\]}] $name]
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain $inst]] && [is_register $inst]} {
      lappend changed $inst
      set found 1
    }
  }
  if {!$found} {
    error "cones: no register of the new netlist matches $name"
  }
}

set targets {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $start_registers [plain $inst]]} {
    lappend targets $inst
  }
}
set new_count [llength $targets]
foreach inst $changed {
  if {![dict exists $start_registers [plain $inst]]} {
    error "cones: changed register [plain $inst] is not in the start"
  }
  lappend targets $inst
}

# CONES
# Each cone is walked back from every data pin of its register; the clock
# pin is joined in the database to the clock of a register that shares it here.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set cells {}
set sources {}
set aliases {}
set pending {}
foreach inst $targets {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm isClocked] || [$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [plain $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "cones: net $name has no driver"
    }
    dict set sources $name [list port [[lindex $bterms 0] getName]]
    continue
  }
  set inst [$driver getInst]
  if {[is_boundary $inst]} {
    dict set sources $name [list pin [plain $inst] [[$driver getMTerm] getName]]
    continue
  }
  if {[dict exists $cells [plain $inst]]} {
    continue
  }

  # Buffers are passed through, and ties are made again beside each pin
  # that they hold, since repair sizes both in the database.
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $master]} {
    set input [[$inst findITerm A] getNet]
    dict set aliases $name [plain $input]
    lappend pending $input
    continue
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $master -> level]} {
    dict set sources $name [list tie $master [[$driver getMTerm] getName]]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [plain [$iterm getNet]]
      if {![$iterm isOutputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  dict set cells [plain $inst] [list [[$inst getMaster] getName] $pins]
}

# CLOCK PARTNERS
# A new register's partner is the start register on its clock net whose name
# shares the longest beginning with its own.
proc shared_length {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}

set registers {}
foreach inst $targets {
  set name [plain $inst]
  set pins {}
  set clock ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [plain [$iterm getNet]]
    if {[$iterm isClocked]} {
      set clock [$iterm getNet]
    }
  }
  set partner ""
  if {![dict exists $start_registers $name]} {
    if {$clock eq ""} {
      error "cones: new register $name has no clock"
    }
    set best -1
    foreach iterm [$clock getITerms] {
      set other [$iterm getInst]
      set other_name [plain $other]
      if {[$iterm isClocked] && [dict exists $start_registers $other_name] && [shared_length $name $other_name] > $best} {
        set best [shared_length $name $other_name]
        set partner $other_name
      }
    }
    if {$partner eq ""} {
      error "cones: no start register shares the clock of $name"
    }
  }
  dict set registers $name [list [[$inst getMaster] getName] $pins $partner]
}

# DESCRIPTION
set file [open $::env(ECO_CONES) w]
puts $file [list set eco_registers $registers]
puts $file [list set eco_cells $cells]
puts $file [list set eco_sources $sources]
puts $file [list set eco_aliases $aliases]
close $file
puts [format "cones: %d new registers, %d changed, %d cone cells, %d sources, %d buffers passed" \
  $new_count [llength $changed] [dict size $cells] [dict size $sources] [dict size $aliases]]
