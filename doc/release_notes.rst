Release notes
=============

Release 5.2
-----------

Release 5.2 mends four faults of the top that release 5.1 showed at its ports,
with the grade (``clk`` at 6.667 ns), outlines, pins, budgets and the
correlator unchanged. Node 0 refuses a ``clk``-domain write with status bit 2
when a ``clk`` reset starts during its hold, more than two ring cycles before
the status byte is sent, and a refused write leaves nothing behind. The shape
SRAMs' pins change only on ``clk`` edges, so an assertion of ``rst_n`` can't
write into the tables. A block's first pass no longer waits a frame for a long
seek, and a fit that starts with the fitter disabled no longer refuses shape
writes.

============================================ =============================================== ===================================================== ========================
target                                       limit                                           measured                                              run
============================================ =============================================== ===================================================== ========================
setup, ``clk`` at 6.667 ns, slow with OCV    225 ps uncertainty, 5% derates                  correlator +0.052 ns, top +0.233 ns                   run19
hold, fast corner                            50 ps uncertainty                               correlator +0.011 ns, top +0.069 ns                   run19
capture, both clocks at 40 ns                setup and hold met, slow and fast               hold correlator +0.011 ns, top +0.069 ns              run19
flat timing, extracted, both levels          setup and hold met in func, shift, capture      func +0.095 ns at slow, +0.069 ns at fast             run19
partition budgets at 4 positions             Yakima-CORR plan, re-derived at 6.667 ns        21 of 21 rows met in every mode and corner            run19
return feedthrough, slowest arc              0.70 ns bound                                   0.426 ns                                              run19 hand-off views
broadcast feedthrough window                 +0.100 / +0.016 ns (release 3.0)                +0.075 / +0.018 ns                                    run19
latencies, broadcast and surface             at most 7 cycles, equal at 4 positions          3 and 3 cycles at every position                      run19, ``make latency``
epoch, 16 channels x 8 passes                133,333 cycles                                  132,823 (locked bench), worst 133,098 sustained       run19, ``workload``, ``epoch``
first pass of a block                        independent of the code phase                   next frame up to completion cycle 898, at 0 to 511    run19, ``first_frame``
                                                                                             chips
``clk`` reset during node 0's hold           status bit 2 for a start more than two ring     10,372 checks, 0 failed                               run19, ``reset_hold``
                                             cycles before the status byte, nothing left
                                             behind
paths from ``rst_n`` to the shape SRAM pins  none                                            0 of 86 pins (release 5.1: 86)                        run19, ``make table-reset-paths``
power on the workload at 6.667 ns, typical   20.5 mW correlator, 110.0 mW top                correlator 17.16 mW, top 85.20 mW                     run19
static IR drop per rail                      3% (1% top, 2% instance)                        correlator 0.093%, top 0.070%, sum 0.162%             run19
die area                                     855,000 and 5,450,000 um2                       850,533 and 5,421,483 um2, both outlines unchanged    run19
utilization of the instance                  55.5 to 57.0% for the grade, spares counted     56.6% routed                                          run19
cells after synthesis                        size settings 32,000 and 26,000, bar 1.5 times  17,620 correlator, 27,288 top's own                   run19
sign-off, correlator                         SIGNOFF PASS                                    29 checks, release run 30                             run19 and its release run
sign-off, top                                SIGNOFF PASS                                    30 checks, release run 31                             run19 and its release run
mutants                                      85% and 70%                                     correlator 26/30 and 20/20, top 29/30 and 18/20       release runs
hand-off views read back                     every check passes                              72 passed, 0 failed                                   run19
DRC, LVS                                     clean                                           clean at both levels                                  run19
kit's extra DRC rules on the routed top      clean                                           0 markers, 1,789 s                                           run19's top
============================================ =============================================== ===================================================== ========================

The figures come from commit b57e104, through the whole run run19 (``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build
folder), the release runs on its databases, each with its own ``--out``,
and ``make handoff check-handoff`` (runs/release-5.2.rst). The correlator
came out line for line as release 5.1's layout. Later commits change
documents, records, the form of the top's rule benches and one RTL comment
only. Run20, ``make signoff`` in a fresh clone at commit b3db6da, built
run19's DEF at both levels and passed every step, with SIGNOFF PASS
correlator (30 checks) and refiner (31), the record check included. CI
(``.ci/run`` with an empty HOME in a fresh clone) passed 16 of 16 steps at
commit 0d2ebd0 (427 s of steps), at ab40dcc (466 s) and at b3db6da (606 s).
``signoff/pending`` is empty.

Closed for release 5.2:

- Node 0: the request rises with the fifth byte and stays high until the
  status byte is sent, the status is fixed then, a done shape word is stored
  afterwards and again after a ``clk`` reset, and SHAPE_ADDR advances exactly
  with status 0x01. A ``clk`` reset that starts more than two ring cycles
  before the status byte is sent refuses the write (Yakima-CORR interface,
  section "Ring").
- The fitter and the shape store run on a copy of the ``clk`` reset asserted
  on a clock edge, and no path runs from ``rst_n`` to the shape SRAMs' pins.
- The code generator seeks within 32 cycles, and a block complete by frame
  cycle 898 has its first pass in the next frame at any code phase.
- The fitter's stopped flag is ``~enable & ~running``.
- Benches for each fault (``tests/unit/top_rules``) and for the seek
  (``tests/unit/code_generator``), each failing on release 5.1's RTL.
- The specification's corrections: ``command_ready``'s two-cycle hold,
  replaced commands, a command on the completing edge, frame timing at the
  ports, read-only and undefined bits, reserved header bits, reads in a
  ``clk`` reset, the start and release of a block, and the fitter's
  amplitudes, signs and reciprocal.
