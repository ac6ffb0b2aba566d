Whole sign-off from a clean checkout: pass at both levels
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 8c5c89a
with an empty build folder, on 8 threads for the layout. It built both
levels from the RTL to GDS, ran the sign-off command in full on the
correlator and then on the top, and then the project's own checks. It took
78 minutes, and every step passed:

======================================================================================================= ======= ======
step                                                                                                    seconds result
======================================================================================================= ======= ======
``make model-cases design-lists review-table xcheck latency units``                                         188 pass
``make synth-correlator equiv-correlator final-correlator abstract-correlator``                             142 pass
``make place-correlator floorplan-correlator equiv-placed-correlator early-correlator scan-correlator``      58 pass
``signoff run signoff/correlator.toml --record``                                                           1636 pass
``make synth-refiner equiv-refiner final-refiner place-refiner early-refiner scan-refiner``                 458 pass
``python3 scripts/check_floorplan.py refiner --lef build/correlator/correlator.lef``                          5 pass
``signoff run signoff/refiner.toml --record``                                                              2100 pass
``make flat-timing``                                                                                         65 pass
``make worst-paths capture-flops``                                                                            2 pass
``make ir-total``                                                                                             0 pass
======================================================================================================= ======= ======

The two verdict lines::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS refiner: 30 passed; not applicable: frozen, rebuilt, faults, record

With ``--record`` each level's ``record`` check does not apply, and
``runs/signoff.csv`` takes this run's figures; the release runs judge the
record against them (runs/release-1.0.rst). The step times are those of
``build/signoff_steps.txt``. CI (``make ci``) passed 13 of 13 steps in 18.7
minutes at commit fbbeaff in a fresh clone with an empty HOME, while the
release runs shared the machine (the workload bench of the top took 616 s of
it).

An earlier whole run at commit 631ef87 built the same databases (the DEFs,
netlists and views are identical) and passed every step but the top's
sign-off, which failed ``crossings`` on one item: the entry for a top chain
ending on ``u_ring_bridge.request_pointer`` before ``scan_out`` matched no
crossing, since the chains no longer end there. Commit 8c5c89a removes the
entry, and the run above was started again from a fresh clone.

What changed since the first whole run
--------------------------------------

- Every top chain ends on its ``clk`` flops, so ``scan_out`` is no longer
  launched from ``ring_clk`` (shift hold at the fast corner was -0.086 ns).
- The top's repair keeps 20% of capacitance in hand, and the ECO repairs
  slew and capacitance on sign-off's scaled extraction. Every port that
  repair leaves on logic gets its buffer back.
- The flow no longer takes the correlators for ``ring_clk`` registers when it
  leaves shift paths out of setup, and bounds the scan lanes into
  ``u_correlator_0`` and the broadcast's first hop, so that the top's repair
  sees what flat timing sees.
- The correlator's ``scan_in`` budget follows its end latch (5.5 ns in
  func, 22 ns in shift), and the broadcast's early side assumes the
  ``sg13g2_buf_16`` that drives it in place.
- The top's TopMetal2 straps reach the die edges.
- The correlator is a black box in the top's decks, from its own passing
  report on the same GDS.

Figures
-------

