foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The viewer's display controls need a window, so this session's copy drops
# its wiring instead, and the picture shows cells, macros and blockages.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(IMAGE_FILE)