- The review of the change, X1 to X5 (doc/design_review.rst, "Release 5.2
  review"), with X3 mended in the RTL.

Open for release 5.2:

- A write whose status byte node 0 sends within two ring cycles of a
  ``clk`` reset's start may return status 0x01, done before the reset, as the
  interface states; the synchronizer can't see it sooner.
- A done shape word that waits for a long ``clk`` reset holds
  ``ring_in_ready`` low until the reset ends, and a ring reset in that time
  drops it.
- The fix of review finding X3 rests on a timeline, since zero-delay
  simulation can't show the pulse.
- The top's worst setup path is a sample SRAM's read register placed away
  from the macro's pins (+0.233 ns, against +0.404 ns in release 5.1).
- Sign-off's mutant check leaves a survivor in the new seek logic
  (``step_eight``), which ``tests/unit/code_generator`` catches but no bench
  of sign-off reaches.
- The reference model's nominal timing puts the latest completion at 876 and
  the result 4 cycles after a fit, where the design gives 898 and 2. Both lie
  in its variants' ranges.
- As in release 5.1: W1 (both shape SRAMs sample ``ring_clk`` data on the
  last capture edge, masked by the procedure, no pattern set), the thirteen
  four-state misses with partly written tables, the meeting edges of ``clk``
  and ``ring_clk``, survivor 23 caught only by the extra bench, the broadcast
  feedthrough at 1.228 of 1.25 ns flat, the correlator view's minimum period
  of 6.65 ns, the broadcast setup window +0.075 ns against +0.100 ns, V3,
  the other mutant survivors, compare points on random cycles, and density
  at the top not run.

Release 5.1
-----------

Release 5.1 completes what chip integration receives, with release 5.0's
RTL, grade (``clk`` at 6.667 ns), outlines, pins, budgets and layouts
unchanged. Stuck-at capture is a third mode at both levels, with one clock
pulsed a capture, so the crossings keep their bound. Flat timing counts the
top's ports from the top's own mean clock arrival, as sign-off does. The
kit's extra DRC rules were run on the routed top, and the testbench gained
checks and two cases.

============================================ =============================================== ===================================================== ========================
target                                       limit                                           measured                                              run
============================================ =============================================== ===================================================== ========================
setup, ``clk`` at 6.667 ns, slow with OCV    225 ps uncertainty, 5% derates                  correlator +0.052 ns, top +0.404 ns                   run17
hold, fast corner                            50 ps uncertainty                               correlator +0.011 ns, top +0.079 ns                   run17
capture, both clocks at 40 ns                setup and hold met, slow and fast               hold correlator +0.011 ns, top +0.079 ns              run17
flat timing, extracted, both levels          setup and hold met in func, shift, capture      func +0.095 ns at slow, +0.074 ns at fast             run17
flat reference for the top's ports           the top's own mean, as sign-off                 0.799 ns fast, 1.800 ns slow, equal to sign-off's     run17
partition budgets at 4 positions             Yakima-CORR plan, re-derived at 6.667 ns        21 of 21 rows met in every mode and corner            run17
return feedthrough, slowest arc              0.70 ns bound                                   0.426 ns                                              run17 hand-off views
broadcast feedthrough window                 +0.100 / +0.016 ns (release 3.0)                +0.075 / +0.018 ns                                    run17
latencies, broadcast and surface             at most 7 cycles, equal at 4 positions          3 and 3 cycles at every position                      run17, ``make latency``
epoch, 16 channels x 8 passes                133,333 cycles                                  132,823 cycles                                        run17, bench ``workload``
power on the workload at 6.667 ns, typical   20.5 mW correlator, 110.0 mW top                correlator 17.16 mW, top 85.98 mW                     run17
static IR drop per rail                      3% (1% top, 2% instance)                        correlator 0.093%, top 0.065%, sum 0.158%             run17
die area                                     855,000 and 5,450,000 um2                       850,533 and 5,421,483 um2, both outlines unchanged    run17
utilization of the instance                  55.5 to 57.0% for the grade, spares counted     56.6% routed                                          run17
cells after synthesis                        size settings 32,000 and 26,000, bar 1.5 times  17,620 correlator, 26,901 top's own                   run17
sign-off, correlator                         SIGNOFF PASS                                    29 checks, release run 30                             run17 and its release run
sign-off, top                                SIGNOFF PASS                                    30 checks, release run 31                             run17 and its release run
mutants                                      85% and 70%                                     correlator 26/30 and 20/20, top 28/30 and 19/20       release runs
four-state bench, ``full_tables``            no unknown result bit                           passes; 13 runs with partly written tables fail       ``make bench-four-state``
hand-off views read back, capture SDC added  every check passes                              72 passed, 0 failed                                   run17
DRC, LVS                                     clean                                           clean at both levels                                  run17
kit's extra DRC rules on the routed top      clean                                           0 markers, 1,906 s                                    run15's top, run17's layout
============================================ =============================================== ===================================================== ========================

The figures come from commit dcb1009, through the whole run run17 (``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build
folder), the release runs on its databases, each with its own ``--out``,
and ``make handoff check-handoff`` (runs/release-5.1.rst). Run17 built the
same layouts as release 5.0's run15, line for line, so the pictures are
run15's and the extra DRC rules, run once on run15's top, judged the
release's layout. Later commits change documents, records and the
four-state target only. CI (``.ci/run`` with an empty HOME in a fresh
clone) passed 16 of 16 steps at commit 0cedc44 in 558 s.
``signoff/pending`` is empty.

Closed for release 5.1:

- Stuck-at capture at both levels (``capture``: ``test_mode`` 1, ``scan_en``
  0, both clocks at 40 ns) in both SDCs, both sign-off configurations, flat
  timing with the budgets and the hand-off SDC. One clock is pulsed a
  capture, and the test procedure is in the plan's section "Stuck-at
  capture" and the integration notes. Capture times the functional paths on
  the functional trees, so its hold equals func's and the flow needs no mode
  of its own.
- One reference for the top's ports: flat timing takes the top's own mean
  arrival at every corner and mode, and ``make flat-faults`` shows it failing
  on a faulty SDC. Run14's layout, which failed flat hold by 0.046 ns on the
  old reference, keeps +0.148 ns on the new one. The flow's 0.25 ns output
  margin stays, with its reason in the SDC.
- The kit's extra DRC rules on the routed top, clean, and both levels stated
  as delivered without metal fill (doc/integration.rst, "Fill and density").
- Testbench: ``ring_out_valid`` is checked in a ring reset and the new case
  ``reset_ring_out`` catches survivor 23, also in the release run; ``clk``'s
  period is exact at 1 ps and meeting edges are shown race-free; the case
  ``full_tables`` passes in four states with no unknown result bit.
- The review of the release, W1 and W2 with what covers them
  (doc/design_review.rst, "Release 5.1 review").

Open for release 5.1:

- Both shape SRAMs sample ``ring_clk`` data on the last load edge, which
  pulses both clocks (review finding W1), so the capture procedure masks
  their read registers. No layout change blocks it, and there is no pattern
  set that applies the procedure. At-speed capture is not supported.
- In the four-state simulator every run that fits with partly written shape
  tables fails: ``single``, ``backpressure`` and eleven more with result
  bits 7:4 unknown, and ``fit_off`` with a wrong known code phase. Sign-off's
  two-state runs pass, and so does gate simulation from random memory fills.
- The edges of ``clk`` and ``ring_clk`` still meet at 6.667 ns, every 6,667
  ring cycles; the bench makes them race-free rather than avoids them.
- Survivor 23 is caught only by a run of the extra bench, or from a start at
  1; no run of the main bench shows it from a start at 0.
- As in release 5.0: the broadcast feedthrough takes 1.228 ns of its 1.25 ns
  flat bound at ``u_correlator_0``, the correlator's Liberty view has a
  minimum period of 6.65 ns at the slow corner, the broadcast setup window is
  +0.075 ns against release 3.0's +0.100 ns, the strip script reports rather
  than stops an overfilled netlist (V3), the other mutant survivors, compare
  points on random cycles, and density at the top not run.

Release 5.0
-----------

Release 5.0 is the 150 MHz speed grade of the same block: ``clk`` at
6.667 ns at the slow corner, with every figure that the SoC sees unchanged
(``ring_clk`` and scan shift at 40 ns, the port delays in ns, both outlines,
the pins and their order, the 14 SRAMs, TAPS = 24, the latencies, and the
epoch within 133,333 cycles so that the grade still serves a 133 MHz clock).
Release 4.1's change, a multipath threshold of 0 turning the flag off, is
folded into the RTL, the model and the cases. The period and the
correlator's port budgets come from one source, ``constraints/budgets.tcl``.
No RTL changed for the grade: every path class met at placement and after
routing (doc/plan.rst, "Release 5.0: path classes read at 6.667 ns").

============================================ =============================================== ===================================================== ========================
target                                       limit                                           measured                                              run
============================================ =============================================== ===================================================== ========================
setup, ``clk`` at 6.667 ns, slow with OCV    225 ps uncertainty, 5% derates                  correlator +0.052 ns, top +0.404 ns                   run15
hold, fast corner                            50 ps uncertainty                               correlator +0.011 ns, top +0.079 ns                   run15
flat timing, extracted, both levels          setup and hold met                              func +0.095 ns at slow, +0.074 ns at fast             run15
partition budgets at 4 positions             Yakima-CORR plan, re-derived at 6.667 ns        21 of 21 rows met in func and shift, slow and fast    run15
return feedthrough, slowest arc              0.70 ns bound                                   0.426 ns                                              run15 hand-off views
broadcast feedthrough window                 +0.100 / +0.016 ns (release 3.0)                +0.075 / +0.018 ns                                    run15
latencies, broadcast and surface             at most 7 cycles, equal at 4 positions          3 and 3 cycles at every position                      run15, ``make latency``
epoch, 16 channels x 8 passes                133,333 cycles                                  132,823 cycles                                        run15, bench ``workload``
power on the workload at 6.667 ns, typical   20.5 mW correlator, 110.0 mW top                correlator 17.16 mW, top 85.97 mW                     run15
static IR drop per rail                      3% (1% top, 2% instance)                        correlator 0.093%, top 0.065%, sum 0.158%             run15
die area                                     855,000 and 5,450,000 um2                       850,533 and 5,421,483 um2, both outlines unchanged    run15
utilization of the instance                  55.5 to 57.0% for the grade, spares counted     56.6% routed                                          run15
top's strip                                  1,560.48 um, set for the grade                  rule's figure 1,555.73 um, 61.2% of the strip used    run15
cells after synthesis                        size settings 32,000 and 26,000, bar 1.5 times  17,620 correlator, 26,901 top's own                   run15
new case ``multipath_off``                   passes in gate simulation                       2 of 2, and a corrupted copy fails both               run15, ``make case-gates``
sign-off, correlator                         SIGNOFF PASS                                    29 checks, release run 30                             run15 and its release run
sign-off, top                                SIGNOFF PASS                                    30 checks, release run 31                             run15 and its release run
mutants                                      85% and 70%                                     correlator 26/30 and 20/20, top 27/30 and 19/20       release runs
hand-off views read back at 6.667 ns         every check passes                              68 passed, 0 failed                                   run15
DRC, LVS                                     clean                                           clean at both levels                                  run15
============================================ =============================================== ===================================================== ========================

The figures come from commit 53ce710, through the whole run run15 (``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build
folder), the release runs on its databases, each with its own ``--out``,
and ``make handoff check-handoff`` (runs/release-5.0.rst). Later commits
change records and documents only. CI (``.ci/run`` with an empty HOME in a
fresh clone) passed 16 of 16 steps at commit d95dc62 in 444 s.
``signoff/pending`` is empty.

Closed for release 5.0:

- The grade from one source: ``constraints/budgets.tcl`` gives the period and
  the correlator's budgets to both SDCs, the design files (the bench's period
  and the power run), the hand-off check, the crossings' bounds and the scan
  exceptions. The hand-off check was seen to fail on release 4.1's 7.5 ns
  views (runs/handoff-6.rst).
