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
# For the spares' picture only the cells named by PICTURE_KEEP are left.
if {[info exists ::env(PICTURE_KEEP)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match $::env(PICTURE_KEEP) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(IMAGE_FILE)
