# CLOCKS
# Release 5.0 runs clk at 150 MHz in func. The ring and scan shift stay at
# 25 MHz in every release.
set func_clk_period 6.667
set ring_clk_period 40.0
set shift_period 40.0

# CORRELATOR PORTS IN FUNC
# Derived in the plan's section "Port budgets". The broadcast's input delay
# and feedthrough bound are in ns and did not move with the period. The
# return slots' feedthrough bound comes from the measured hop, so that the
# output delay, which also holds three clock hops with their channels,
# leaves the instance more than 2 ns.
set broadcast_arrival 4.5
set broadcast_feedthrough 1.2
set return_required 4.3
set return_feedthrough 0.7
set scan_lane_input 5.5