- Both levels signed off at 6.667 ns with the RTL unchanged, with release
  4.1's change folded in and its case in gate simulation within the whole
  run; release 4.1's metal-only stage left ``make signoff`` and CI, and its
  scripts stay in ``eco/metal_only``.
- The return budget re-derived from the measured hops: ``return_out`` 4.3 ns
  out, 0.70 ns for the feedthrough, with flat timing at all four positions.
- The plan's review findings S1 to S5 (G1 to G5) and the review's findings V1
  to V4, each with the test or run that covers it (doc/design_review.rst,
  "Release 5.0 review").
- The correlator's utilization window restated as 55.5% to 57.0% for the
  grade, with its cause as cell area by class (clock tree +1,669 um2, logic
  sizing +1,425 um2, inverters -898 um2, no flop added).

Open for release 5.0:

- Flat timing judges the top's ports from the mean clock arrival of every
  register of the flat layout, 0.27 ns later at the fast corner than the
  top's own mean that sign-off uses. The flow holds the outputs 0.25 ns
  beyond their minimum for it; inputs are read later in flat timing than in
  sign-off.
- The testbench fails ``single`` and ``backpressure`` in the four-state
  simulator, with result bits 7 to 4 unknown from shape table entries that
  the cases never write, as on release 4.1's RTL; sign-off's two-state runs
  pass.
- At 6.667 ns the locked testbench's ``clk`` and ``ring_clk`` edges drift and
  from time to time meet (doc/testbench.rst).
- The broadcast feedthrough of ``u_correlator_0`` takes 1.228 ns of its
  1.25 ns flat bound at the slow corner, and the correlator's Liberty view
  has a minimum period of 6.65 ns at the slow corner, 17 ps inside the
  period.
