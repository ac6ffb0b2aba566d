read_db $::env(ODB_FILE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# The constraints are read with TIMING_VIEW set, so that no driving cell on
# the clock port is folded into every arc of the view.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
