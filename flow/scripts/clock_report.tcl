# CLOCK ARRIVALS
# Mean arrival at the registers against the macros' clock pins and the
# forwarded clocks, slow corner, so the lead and the hops can be read off.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

set register_clocks {}
foreach pin [get_pins -hierarchical -quiet */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend register_clocks $pin
  }
}
lassign [mean_arrival $register_clocks] registers register_count
lassign [mean_arrival [get_pins -hierarchical -quiet */A_CLK]] macros macro_count
puts [format "clock arrival: registers %.3f ns (%d), macros %.3f ns (%d), lead %.3f ns" \
  $registers $register_count $macros $macro_count [expr {$registers - $macros}]]
foreach {source port} {clk clk_out ring_clk ring_clk_out} {
  if {[llength [get_ports -quiet $port]]} {
    set start [get_property [get_ports $source] arrival_max_rise]
    set end [get_property [get_ports $port] arrival_max_rise]
    puts [format "clock arrival: %s %.3f ns, %.3f ns after %s" $port $end [expr {$end - $start}] $source]
  }
}