- The strip script no longer stops a netlist that the rule would give a wider
  strip (finding V3); the rule's figure is reported instead.
- As in release 4.0: the broadcast feedthrough's setup window (+0.075 ns
  against release 3.0's +0.100 ns; release 4.0's four tries are in
  runs/release-4.0.rst), the mutant survivors, compare points on random
  cycles, the kit's extra DRC rules and density not run at the top, and no
  capture mode for scan.

Release 4.1
-----------

Release 4.1 is a metal-only change on release 4.0's top: a multipath
threshold of 0 turns the multipath flag off, so that receiver software can
drop the flag without turning the fitter off (doc/interface.rst, word 0).
The change reconnects nine of the top's spare gates and reroutes the 24
nets that it touches. Cells, places, pins, outline, clock tree, chains and
the correlator are release 4.0's, and the frozen sources (``rtl/``, ``tb/``,
``tests/cases/``, ``constraints/``, the flow) still build release 4.0. At
commit b6ef6eb the change stood as a patch and a layout stage in
``eco/multipath_off``, and the changed top had its own sign-off
configuration, ``signoff/refiner_multipath_off.toml``, with the locked
limits. Release 5.0 folds the change into the sources, and
``eco/metal_only`` keeps the stage's route, splice and finish scripts.

============================================ =============================================== ===================================================== ========================
target                                       limit                                           measured                                              run
============================================ =============================================== ===================================================== ========================
cells added, removed, moved, resized         0                                               0, 0, 0, 0                                            run11, frozen
nets rerouted                                24 (the plan's count of touched nets)           24                                                    run11, frozen
base layers, pins, pin order, outline,       unchanged                                       0 changes each                                        run11, frozen
clock tree, TopVia1 to TopMetal2
masks that differ from release 4.0           Metal1 to Metal5, Via1 to Via4 at most          Metal1 to Metal5, Via1 to Via4                        run11, ``make masks``
setup, main clock, slow with OCV             top at least +0.405 ns (release 4.0)            top +0.545 ns, flat +0.422 ns                         run11
hold, fast corner                            0 or more                                       top +0.071 ns, flat +0.071 ns                         run11
flag's new paths                             no exception                                    setup +3.106 ns at slow, hold +0.481 ns at fast       run11, ECO stage
flat broadcast minimum at ``u_correlator_0`` +0.066 ns (release 4.0)                         +0.066 ns                                             run11
partition budgets at 4 positions             Yakima-CORR plan                                21 of 21 rows met in func and shift, slow and fast    run11
power on the workload, typical               110.0 mW top                                    74.27 mW (release 4.0: 74.27 mW)                      run11
static IR drop per rail                      3% (1% top, 2% instance)                        top 0.067%, sum 0.136%                                run11
DRC, LVS, antenna                            clean                                           clean                                                 run11
new case ``multipath_off``                   fails on release 4.0's RTL, passes on 4.1's     fails on word 0 bit 5 alone, passes                   run11
locked bench, 12 runs                        pass on the patched RTL and changed netlist     pass, in the bench and in gate simulation             run11
sign-off, changed top                        SIGNOFF PASS                                    31 checks, release run 32                             run11 and its release run
mutants, changed top                         26 of 30, 14 of 20                              27 of 30, 19 of 20 (release 4.0: the same)            run11 release run
hand-off views read back                     every check passes                              68 passed, 0 failed                                   run11
============================================ =============================================== ===================================================== ========================

The figures come from commit b6ef6eb, through the whole run run11
(``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build
folder), which built release 4.0's two levels with their sign-off and then
the change with its own, the release run on the changed top and ``make
handoff check-handoff`` (runs/release-4.1.rst). Release 4.0's layouts and
figures at both levels came out as in run9. Later commits change records
and documents only. CI (``.ci/run`` with an empty HOME in a fresh clone)
passed 20 of 20 steps at commit b6ef6eb in 522 s. ``signoff/pending`` is
empty.

Closed for release 4.1:

- The change from the RTL line to the layout: a patch with the model's
  change and a new case, written by the model's case writer, and the gated
  set term of ``u_fitter.fit_multipath`` on spares found by query, with the
  list of used spares written by the stage (doc/plan.rst, "Release 4.1").
- A route that holds every wire but the touched nets', so that the changed
  DEF differs from release 4.0's in those 24 nets alone, and a GDS that
  differs only on Metal1 to Metal5 and Via1 to Via4.
- A review of the change, U1 to U5 in doc/design_review.rst, which led to a
  bench of its own for the new case (sign-off allows twelve runs), a gating
  that loads a known 0 before the threshold is first written, and
  corrected documents.
- The floorplan check on the used spares, the mask comparison, the new
  case in gate simulation and the flag's cone from X, each seen to fail on
  faulty copies. Equivalence of the changed routed netlist with the patched
  RTL, the scan shift test through all 20 chains, the four-state reset
  check, the latency probes, flat timing, the capture flops and the summed
  IR drop, all on the changed top.

Open for release 4.1:

- The new case is not a run of the changed top's sign-off bench, which
  allows twelve runs and the locked bench has twelve. It runs on both
  releases' RTL in the simulator, in sign-off's gate simulation through a
  design of its own (``make multipath-off-case-gates``), and as an extra
  bench for coverage and mutants outside a release. The locked fitter case
  runs on the patched RTL only, since its bench is a unit bench.
- The first fit from an unknown threshold is simulated on the flag's cone
  alone (``make multipath-off-cone``), not on the whole top.
- The testbench writes only thresholds of 0 and 0x40, so a fault on another
  threshold bit would pass it. Equivalence covers the netlist bit by bit.
- As in release 4.0: the broadcast feedthrough's setup window (+0.066 ns
  against +0.100 ns), the strip at 56.7%, the mutant survivors, compare
  points on random cycles, the extra DRC rules and density not run at the
  top, and no capture mode for scan.

Release 4.1 builds from its release commit: ``git checkout b6ef6eb`` and
``make signoff``, which builds release 4.0 and then the metal-only change.
The whole run run11 is its record (runs/release-4.1.rst).

Release 4.0
-----------

Release 4.0 is commit 812c0eb, a new base of both levels with spare cells
for metal-only changes, in every correlator instance and in the top's strip.
It wins back the top's setup margin and the correlator's return feedthrough.
The RTL, testbench, cases, limits and outlines are release 3.0's.

