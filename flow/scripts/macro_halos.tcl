# Keep-outs around every placed block: the wide halo on the edge that carries its signal pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {0 0}
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lset sums 0 [expr {[lindex $sums 0] + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
    lset sums 1 [expr {[lindex $sums 1] + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  lassign $sums dx dy
  if {abs($dx) * [$box dy] > abs($dy) * [$box dx]} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

proc add_macro_halos {insts pin_halo back_halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach inst $insts {
    set box [$inst getBBox]
    set margin [dict create west $back_halo east $back_halo south $back_halo north $back_halo]
    dict set margin [pin_side $inst] $pin_halo
    set x1 [expr {max([$core xMin], [$box xMin] - int([dict get $margin west] * $dbu))}]
    set y1 [expr {max([$core yMin], [$box yMin] - int([dict get $margin south] * $dbu))}]
    set x2 [expr {min([$core xMax], [$box xMax] + int([dict get $margin east] * $dbu))}]
    set y2 [expr {min([$core yMax], [$box yMax] + int([dict get $margin north] * $dbu))}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    puts "halo [$inst getName]: pins [pin_side $inst], [expr {($x2 - $x1) / $dbu}] x [expr {($y2 - $y1) / $dbu}] um"
  }
}
