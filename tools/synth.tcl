set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_home $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $sram_home/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}

# Wires come from the technology, never from the library's wire load model.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef -library $sram_home/lef/$macro.lef
}
foreach view $::env(SYNTH_BLOCK_LEFS) {
    read_lef -library $view
}

set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers keep their names, their polarity and their twins, because the
# sign-off rtl check pairs them with the source one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set rtl_options [list -top $top]
foreach block $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $block
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# Clock gates that the RTL places hold their enable even when it is tied on.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" -quiet] {
    set_dont_touch $gate
}

# BUILD
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v

# COUNTS
set counts [dict create cells 0 flops 0 latches 0 buffers 0 ties 0 macros 0]
set areas [dict create cells 0.0 flops 0.0 latches 0.0 buffers 0.0 ties 0.0 macros 0.0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    if {[get_property $cell is_macro] || ![string match sg13g2_* $ref]} {
        set kind macros
    } elseif {[string match sg13g2_tie* $ref]} {
        set kind ties
    } elseif {[get_property $cell is_buffer] || [string match sg13g2_dlygate* $ref]} {
        set kind buffers
    } elseif {[regexp {^sg13g2_s?df} $ref]} {
        set kind flops
    } elseif {[regexp {^sg13g2_(dlh|dll|s?lgcp)} $ref]} {
        set kind latches
    } else {
        set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set logic [expr {[dict get $counts cells] + [dict get $counts flops] + [dict get $counts latches]}]
set logic_area [expr {[dict get $areas cells] + [dict get $areas flops] + [dict get $areas latches]}]

set report [open $out_dir/synth_counts.txt w]
puts $report [format "%-10s %8s %12s" kind count area_um2]
foreach kind {flops latches cells buffers ties macros} {
    puts $report [format "%-10s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "%-10s %8d %12.1f" logic $logic $logic_area]
close $report