============================================ =============================================== ===================================================== ========================
target                                       limit                                           measured                                              run
============================================ =============================================== ===================================================== ========================
die area, correlator                         855,000 um2 at most                             850,533 um2 (740.16 x 1,149.12 um)                    run9
die area, top                                5,450,000 um2 at most                           5,421,483 um2 (4,671.84 x 1,160.46 um)                run9
utilization of the instance                  56% (55.5 to 56.5%), spares counted             56.4% routed                                          run9
spare cells, correlator                      Yakima-CORR plan, section "Spare cells"         16 groups, 9 flops, 2,292 um2 (0.69%), every cell     run9
                                                                                             within 221 um of a spare gate of each kind
spare cells, top's strip                     Yakima-CORR plan, section "Spare cells"         61 groups, 30 flops, 8,432 um2 (1.30%), every cell    run9
                                                                                             within 459 um of a spare gate of each kind
channels between instances                   40 um at most                                   30.24 um                                              run9
power on the workload, typical               20.5 mW correlator, 110.0 mW top                correlator 14.69 mW, top 74.27 mW                     run9
setup, main clock, slow with OCV             7.5 ns, 225 ps, 5%; top at least +0.405 ns      correlator +0.066 ns, top +0.545 ns, flat +0.422 ns   run9
                                             (release 2.0)
hold, fast corner                            50 ps uncertainty                               correlator +0.017 ns, top +0.071 ns, flat +0.071 ns   run9
return feedthrough, slowest arc              0.44 ns (release 2.0), 1.2 ns bound             0.423 ns                                              run9
broadcast feedthrough window                 +0.100 / +0.016 ns (release 3.0)                +0.066 / +0.021 ns                                    run9
flat broadcast minimum at ``u_correlator_0`` +0.052 ns (release 3.0)                         +0.066 ns                                             run9
partition budgets at 4 positions             Yakima-CORR plan                                21 of 21 rows met in func and shift, slow and fast    run9
static IR drop per rail                      3% (1% top, 2% instance)                        correlator 0.069%, top 0.067%, sum 0.136%             run9
epoch, 16 channels x 8 passes                133,333 cycles                                  132,826 cycles                                        run9, bench ``workload``
cells                                        16,000 correlator, 26,000 top's own             16,958 and 25,434 logic cells                         run9
sign-off, correlator                         SIGNOFF PASS                                    29 checks, release run 30                             run9 and its release run
sign-off, top                                SIGNOFF PASS                                    30 checks, release run 31                             run9 and its release run
mutants, top                                 26 of 30, 14 of 20                              27 of 30, 19 of 20                                    run9 release run
mutants, correlator                          26 of 30, 14 of 20                              26 of 30, 20 of 20                                    run9 release run
hand-off views read back                     every check passes                              68 passed, 0 failed                                   run9
DRC, LVS                                     clean                                           clean at both levels                                  run9
============================================ =============================================== ===================================================== ========================

The figures come from commit 812c0eb, through the whole run run9 (``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder),
the release runs on its databases and ``make handoff check-handoff``
(runs/release-4.0.rst). Later commits change records and documents only. CI
passed 16 of 16 steps at commit 812c0eb in 477 s and at 44f81e5 in 461 s,
and ``signoff/pending`` is empty.

Closed for release 4.0:

- Spare cells in both levels, from the plan's section "Spare cells" and its
  review (doc/design_review.rst, T1 to T8): fixed in place, tied, kept out of
  the chains and the clock tree, carried by the hand-off netlists, and held
  by the floorplan check on the placed and routed layouts of both levels,
  which was seen to fail on faulty copies.
- The top's setup margin, at +0.545 ns against the goal of +0.405 ns, by an
  edge target of 0.75 ns and an ECO that sizes every cell of the register
  paths.
- The return feedthrough, at 0.423 ns against the goal of 0.44 ns, with one
  sg13g2_buf_4 at every bit's input pin.
- The flat broadcast minimum at ``u_correlator_0``, widened to +0.066 ns.
- Equivalence of both placed netlists and the four-state reset check on both
  routed netlists, with the spares in them.

Open for release 4.0:

- The broadcast feedthrough's setup is +0.066 ns against release 3.0's
  +0.100 ns, while its hold widened from +0.016 to +0.021 ns. Four tries
  moved it but did not hold a gain, since each ECO round's new routes move a
  bit by up to 35 ps (runs/release-4.0.rst).
- The top's strip rule at the measured growth would ask 1,583 um, and the
  frozen strip of 1,560.48 um runs at 56.7% rather than 56%.
- No metal-only change had been made on this base at the release, so the
  method was untried. Release 4.1 is the first.
- The mutant survivors stand, none proved, some equivalence compare points
  rest on random cycles, the kit's extra DRC rules and density are not run
  at the top, no capture mode is constrained for scan, and the latency probe
  on the netlists times part of the RTL's points.

Release 3.0
-----------

