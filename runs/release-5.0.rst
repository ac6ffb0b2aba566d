Release 5.0: the 150 MHz grade
==============================

Release 5.0 runs ``clk`` at 6.667 ns in the functional mode, at the slow
corner with 5% derates and 225 ps of setup uncertainty, and keeps every
other figure that the SoC sees: ``ring_clk`` and scan shift at 40 ns, the
port delays in ns, both outlines, the pins, the 14 SRAMs, TAPS = 24, the
latencies and the epoch within 133,333 cycles. Release 4.1's change is
folded into the sources. No RTL changed for the grade.

Trial, run12
------------

The trial built both levels at 6.667 ns from the lock commit (655d875), with
the period and the correlator's budgets from ``constraints/budgets.tcl`` and
the RTL unchanged, in the working tree on 8 threads. It synthesized, placed,
routed and ran the ECO stage at both levels, then sign-off's timing groups,
flat timing, the hand-off views and their check. Paths by class, the worst
setup path at the slow corner from ``make timing-LEVEL`` (placement by
estimate with ideal clocks, routed after the ECO from sign-off's extraction):

=================================== ============ ========== ========================================================
class                               placed, ns   routed, ns worst path, routed
=================================== ============ ========== ========================================================
correlator: SRAM read at the pins   +0.548       +0.994     surface macro A_DOUT to ``surface.read_data``
correlator: surface write           +0.513       +0.254     ``surface.dump_first`` to ``surface.macro_wdata[47]``
correlator: window sums             +0.417       +0.045     ``taps.history[10]`` to ``taps.sum_i[208]``
correlator: broadcast input         +0.824       +0.578     ``broadcast_in[15]`` to ``bus_samples[15]``
correlator: return output           +1.429       +1.296     ``surface.slot[24]`` to ``return_out[24]``
correlator: return feedthrough      +0.302       +0.274     ``return_in[109]`` to ``return_out[165]``
top: sample SRAM read at the pins   +0.005       +0.483     sample macro A_DOUT to ``u_broadcast_launch`` read word
top: fitter                         +0.414       +0.512     ``g_points[3].point_value`` to the fitter's front end
top: ``result_ready``               +0.566       +0.532     ``result_ready`` to ``u_result_queue``
top: registered outputs             +0.684       +0.574     ``u_command_queue.command_ready`` to ``command_ready``
top: hop to ``u_correlator_0``      +0.199       +0.097     launch register to ``u_correlator_0/broadcast_in``
top: return hop                     +1.970       +2.840     ``u_correlator_3/return_out`` to the fitter's points
=================================== ============ ========== ========================================================

The top's hop row is the flow's own 0.70 ns bound. At placement the top's
only failing paths were scan lanes from a correlator's ``scan_next`` to the
next one's ``scan_in`` (-1.26 ns), latch paths of the shift mode that the
flow leaves to 40 ns once the tree is built. Every class met, so no RTL
change was made.

Sign-off's timing on the trial's first routed layouts: correlator setup
+0.038 ns with one hold miss of -0.0025 ns on ``broadcast_out[16]`` at the
fast corner, top setup +0.378 ns and hold +0.041 ns. Flat timing passed with
+0.172 ns of setup and +0.042 ns of hold, and the budgets at all four
positions. The hand-off check passed 68 checks, with ``result_ready`` at
+0.669 ns against its 3.4 ns budget.

The trial also found, and the commits after it fixed:

- the correlator's ``scan_in`` crossing bound into ``ring_clk`` registers,
  which left out the mean clock arrival that the input delay counts from
  (-0.66 ns from the input delay alone);
- sign-off's ``return_out`` budget still at the 7.5 ns figure (sdc check);
- 128 return repeaters moved up to 201 um from their input pins by the tree
  step, which the floorplan check failed;
- the ECO's last round landing worse than an earlier one (correlator hold
  -0.004 ns in one build, window sums -0.009 ns in another).
