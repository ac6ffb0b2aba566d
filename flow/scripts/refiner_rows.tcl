# STRIP ROWS
# Five macro rows, north to south: sample 0 (R0) and sample 1 (MX) around shared band 0, the main band,
# the shapes (MX) back to back with sample 2 (R0), and sample 3 (MX) below shared band 1.
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps * $grid * 1000) / 1000.0}]
}

proc strip_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bottom [expr {double([$core yMin]) / $dbu}]
  set top [expr {double([$core yMax]) / $dbu}]
  set height 118.78
  set back $::env(MACRO_HALO_BACK)
  set band $::env(SHARED_BAND)

  set sample0 [snap [expr {$top - $back - $height}] 0.42 down]
  set sample1 [snap [expr {$sample0 - $band - $height}] 0.42 down]
  set sample3 [snap [expr {$bottom + $back}] 0.42 up]
  set sample2 [snap [expr {$sample3 + $height + $band}] 0.42 up]
  set shapes [snap [expr {$sample2 + $height + 2 * $back}] 0.42 up]
  return [dict create sample0 $sample0 sample1 $sample1 sample2 $sample2 sample3 $sample3 shapes $shapes \
    main_bottom [expr {$shapes + $height}] main_top $sample1]
}