======================== =================== =================== ===============================
figure                   correlator          top                 against
======================== =================== =================== ===============================
setup slack, slow        +0.086 ns           +0.413 ns           0 (7.5 ns, 225 ps, 5% derates)
hold slack, fast         +0.010 ns           +0.067 ns           0 (50 ps uncertainty)
logic cells              17,442              25,714              16,000 and 26,000 planned
registers                2,758               5,713
die area                 895,762 um2         5,604,186 um2       900,000 and 5,630,000 um2
utilization              56.0%               (instances apart)   56%
IR drop                  0.098%              0.126%              3% of the rail together
power on the workload    22.8 mW             128.7 mW            (the top's figure holds all four)
clock skew, port skew    0.092, 0.066 ns     0.248, 0.183 ns
lines, branches covered  100%, 99.3%         99.6%, 98.3%
mutants caught           90%, control 85%    96.7%, control 95%
DRC, router violations   0, 0                0, 0
======================== =================== =================== ===============================

``runs/signoff.csv`` holds the recorded figures of this run. The top's DRC
took the correlator as a black box (passed in its own report on the same
GDS) and ran without the kit's extra rules, as at a release of this size;
density was not checked.

Ten worst paths by class
------------------------

``make worst-paths`` ranked the ten worst setup and hold paths of each level,
mode and corner from this run's sign-off reports, and of flat timing, and
gave each a class. ``runs/worst_paths-2.rst`` holds all 24 lists as the
script wrote them. The classes among them:

========== ===== ====== ===== =========== ===== ==== ======== ===== ======== ========
level      mode  corner check feedthrough macro port crossing shift internal worst ns
========== ===== ====== ===== =========== ===== ==== ======== ===== ======== ========
correlator func  slow   setup 5                                     5        0.086
correlator func  slow   hold              5     4             1              0.188
correlator func  fast   setup 5                 5                            0.711
correlator func  fast   hold  5           5                                  0.010
correlator shift slow   setup 5                               5              0.086
correlator shift slow   hold              5     4             1              0.188
correlator shift fast   setup 5                               5              0.711
correlator shift fast   hold  5           5                                  0.010
refiner    func  slow   setup 1           2                   4     3        0.413
refiner    func  slow   hold                                  10             0.305
refiner    func  fast   setup                   4             6              2.587
refiner    func  fast   hold                                  10             0.067
refiner    shift slow   setup                                 10             10.969
refiner    shift slow   hold                                  10             0.305
refiner    shift fast   setup                                 10             16.647
refiner    shift fast   hold                                  10             0.067
flat       func  slow   setup                                       10       0.244
flat       func  slow   hold              10                                 0.188
flat       func  fast   setup                   4             6              2.612
flat       func  fast   hold              7                   3              0.067
flat       shift slow   setup                                 10             10.897
flat       shift slow   hold              10                                 0.188
flat       shift fast   setup                                 10             16.590
flat       shift fast   hold              7                   3              0.067
========== ===== ====== ===== =========== ===== ==== ======== ===== ======== ========

**Feedthrough.** The broadcast feedthrough of the correlator has a maximum
(its 1.2 ns share of the cycle, at the slow corner) and a minimum (0.3 ns
behind the forwarded clock, at the fast corner). The delay cells that meet
the minimum set the maximum, so the two margins share one window: +0.086 ns
of setup and +0.010 ns of hold, both on ``broadcast_in`` to
``broadcast_out``. The ECO sizes the late ends and keeps each 10 ps of hold.
In place the window holds too, but thinner on the early side: flat timing
meets the feedthrough's maximum of 1.25 ns with its channel at every
position (1.109 ns at the worst), and its minimum of 0.3 ns at
``u_correlator_0`` by 2 ps, where the top's sg13g2_buf_16 drives it with a
sharper edge than the correlator's own run assumes (runs/flat-2.rst).

**Macro.** The SRAMs' clock to ``A_DOUT`` bounds their read paths, such as
``g_sample_sram[1]`` into ``u_broadcast_launch.read_word`` at +0.456 ns at
the top. On the hold side the macro's hold time bounds the writes, against a
macro clock that the tree brings about 0.44 ns ahead of the registers':
every correlator's ``surface.macro_wdata`` into its SRAM at +0.069 ns in flat
timing at the fast corner.

**Port.** The input and output delays of the plan bound these paths, with
budgets counted from the mean clock arrival. In the correlator at the fast
corner the ring inputs hold by their minimum of 0, and the top's ports meet
their budgets in the hand-off views by at least +0.136 ns (runs/handoff-2.rst).

**Crossing.** A crossing is bounded at one ``clk`` period in func, with no
hold check, and none is among the top's or flat timing's worst. In shift both
clocks come from the tester in phase, so the lockup latches take each change
of clock.

**Shift.** In shift the lanes' setup is bounded by the half cycle that the
far end latch leaves (+10.9 ns at the slow corner). In func the scan paths
are still timed through SCD: ``scan_in`` into the ring bridge's first flops
leaves +0.904 ns at the top. Hold in both modes rests on the scan flops' own
clock-to-output and the hold repair, +0.067 ns at the fast corner.

**Internal.** Register to register paths are bounded by the period. The
worst of the whole design is each correlator's ``surface.dump_first`` into
``surface.macro_wdata`` (+0.244 ns in flat timing, +0.245 ns alone), and the
top's fitter front end from ``g_points[0].point_value`` (+0.413 ns).

Checks not made
---------------

- The kit's extra DRC rules at the top, and density at either level.
- A capture mode for scan (only shift and func are constrained) and test
  patterns.
- The top's power and IR drop take the correlators from their views, so they
  are estimates.
