foreach name {INTEG_ODB INTEG_DIR} {
  if {![info exists ::env($name)]} {
    error "pin table: $name is not set"
  }
}
if {![file exists $::env(INTEG_ODB)]} {
  error "pin table: no database $::env(INTEG_ODB)"
}
set out_dir $::env(INTEG_DIR)
file mkdir $out_dir
set source_note ".. Written by flow/scripts/pin_table.tcl from $::env(INTEG_ODB)"

read_db $::env(INTEG_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc rst_table {headings rows} {
  set widths {}
  foreach heading $headings {
    lappend widths [string length $heading]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row [concat [list $headings] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-*s $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc write_file {name text} {
  set file [open [file join $::out_dir $name] w]
  puts $file $::source_note
  puts $file ""
  puts $file $text
  close $file
}

# CLOCK CORNER
# A session of its own for each corner, so that the corner's libraries
# alone are loaded.
if {[info exists ::env(INTEG_CORNER)]} {
  set corner $::env(INTEG_CORNER)
  foreach name {INTEG_LIBS INTEG_BLOCK_LIB INTEG_SPEF INTEG_SDC PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
      error "pin table: $name is not set"
    }
  }
  foreach path [concat $::env(INTEG_LIBS) $::env(INTEG_BLOCK_LIB) $::env(INTEG_SPEF) $::env(INTEG_SDC)] {
    if {![file exists $path]} {
      error "pin table: missing $path"
    }
  }
  foreach lib [concat $::env(INTEG_LIBS) $::env(INTEG_BLOCK_LIB)] {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(INTEG_SPEF)

  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  source $::env(INTEG_SDC)
  set_propagated_clock [all_clocks]

  # Insertion delays are given without the constraints' OCV derates.
  unset_timing_derate

  # The hardened block's view holds its own tree as a clock tree path on
  # each clock pin, which depends on the slew there.
  set file [open $::env(INTEG_BLOCK_LIB)]
  set liberty [read $file]
  close $file

  proc block_tree {liberty pin_name kind slew} {
    set start [string first "pin(\"$pin_name\")" $liberty]
    if {$start < 0} {
      error "pin table: the block's Liberty has no pin $pin_name"
    }
    set open [string first "\{" $liberty $start]
    set depth 0
    for {set index $open} {$index < [string length $liberty]} {incr index} {
      set char [string index $liberty $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set body [string range $liberty $open $index]
    set pattern [string map [list KIND $kind] \
      {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $body -> template values]} {
      error "pin table: no ${kind}_clock_tree_path on $pin_name in the block's Liberty"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $liberty -> index]} {
      error "pin table: no index for template $template in the block's Liberty"
    }
    set slews [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
      error "pin table: $pin_name $kind clock tree path has [llength $delays] values for [llength $slews] slews"
    }
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    set s0 [lindex $slews $i]
    set s1 [lindex $slews [expr {$i + 1}]]
    set d0 [lindex $delays $i]
    set d1 [lindex $delays [expr {$i + 1}]]
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
  }

  proc spread {values} {
    set sum 0.0
    foreach value $values {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "pin table: an arrival of '$value' ns"
      }
      set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }

  set db [ord::get_db]
  set lines {}
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set port_name [get_name [lindex [get_property $clock sources] 0]]

    # Flops and kit macros of the top
    set registers {}
    set memories {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
      set master [$db findMaster [[[$pin instance] cell] name]]
      if {$master eq "NULL"} {
        error "pin table: no cell in the database for [get_full_name $pin]"
      }
      if {![$master isBlock]} {
        lappend registers [get_property $pin arrival_max_rise]
      } elseif {[$master findMTerm $port_name] eq "NULL"} {
        lappend memories [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $registers] == 0} {
      error "pin table: $clock_name reaches no register of the top"
    }
    lappend lines [list $clock_name "top flops" {*}[spread $registers]]
    set arrivals [concat $registers $memories]
    if {[llength $memories] > 0} {
      lappend lines [list $clock_name "top SRAMs" {*}[spread $memories]]
    }

    # Hardened blocks, at their pin and through their own tree
    set blocks {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [$master findMTerm $port_name] ne "NULL"} {
        lappend blocks [$inst getName]
      }
    }
    foreach name [lsort -dictionary $blocks] {
      set pin [get_pins $name/$port_name]
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      spread [list $arrival $slew]
      set inside_min [expr {$arrival + [block_tree $liberty $port_name min $slew]}]
      set inside_max [expr {$arrival + [block_tree $liberty $port_name max $slew]}]
      lappend arrivals $inside_min $inside_max
      lappend lines [list $clock_name "$name pin" 1 $arrival $arrival $arrival]
      lappend lines [list $clock_name "$name inside" -- $inside_min -- $inside_max]
    }

    # The timer's own extremes, blocks' trees included, must match.
    with_output_to_variable report {report_clock_latency -clock $clock_name -include_internal_latency -digits 4}
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $report -> low high]} {
      error "pin table: no latency in the timer's report for $clock_name"
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {abs($low - $earliest) > 0.002 || abs($high - $latest) > 0.002} {
      error [format "pin table: %s spans %.3f to %.3f ns here, %.3f to %.3f ns by the timer" \
        $clock_name $earliest $latest $low $high]
    }
  }

  set file [open [file join $out_dir clocks_$corner.txt] w]
  foreach line $lines {
    puts $file [join $line \t]
  }
  close $file
  puts "pin table: clocks at $corner written"
  exit
}

# OUTLINE
set core [$block getCoreArea]
set outline_summary [format "Die %s x %s um from (%s, %s), core from (%s, %s) to (%s, %s)" \
  [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]] \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend placed [list [$box xMin] [$box yMin] [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set rows {}
foreach item [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $placed]] {
  lappend rows [lrange $item 2 end]
}
set outline [rst_table {instance master orient "x0 um" "y0 um" "x1 um" "y1 um"} $rows]

# PORTS
proc edge_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

set buses {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    error "pin table: port $name has no shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $boxes
    continue
  }
  if {[llength $boxes] > 1} {
    error "pin table: port $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  if {$edge eq "inside"} {
    error "pin table: port $name lies on no edge"
  }
  set bit ""
  set bus $name
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  dict lappend buses $bus [list [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}] $bit]
}

set ordered {}
set all_edges {}
set all_shapes {}
dict for {bus pins} $buses {
  set centres [lsort -integer [lmap pin $pins {lindex $pin 3}]]
  lappend ordered [list [lindex $centres 0] $bus]
  foreach pin $pins {
    dict set all_edges [lindex $pin 1] 1
    dict set all_shapes [format "%s x %s um" [um [lindex $pin 4]] [um [lindex $pin 5]]] 1
  }
}
set uniform [expr {[dict size $all_edges] == 1 && [dict size $all_shapes] == 1}]
set rows {}
set layer_counts {}
foreach item [lsort -integer -index 0 $ordered] {
  set bus [lindex $item 1]
  set pins [dict get $buses $bus]
  set centres [lsort -integer [lmap pin $pins {lindex $pin 3}]]
  set count [llength $pins]
  set directions [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set layers {}
  foreach pin $pins {
    dict incr layers [lindex $pin 2]
    dict incr layer_counts [lindex $pin 2]
  }
  set layer_text [join [lmap {layer number} [lsort -stride 2 -index 0 $layers] {
    expr {$count > 1 ? "$layer $number" : $layer}
  }] ", "]
  set sizes [lsort -unique [lmap pin $pins {format "%s x %s" [um [lindex $pin 4]] [um [lindex $pin 5]]}]]
  set first [lindex $centres 0]
  set last [lindex $centres end]
  if {$count > 1} {
    set bits [lsort -integer [lmap pin $pins {lindex $pin 6}]]
    if {$bits ne [lsearch -all $bits *]} {
      error "pin table: $bus has bits $bits"
    }
    set name "$bus\[[expr {$count - 1}]:0\]"
    set pitch [um [expr {($last - $first) / ($count - 1)}]]
  } else {
    set name $bus
    set pitch --
  }
  set row [list $name [join $directions /]]
  if {!$uniform} {
    lappend row [join $edges /]
  }
  lappend row $layer_text $count [um $first] [um $last] $pitch
  if {!$uniform} {
    lappend row [join $sizes /]
  }
  lappend rows $row
}
set pin_rows $rows
set headings {port dir}
if {!$uniform} {
  lappend headings edge
}
lappend headings layers count "y first um" "y last um" "mean pitch um"
if {!$uniform} {
  lappend headings "shape um"
}
set ports [rst_table $headings $pin_rows]
set total [::tcl::mathop::+ {*}[dict values $layer_counts]]
set summary "[llength [dict keys $buses]] ports or buses, $total pins: [join [lmap {layer number} [lsort -stride 2 -index 0 $layer_counts] {string cat $layer " " $number}] {, }]"
if {$uniform} {
  append summary ", all on the [lindex [dict keys $all_edges] 0] edge, each [lindex [dict keys $all_shapes] 0]"
}

# SUPPLIES
set rows {}
dict for {net boxes} $supplies {
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set centres [lsort -integer [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]]
  set widths [lsort -unique [lmap box $boxes {um [expr {[$box yMax] - [$box yMin]}]}]]
  set spans [lsort -unique [lmap box $boxes {format "%s to %s" [um [$box xMin]] [um [$box xMax]]}]]
  set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {um [expr {$b - $a}]}]]
  lappend rows [list $net [join $layers /] [llength $boxes] [join $widths /] [join $spans /] \
    [um [lindex $centres 0]] [um [lindex $centres end]] [join $pitches /]]
}
if {[llength $rows] == 0} {
  error "pin table: the top has no supply port"
}
set power [rst_table {net layer shapes "width um" "x um" "y first um" "y last um" "pitch um"} $rows]

# SCAN CHAINS
set chains ""
if {[info exists ::env(INTEG_SCAN_CHAINS)]} {
  if {![file exists $::env(INTEG_SCAN_CHAINS)]} {
    error "pin table: no chain list $::env(INTEG_SCAN_CHAINS)"
  }
  set file [open $::env(INTEG_SCAN_CHAINS)]
  set rows {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5 || ![string is integer -strict [lindex $fields 3]]} {
      error "pin table: unreadable chain line '[string range $line 0 60]'"
    }
    lassign $fields chain input output flops
    set elements [lrange $fields 4 end]
    set latches [llength [lsearch -all $elements latch:*]]
    set blocks [llength [lsort -unique [lmap element $elements {
      if {[regexp {^(?:latch:)?(u_correlator_[0-9]+)/} $element -> inst]} {set inst} else {continue}
    }]]]
    set captures [llength [lsearch -all $elements scan_capture_*]]
    if {$flops + $latches != [llength $elements]} {
      error "pin table: $chain counts $flops flops but lists [llength $elements] elements with $latches latches"
    }
    regexp {[0-9]+} $input index
    lappend rows [list $index $chain $input $output $flops $latches $blocks $captures]
  }
  close $file
  if {[llength $rows] == 0} {
    error "pin table: the chain list $::env(INTEG_SCAN_CHAINS) is empty"
  }
  set rows [lmap row [lsort -integer -index 0 $rows] {lrange $row 1 end}]
  set chains [rst_table {chain input output flops "lockup latches" correlators "capture flop"} $rows]
}

