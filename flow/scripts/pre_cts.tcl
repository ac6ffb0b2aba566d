# SURFACE MACRO CLOCKS
# DOUT comes up to 5.4 ns after the macros' clock, so their clock pins are
# asked to lead the registers by half a nanosecond. A tree builder that takes
# pin latencies builds this one as skew; with propagated clocks the timer
# ignores it otherwise.
set macro_clocks [get_pins -hierarchical -quiet */A_CLK]
if {[llength $macro_clocks] == 0} {
  error "no macro clock pins found"
}
set_clock_latency -0.5 $macro_clocks

# FEEDTHROUGH REPEATERS
# Each data feedthrough's repeater stays beside its input pin. At 6.667 ns,
# where the return slots' bound is 0.70 ns, the tree step moved 128 of them
# up to 201 um towards their output pins, so they are fixed once legalized.
if {[info exists ::env(FEEDTHROUGH_REPEATER)]} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match feedthrough_* [$inst getName]] && [$inst isDoNotTouch] &&
        [[$inst getMaster] getName] eq $::env(FEEDTHROUGH_REPEATER)} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "feedthrough repeaters: $fixed fixed in place"
}
