read_db $::env(ODB_FILE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# MODE
# Both corners are loaded, so the mean clock arrivals in the constraints give
# the slow corner's to every maximum bound and the fast corner's to every
# minimum, as they do when the top is timed.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SDC_MODE)
source $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)

# The driving cells are written with the slow library's name, which a
# session of another corner doesn't have. The name is dropped, so that every
# corner takes the cell from its own library.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
set file [open $::env(SDC_OUT) w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell[^\n]*) -library \S+} $text {\1}]
close $file