# CLOCKS
# The corner sessions have left one file each.
set clocks ""
if {[info exists ::env(INTEG_CORNERS)]} {
  set figures {}
  foreach corner $::env(INTEG_CORNERS) {
    set path [file join $out_dir clocks_$corner.txt]
    if {![file exists $path]} {
      error "pin table: no clock figures for $corner ($path)"
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 6} {
        error "pin table: unreadable line in $path: $line"
      }
      lassign $fields clock sinks count low mean high
      if {![dict exists $figures $clock $sinks]} {
        dict set figures $clock $sinks count $count
      }
      dict set figures $clock $sinks $corner [list $low $mean $high]
    }
    close $file
  }
  set rows {}
  dict for {clock groups} $figures {
    dict for {sinks values} $groups {
      set row [list $clock $sinks [dict get $values count]]
      foreach corner $::env(INTEG_CORNERS) {
        if {![dict exists $values $corner]} {
          error "pin table: $clock $sinks has no figure at $corner"
        }
        lassign [dict get $values $corner] low mean high
        if {$low eq $high} {
          lappend row [format %.2f $low]
        } elseif {$mean eq "--"} {
          lappend row [format "%.2f / -- / %.2f" $low $high]
        } else {
          lappend row [format "%.2f / %.2f / %.2f" $low $mean $high]
        }
      }
      lappend rows $row
    }
  }
  set clocks [rst_table [concat {clock sinks count} $::env(INTEG_CORNERS)] $rows]
}

# TABLES
set text "Outline\n\n$outline_summary\n\n$outline\n\nSignal pins\n\n$summary\n\n$ports\n\nSupply pins\n\n$power\n"
if {$chains ne ""} {
  append text "\nScan chains\n\n$chains\n"
}
if {$clocks ne ""} {
  append text "\nClock insertion\n\n$clocks\n"
}
write_file integration_tables.rst $text
puts "pin table: [llength $pin_rows] buses, $total signal pins written to [file join $out_dir integration_tables.rst]"
