# Paths from the rst_n port to the pins of both shape SRAMs, in functional mode.
# Preset and clear arcs are timed, so a path through the reset pin of any register
# in the pins' fan-in counts. The check passes only when there is none.

foreach name {TABLE_NETLIST TABLE_REPORT} {
  if {![info exists ::env($name)]} {
    error "table reset paths: $name is not set"
  }
}
set netlist $::env(TABLE_NETLIST)
set report $::env(TABLE_REPORT)
if {![file exists $netlist]} {
  error "table reset paths: missing $netlist"
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
if {[info exists ::env(TABLE_BLOCK_LIB)]} {
  read_liberty $::env(TABLE_BLOCK_LIB)
}

read_verilog $netlist
link_design refiner

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set sta_preset_clear_arcs_enabled 1

# SHAPE SRAM PINS
set tables [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
if {[llength $tables] != 2} {
  error "table reset paths: found [llength $tables] shape SRAMs, expected 2"
}
set pins {}
foreach table $tables {
  set name [get_full_name $table]
  foreach pin {A_MEN A_WEN A_REN A_ADDR* A_DIN*} {
    foreach found [get_pins $name/$pin] {
      lappend pins $found
    }
  }
}
if {[llength $pins] != 2 * (3 + 8 + 32)} {
  error "table reset paths: found [llength $pins] SRAM pins, expected [expr {2 * (3 + 8 + 32)}]"
}

# PATHS
set paths [find_timing_paths -from [get_ports rst_n] -to $pins -unconstrained -group_path_count 1000 -endpoint_path_count 1]
set output [open $report w]
puts $output "netlist $netlist"
puts $output "shape SRAM pins [llength $pins], paths from rst_n [llength $paths]"
foreach path $paths {
  set points [get_property $path points]
  set through {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && [regexp {/RESET_B$|/SET_B$} [get_full_name $pin]]} {
      lappend through [get_full_name $pin]
    }
  }
  puts $output "path to [get_full_name [get_property $path endpoint]] through [join $through { }]"
}
close $output
puts "table reset paths: [llength $paths] paths from rst_n to [llength $pins] shape SRAM pins"
if {[llength $paths] > 0} {
  exit 1
}