Release 3.0 is commit 1d1c95c. It keeps release 2.0's RTL, testbench, cases
and constraints, and recovers area at both levels. The correlator is
740.16 x 1,149.12 um (779.52 um wide before) and the top 4,671.84 x
1,160.46 um (4,829.28 um). The specification's limits carry the outline
goals of release 3.0, which are 855,000 um2 for the correlator and
5,450,000 um2 for the top. The Yakima-CORR plan (sections "Correlator
outline" and "Top outline") derives the outlines from release 2.0's
netlists and routed cell area, and its outline review is in the design
review (section "Release 3.0 review").

The whole run run7 (``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of 1d1c95c with an empty build folder) and the release runs on the same
databases gave these results (runs/release-3.0.rst):

- The correlator ended on SIGNOFF PASS (29 checks) and its release run on
  SIGNOFF PASS (30 checks). Its die is 850,533 um2 against the limit of
  855,000 um2, at 55.9% utilization on the routed DEF (53.1% in release
  2.0).
- The top ended on SIGNOFF PASS (30 checks) and its release run on SIGNOFF
  PASS (31 checks). Its die is 5,421,483 um2 against the limit of
  5,450,000 um2, with setup at +0.130 ns and hold at +0.086 ns (+0.405 and
  +0.052 ns in release 2.0).
- The release runs caught 27 of 30 and 19 of 20 mutants at the top, and 26
  of 30 and 20 of 20 in the correlator, as in release 2.0.
- The broadcast feedthrough has +0.100 ns of setup and +0.016 ns of hold
  (+0.112 and +0.017 ns). The flat broadcast minimum at ``u_correlator_0``
  is +0.052 ns (+0.055 ns on release 2.0's layouts, read after the channel
  as the mended check reads it).
- Flat timing with every partition budget at all four positions, the scan
  shift test, the four-state reset check, the latency probes, the capture
  flops and the summed IR drop (0.137%) pass in the same run.
- The hand-off views were rebuilt and read back (66 checks), with every pin
  at release 1.0's layer and rows (runs/handoff-4.rst).

The pictures in ``runs/`` show run7's layouts. ``runs/refiner_routed.png``
is the top with its four correlators, the top's strip with its six SRAMs on
the west, the four correlator instances to the east, and the TopMetal2
supply straps running from edge to edge. ``runs/correlator_routed.png`` is
one correlator with its two surface SRAMs, and ``runs/correlator_density.png``
and ``runs/correlator_guides.png`` its placed cell density and its global
route's demand. The correlator's maps and pictures were drawn from the trial
at run7's settings before run7, which built the same placement and global
route (runs/release-3.0.rst).

CI (``make ci`` through ``.ci/run``, in a fresh clone with an empty HOME)
passed 15 of 15 steps at commit 6bb060d in 8 min 31 s, and at f08ea0e in
7 min 6 s. ``signoff/pending`` is empty. The figures of this section and of
its table come from run7 at commit 1d1c95c. Later commits add the hand-off
check's release 3.0 tables and its comparison of pin rows with release 1.0,
and change records and documents only.

Limits that this table leaves out are release 1.0's or 2.0's, as in their
tables below.

=================================== ======================== ======================================= ======================
target                              limit                    measured, release 3.0                   run
=================================== ======================== ======================================= ======================
die area, correlator                855,000 um2 at most      850,533 um2 (740.16 x 1,149.12 um)      run7
die area, top                       5,450,000 um2 at most    5,421,483 um2 (4,671.84 x 1,160.46 um)  run7
utilization of the instance         56% (55.5 to 56.5%)      55.9% routed                            run7
channels between instances          40 um at most            30.24 um                                run7
power on the workload, typical      20.5 mW correlator,      correlator 14.72 mW, top 73.77 mW       run7
                                    110.0 mW top
setup, main clock, slow with OCV    7.5 ns, 225 ps, 5%       correlator +0.100 ns, top +0.130 ns,    run7
                                                             flat +0.130 ns
hold, fast corner                   50 ps uncertainty        correlator +0.010 ns, top +0.086 ns,    run7
                                                             flat +0.067 ns
broadcast feedthrough window        +0.112 / +0.017 ns       +0.100 / +0.016 ns                      run7
                                    (release 2.0)
flat broadcast minimum at           +0.055 ns (release 2.0,  +0.052 ns                               run7
``u_correlator_0``                  read after the channel)
partition budgets at 4 positions    Yakima-CORR plan         21 of 21 rows met in func and shift,    run7
                                                             slow and fast
static IR drop per rail             3% (1% top, 2% instance) correlator 0.066%, top 0.071%,          run7
                                                             sum 0.137%
epoch, 16 channels x 8 passes       133,333 cycles           132,826 cycles                          bench ``workload``
cells                               16,000 correlator,       16,958 and 25,401 logic cells           run7
                                    26,000 top's own
sign-off, correlator                SIGNOFF PASS             29 checks, release run 30               run7, release run
sign-off, top                       SIGNOFF PASS             30 checks, release run 31               run7, release run
mutants, top                        26 of 30, 14 of 20       27 of 30, 19 of 20                      run7 release run
mutants, correlator                 26 of 30, 14 of 20       26 of 30, 20 of 20                      run7 release run
hand-off views read back            every check passes       66 passed, 0 failed                     run7 (handoff-4)
DRC, LVS                            clean                    clean at both levels                    run7
=================================== ======================== ======================================= ======================

Closed for release 3.0 (run7):

- The instance is at 55.9% utilization in the narrower outline, within 55.5%
  to 56.5%, as the floorplan check measures it on the routed DEF in CI and in
  the whole run. The channels are 30.24 um (40 um at most), east and west
  pins are at the same y and layer, every feedthrough is traced, and a
  TopMetal2 via is placed at every crossing of an instance strap with a top
  strap.
- Both die-area goals, SIGNOFF PASS and the release runs at both levels,
  flat timing, the project's own checks and the hand-off check.
- The flat check's feedthrough rows now read the output after the channel,
  as their budgets are defined. They read it at the driver before.

Open for release 3.0:

- The top's setup margin is +0.130 ns, against +0.405 ns in release 2.0, on
  single-strength cells of the broadcast launch's select logic. It is met,
  and two tries to widen it gained nothing (runs/release-3.0.rst).
- The correlator's return feedthrough keeps +0.28 ns against its bound,
  against +0.76 ns before, behind a single sg13g2_buf_1 on nine bits.
- The mutant survivors of both levels stand, none proved.
- The items open for release 2.0 below stand, except the utilization, which
  release 3.0 closes.

Release 2.0
-----------

Release 2.0 is commit 46a6327. It keeps release 1.1's function at every port
and recovers power at both levels. The sources carry release 1.1's change
as their own. The patch is folded into ``rtl/``, ``tb/``, ``model/``,
``tests/cases/`` and ``doc/``, and the ECO, its configuration and its targets
are removed. Both levels are built again from changed RTL, so the function
at the top's ports is release 1.1's. The specification's limits carry the
power goals of release 2.0, which are 20.5 mW for the correlator and
110.0 mW for the top with its four correlators, on the workload at the
typical corner. The Yakima-CORR power note (``doc/power.rst``) gives where
the power went and each change.

The whole run run6 (``make signoff`` in a fresh clone of 46a6327 with an
empty build folder) and the release runs on the same databases gave these
results (runs/release-2.0.rst):

- The correlator ended on SIGNOFF PASS (30 checks) and its release run on
  SIGNOFF PASS (30 checks). It draws 14.68 mW against the goal of 20.5 mW
  (22.81 before), and the broadcast feedthrough has +0.112 ns of setup and
  +0.017 ns of hold.
- The top ended on SIGNOFF PASS (31 checks) and its release run on SIGNOFF
  PASS (31 checks). It draws 73.66 mW with its four correlators against the
  goal of 110.0 mW (128.33 before), with setup at +0.405 ns and hold at
  +0.052 ns.
- The release runs caught 27 of 30 and 19 of 20 mutants at the top, and 26
  of 30 and 20 of 20 in the correlator.
- Flat timing gave func setup +0.301 ns and hold +0.052 ns, with every
  partition budget met at all four positions (runs/flat-3.rst).
- The scan shift test, the four-state reset check, the latency probes, the
  capture flops and the summed IR drop (0.165%) pass in the same run.
- The hand-off views were rebuilt and read back (64 checks), equal to run5's,
  with the top's outline and pins equal to release 1.0's
  (runs/handoff-3.rst).

CI (``make ci`` through ``.ci/run``, in a fresh clone with an empty HOME)
passed 14 of 14 steps at commit 46a6327 in 7 min 22 s. ``signoff/pending``
was empty. The figures of this section and of its table come from run6 at
commit 46a6327.

Run6 built the same layouts as run5 (commit e40ffbc, with
``SIGNOFF_ARGS=--record``), whose figures it repeats. Run5 failed only the
top's release mutant check. Every other limit is release 1.0's, as in its
table below.

=================================== ======================== ======================================= ======================
target                              limit                    measured, release 2.0                   run
=================================== ======================== ======================================= ======================
power on the workload, typical      20.5 mW correlator,      correlator 14.68 mW, top 73.66 mW       run6
                                    110.0 mW top
setup, main clock, slow with OCV    7.5 ns, 225 ps, 5%       correlator +0.099 ns, top +0.405 ns,    run6, flat-3
                                                             flat +0.301 ns
hold, fast corner                   50 ps uncertainty        correlator +0.014 ns, top +0.052 ns,    run6, flat-3
                                                             flat +0.052 ns
broadcast feedthrough window        +0.086 / +0.010 ns       +0.112 / +0.017 ns                      run6
                                    (release 1.0)
flat broadcast minimum at           +0.002 ns (release 1.0)  +0.006 ns                               flat-3
``u_correlator_0``
partition budgets at 4 positions    Yakima-CORR plan         all met in func and shift, slow and     flat-3
                                                             fast
static IR drop per rail             3% (1% top, 2% instance) correlator 0.100%, top 0.065%,          run6
                                                             sum 0.165%
utilization of the instance         56%                      53.1%, under the goal (open for 2.0)    run6
epoch, 16 channels x 8 passes       133,333 cycles           132,826 cycles                          bench ``workload``
cells                               16,000 correlator,       16,958 and 25,273 logic cells           run6
                                    26,000 top's own
mutants, top                        26 of 30, 14 of 20       27 of 30, 19 of 20                      run6 release run
mutants, correlator                 26 of 30, 14 of 20       26 of 30, 20 of 20                      run6 release run
DRC, LVS                            clean                    clean at both levels                    run6
=================================== ======================== ======================================= ======================

Closed for release 2.0 (runs run5 and run6):

- Clock gates on every rarely loaded register at both levels, one NCO
  accumulator in place of eight lanes, and no registered masked-sum stage in
  the taps. The testbench's 12 runs and the unit benches pass in run6, and
  ``make lockstep-top`` against release 1.1's RTL passes at commit 46a6327
  (16 checks).
- The twelfth run ``fit_limits`` (fits with block exponent 0, amplitudes
  that round onto their 12-bit limits), written and corner-checked by the
  model's case writer. The locked testbench passes it on release 1.1's
  sources (``make bench-reference``).
- The release runs at both levels, with the top's mutant score at 27 of 30
  (25 of 30 in run5, bar 26).
- Both power goals, at both levels' sign-off.
- SIGNOFF PASS at both levels, flat timing with every partition budget at
  all four positions, the scan shift test, the four-state reset check, the
  latency probes, the summed IR drop and the hand-off check.
- The margins of release 1.0 are kept or widened. The broadcast
  feedthrough has +0.112 / +0.017 ns against +0.086 / +0.010 ns, and the
  flat broadcast minimum at ``u_correlator_0`` is +0.006 ns against
  +0.002 ns.
- The hand-off views, with the top's LEF compared with release 1.0's.

Open for release 2.0:

- The routed instance is at 53.1% utilization against the specification's
  56% for die cost, because the power changes took cells out of an outline
  sized for release 1.0. The top's strip, measured by the floorplan check on
  the routed DEF, is at 55.8%. Release 3.0 narrows the outline to close it.
- Four of the top's mutants survive the release run, each on an argument
  and one also on a probe, none on a proof (Yakima-CORR testbench, section
  "Survivors of the top's mutant check"). One of them, ``ring_out_valid``
  never reset, changes the port while ``ring_rst_n`` is low, which the
  locked testbench's ring monitor does not read. It waits for the next
  change of the testbench.
- The cause of run4's flat timing misses was not read before its build was
  lost. Run5 and run6 pass the same check, and run6's worst func paths are
  in its record.
- As in releases 1.0 and 1.1, some equivalence compare points rest on
  20,000 random cycles (6 of 8,044 in the correlator, 8 of 19,802 at the
  top), the kit's extra DRC rules are not run at the top and density is not
  checked, no capture mode is constrained for scan, and the latency probe on
  the netlists times part of the RTL's points.

Release 1.1
-----------

Release 1.1 is commit 3bb562e, where the patch, the ECO and their make
targets stand, and both releases build from that checkout. It adds the
block exponent of a job's last fit to result word 0, bits 57:54. It was made
as a functional ECO on release 1.0's final top. The RTL, model, cases,
testbench and interface change was a patch applied to a copy of the frozen
sources, and the ECO brought the changed logic into the routed top, under a
sign-off configuration of its own with a ``[frozen]`` table against release
1.0's top. Its whole run exponent-2 (commit 33ba8a9) ended on SIGNOFF PASS,
and ``signoff run --release`` passed on the same database
(runs/release-1.1.rst).

Release 1.1 keeps the correlator and every limit of release 1.0 (below). Its
top's figures come from the whole run exponent-2, made by the ECO's own
sign-off target with ``SIGNOFF_ARGS=--record`` in a fresh clone of commit
33ba8a9 (runs/release-1.1.rst).

=================================== ======================== ======================================= ======================
target                              limit                    measured, release 1.1                   run
=================================== ======================== ======================================= ======================
setup, main clock, slow with OCV    7.5 ns, 225 ps, 5%       top +0.414 ns, flat +0.244 ns           exponent-2
hold, fast corner                   50 ps uncertainty        top +0.067 ns, flat +0.067 ns           exponent-2
partition budgets at 4 positions    Yakima-CORR plan         all met in func and shift, slow and     exponent-2
                                                             fast
static IR drop per rail             3% (1% top, 2% instance) top 0.126%, sum 0.223%                  exponent-2
power on the workload               none                     128.68 mW (128.65 in release 1.0)       exponent-2
epoch, 16 channels x 8 passes       133,333 cycles           132,826 cycles                          bench ``workload``
ECO: cells added, removed           450, 400 at most         133, 16                                 exponent-2, frozen
ECO: cells resized, moved           0                        0, 0                                    exponent-2, frozen
ECO: nets rerouted                  500 at most              319                                     exponent-2, frozen
longest scan chain                  1,000 flops              851 flops                               exponent-2, scan
DRC, LVS                            clean                    clean                                   exponent-2
=================================== ======================== ======================================= ======================

Closed for release 1.1:

- The field in the specification of release 1.1 (the patched interface and
  fitter documents), the model and all 11 testbench runs, on the patched RTL
  and on the ECO's netlist. The 19 mutants of the new logic are caught, but
  for one that the range of the exponent makes equivalent.
- The ECO on release 1.0's routed top, within its frozen table and targets,
  with the new registers in the chains (shift test through all 20 chains).
- The ECO's flat timing with every partition budget, the four-state reset
  check and the latency probe on its netlists, the summed IR drop, and its
  hand-off views read back (62 passed).

Release 1.0
-----------

Release 1.0 is commit 9269397. It passed the sign-off command's whole run
from a clean checkout. The correlator partition and the top with its four
correlators ended on SIGNOFF PASS (run signoff-2, commit 8c5c89a), with
``signoff/pending`` empty and the project's own checks passing in the same
run (scan shift through all 20 chains, four-state reset, bus latency, flat
timing and partition budgets at all four positions, summed IR drop,
floorplan, capture flops). ``signoff run --release`` passed at both levels
on the databases of signoff-2 (runs/release-1.0.rst). The hand-off views
were built from the same databases by ``make handoff`` (runs/handoff-2.rst).

The figures come from the whole sign-off run signoff-2 at commit 8c5c89a,
made by ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an
empty build folder. ``runs/runs.rst`` lists the runs, and the
``signoff-*``, ``flat-*`` and ``release-1.0`` records hold the command's
lines.

=================================== ======================== ======================================= ======================
target                              limit                    measured                                run
=================================== ======================== ======================================= ======================
setup, main clock, slow with OCV    7.5 ns, 225 ps, 5%       correlator +0.086 ns, top +0.413 ns,    signoff-2, flat-2
                                                             flat +0.244 ns
hold, fast corner                   50 ps uncertainty        correlator +0.010 ns, top +0.067 ns,    signoff-2, flat-2
                                                             flat +0.067 ns
ring clock and scan shift           40 ns                    met at both levels and flat             signoff-2, flat-2
port budgets (samples, commands,    3.0 / 3.4 / 3.75 /       sdc and slack checks pass, and the      signoff-2, handoff-2
results, ring)                      16 ns                    top's views meet them
partition budgets at 4 positions    Yakima-CORR plan,        all met in func and shift, slow and     flat-2
                                    "Port budgets"           fast
utilization of the instance         56%                      56.0%                                   signoff-2
die area, correlator                900,000 um2 at most      895,762 um2 (779.52 x 1,149.12 um)      signoff-2
die area, top                       5,630,000 um2 at most    5,604,186 um2 (4,829.28 x 1,160.46 um)  signoff-2
channels between instances          40 um at most            30.24 um                                signoff-2
static IR drop per rail             3% (1% top, 2% instance) correlator 0.098%, top 0.126%,          signoff-2
                                                             sum 0.223%
broadcast latency, all four         equal, 7 cycles at most  3 cycles, even and odd beats            ``make latency``
surface read to fitter input        7 cycles at most         3 cycles at all four                    ``make latency``
epoch, 16 channels x 8 passes       133,333 cycles           132,826 cycles                          bench ``workload``
cells, correlator                   16,000 planned           17,442 logic cells (TAPS = 24)          signoff-2
cells, top's own                    13,000 estimated,        25,714 logic cells (5,713 flops)        signoff-2
                                    26,000 planned
SRAMs                               14                       14                                      both levels
DRC, LVS                            clean                    clean at both levels                    signoff-2
=================================== ======================== ======================================= ======================

Status of releases 1.0 and 1.1
------------------------------

Closed for releases 1.0 and 1.1 (at their commits):

- RTL of both levels, bit-exact to the reference model in all 11 testbench
  runs, with the fitter, correlator, ring and top unit benches.
- Both levels routed to GDS, the top merged with its four correlators, each
  passing timing in func and shift at all corners, DRC and LVS (the
  correlator taken as a black box in the top's decks, after its own pass).
- Flat timing of both levels in func and shift at the slow and fast corners,
  with every correlator port budget met at every position (run flat-2).
- Hand-off views of both levels (``make handoff``), checked as a user would
  read them (``make check-handoff``, runs/handoff-2.rst).

Open for releases 1.0 and 1.1:

- Release 1.1's frozen targets for cells added and removed assumed that the
  check counts fill, so they are loose (runs/release-1.1.rst).
- Bit 57 of the exponent is never 1 in operation, by a bound that is argued
  rather than proved, so one mutant of the new logic stands as equivalent.
- The ECO's cones duplicate some logic that release 1.0's top already has.
- ``make signoff`` with the ECO's steps ran from a clean checkout only at
  commit 7c53b98 (exponent-1), where release 1.0's steps passed and the ECO's
  sign-off failed on its frozen exception list. With the list fixed, the
  ECO's steps passed in their own target (exponent-2).
- The top's own logic is 25,714 cells against the first estimate of 13,000.
  The plan was corrected to 26,000, since the fitter takes 16,216
  (Yakima-CORR plan, section "Size of the top level"). The whole design is
  95,482 logic cells against the estimate of about 77,000.
- The hold margin of the correlator's broadcast feedthrough is 10 ps at the
  fast corner, and its setup margin 86 ps (runs/signoff-2.rst gives the ten
  worst paths of every level, mode and corner). In place its minimum meets
  the budget at ``u_correlator_0`` by 2 ps (runs/flat-2.rst).
- The latency probe on the signed-off netlists times 48 of the RTL's 72
  points, since the four-state netlist never requests the Doppler sweep
  (Yakima-CORR bus plan).
- No capture mode is constrained for scan, and there is no test pattern set.
- Both equivalence checks pass, but some compare points rest on 20,000
  random cycles rather than a proof, as the sign-off command notes. These
  are 8 of 9,077 in the correlator (``surface.correction_i`` and ``_q``) and
  16 of 19,697 at the top (``u_fitter.u_front.metric``).
- The kit's extra DRC rules are not run at the top (over 10,000 cells, as at
  a release), and density is not checked.
