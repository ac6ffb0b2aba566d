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
