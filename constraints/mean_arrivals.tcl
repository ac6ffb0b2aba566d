# MEAN CLOCK ARRIVAL
# Input and output delays count from the registers' mean clock arrival
# (at_mean_arrival), so a bound that ignores clock latency adds it. With
# several corners loaded the caller takes the latest or the earliest.
proc mean_arrivals {clock} {
    # Flat timing gives the top's own mean, as at_mean_arrival sees it at
    # the top alone
    if {[info exists ::top_port_reference] && [dict exists $::top_port_reference $clock mean]} {
        return [list [dict get $::top_port_reference $clock mean]]
    }
    if {![catch {mean_clock_arrival $clock} value]} {
        return [list $value]
    }
    set values {}
    foreach scene [sta::scenes] {
        if {![catch {mean_clock_arrival $clock [$scene name]} value]} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "no mean arrival of $clock"
    }
    return $values
}
