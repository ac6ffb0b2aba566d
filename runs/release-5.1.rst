Release 5.1: hand-off completeness
==================================

Release 5.1 keeps release 5.0's RTL, grade, outlines, pins, budgets and
layouts, and completes what chip integration receives: a stuck-at capture
mode at both levels, flat timing that counts the top's ports from the top's
own mean clock arrival, the kit's extra DRC rules on the routed top, and a
testbench with new checks. The decisions are in doc/plan.rst, sections
"Release 5.1" and "Stuck-at capture".

Verdicts
--------

Run17, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit
dcb1009 with an empty build folder, 31.4 minutes of steps on 8 threads::

    pass 89 s: make designs check-cases design-lists review-table xcheck latency units
    pass 81 s: make synth-correlator equiv-correlator final-correlator abstract-correlator
    pass 102 s: make place-correlator floorplan-correlator floorplan-faults-correlator equiv-placed-correlator early-correlator scan-correlator
    pass 561 s: signoff run signoff/correlator.toml --record
    pass 140 s: make synth-refiner equiv-refiner final-refiner place-refiner equiv-placed-refiner early-refiner scan-refiner xcheck-routed
    pass 103 s: make floorplan-refiner floorplan-faults-refiner
    pass 652 s: signoff run signoff/refiner.toml --record
    pass 82 s: make case-gates
    pass 71 s: make flat-timing flat-faults
    pass 0 s: make worst-paths capture-flops
    pass 2 s: make ir-total power-breakdown
    0 sign-off steps failed

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS refiner: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are timed in func, shift and capture at the slow, typical and
fast corners. The release runs on run17's databases, each with its own
``--out``::

    signoff run signoff/correlator.toml --release --out build/signoff/release-correlator
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/refiner.toml --release --out build/signoff/release-refiner
    SIGNOFF PASS refiner: 31 passed; not applicable: frozen, rebuilt, faults

Mutants in the release runs: correlator 26 of 30 and 20 of 20, top 28 of 30
and 19 of 20 (release 5.0: 27 of 30 and 19 of 20). Survivor 23, the
``ring_out_valid`` that is never reset, is caught at the release too.

The project's checks in run17 all passed: scan shift through all chains (16
in the correlator, 6,962 checks; 20 at the top, 16,874 checks; 0 errors),
equivalence of both synthesized and both placed netlists (exit 0), the
four-state reset check on both routed netlists, the latency probes (3 and 3
cycles at all four positions), flat timing in func, shift and capture with
the partition budgets and its fault demonstration, the capture flops, the
summed IR drop (0.158%), the floorplan checks with their fault
demonstrations, and ``multipath_off`` in gate simulation.

``make handoff check-handoff`` on run17's databases: 72 passed, 0 failed,
four more than release 5.0 for the capture SDC read with each level's
netlist and parasitics at the slow and fast corners::

    pass refiner capture netlist read (slow): linked with parasitics; setup +14.166 ns, hold +0.321 ns, clk period_min 11.67 ns, ring_clk period_min 5.94 ns
    pass refiner capture netlist read (fast): linked with parasitics; setup +17.492 ns, hold +0.081 ns, clk period_min 5.02 ns, ring_clk period_min 2.43 ns

``make bench-four-state`` (22 s): ``full_tables`` and ``reset_ring_out``
pass, the 13 runs that fit with partly written tables fail as listed.

CI, ``.ci/run`` with an empty HOME in a fresh clone, passed 16 of 16 steps
at commit 76798c1 in 665 s, while the release runs shared the machine, and
at commit 0cedc44 in 558 s.

Layouts
-------

No flow setting changed, and both levels' final DEF files of run17 equal
run15's, line for line apart from their header comments. So do those of the
trial run16 (commit cd4faf5, the constraints without the testbench's
change), which passed every step in the same way. Every layout figure of
release 5.0 stands, and the layout pictures of run15 show release 5.1.

Capture
-------

Capture is timed on the functional paths of both clock trees, with the
crossings bounded at the tester cycle (40 ns) and no hold between the
clocks, because a capture pulses one clock. Sign-off figures of run17:

================= ============= ============= ============= =============
mode              correlator    correlator    top setup     top hold
                  setup (slow)  hold (fast)   (slow)        (fast)
================= ============= ============= ============= =============
func              +0.052        +0.011        +0.404        +0.079
shift             +0.075        +0.011        +14.131       +0.079
capture           +0.075        +0.011        +14.131       +0.079
================= ============= ============= ============= =============

The correlator's setup in shift and capture is the broadcast feedthrough's
bound, which holds the same 1.2 ns in every mode. Capture's hold equals
func's at both levels, which the plan's argument expects: ``test_mode``
reaches only the reset bypass and the gates' SCE pins. The crossings check
searched capture at both levels and passed (157 crossings in the
correlator, 1,382 at the top, over every mode it searched).

The review found two faults of the procedure, W1 and W2 in
doc/design_review.rst, "Release 5.1 review". At the last load edge, which
pulses both clocks, the two shape SRAMs sample inputs that ``ring_clk``
registers change on that edge (hold -0.15 ns at the fast corner in the
reviewer's timing without the exceptions), so the procedure now masks their
read registers after a ``clk`` capture. A reset must change a whole tester
cycle before the next pulse, since recovery keeps 33.704 ns of the 40 ns
cycle at the slow corner.

Flat timing on both references
------------------------------

Flat timing now counts the top's ports from the mean clock arrival of the
top's own registers at each corner, which equals sign-off's clock arrival
figure to the picosecond (run15 and run17: 0.799 ns fast, 1.800 ns slow;
run14: 0.873 and 2.009 ns). ``FLAT_PORT_REFERENCE=all`` keeps release 5.0's
count over every register of the flat netlist. Worst slack of the top's
ports at the fast corner, func mode:

============================ ============== ============== ============== ==============
layout                       inputs hold,   outputs hold,  inputs hold,   outputs hold,
                             all registers  all registers  top own        top own
============================ ============== ============== ============== ==============
run14 (no output margin)     +0.246         -0.046         +0.082         +0.148
run17 (output margin)        +0.175         +0.272         +0.084         +0.385
============================ ============== ============== ============== ==============

On the new reference run14's layout passes flat timing, as its sign-off did,
so it is no bad input for the changed check. ``make flat-faults`` gives the
check one: a copy of the top's SDC that holds the result port 0.5 ns beyond
its minimum output delay. The check fails it on run14's layout (-0.336 ns)
and on run17's (-0.075 ns at the port, TNS -2.980 ns), and passes the
unchanged SDC. The flow's 0.25 ns margin on the registered outputs stays,
with its reason in ``constraints/refiner.sdc``.

Run17's flat timing on the new reference, every mode with 21 of 21 budget
rows met::

    pass flat capture fast: setup 17.414 ns (TNS 0.000), hold 0.074 ns (TNS 0.000)
    pass flat capture slow: setup 14.074 ns (TNS 0.000), hold 0.230 ns (TNS 0.000)
    pass flat func fast: setup 1.867 ns (TNS 0.000), hold 0.074 ns (TNS 0.000)
    pass flat func slow: setup 0.095 ns (TNS 0.000), hold 0.230 ns (TNS 0.000)
    pass flat shift fast: setup 17.414 ns (TNS 0.000), hold 0.074 ns (TNS 0.000)
    pass flat shift slow: setup 14.074 ns (TNS 0.000), hold 0.230 ns (TNS 0.000)

Testbench diff
--------------

``tb/refiner_tb.sv`` changed in six places (commit dcb1009), and no check
was removed or loosened:

1. The ring monitor fails a run if ``ring_out_valid`` is not 0 at a
   ``ring_clk`` edge where ``ring_rst_n`` is low (``ring_out_valid %b while
   ring_rst_n is low``), as doc/interface.rst, section "Resets", now states.
2. The clock rounds the period to whole picoseconds and splits it into a low
   half rounded down and a high half with the rest: 3.333 + 3.334 ns at
   6.667 ns, where both halves were 3.334 ns (6.668 ns) before.
3. A run fails if that rounding moves the period by more than 1% or leaves
   it under 2 ps.
4. The clock loop runs while the run has not failed, in place of
   ``forever``.
5. The values that the ``clk`` and ``ring_clk`` threads hand to each other
   (``posted_frame``, ``ring_frames_posted``, ``ring_reset_length``,
   ``ring_resets_posted``, ``ring_frames_sent``, ``ring_running``,
   ``ring_resets_done``) are written with nonblocking assignments, so at a
   shared edge each thread reads the other's values from before the edge.
6. ``frames_complete``, set by the ring thread, replaces the end test's
   direct read of the ring thread's counters.

The extra bench gains the cases ``full_tables`` (both shape tables written
in every entry, three jobs fitted) and ``reset_ring_out`` (ring resets while
a frame leaves ``ring_out``), written by ``model/cases.py``. Each new check
was seen to fail on a bad input: a copy of the RTL without
``ring_out_valid``'s reset fails ``reset_ring_out``, a copy of
``full_tables`` with one expected bit flipped fails in Verilator, a copy
that loads entries 64 to 192 only fails in four states with bits 7:4
unknown, and periods of 0.0015 and 0.0004 ns fail the period check.

Extra DRC rules on the top
--------------------------

``signoff run signoff/refiner_extra_rules.toml --only drc --out
build/signoff/extra-rules`` ran once on run15's routed top, with the
correlators as black boxes that their own passing run judged, in 1,906 s
(32 minutes, well within the 5 hours allowed). Run17's top is the same
layout. The kit's main and extra rules found nothing::

    PASS  drc          3 of 3 items passed, 1906 s
            note: black boxes, not checked inside: correlator (passed in build/signoff/correlator/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL refiner_extra_rules (not signed off): 1 passed

The main deck's report (``back.lyrdb``) holds seven M3.b markers, as in
every sign-off run of the top, which sign-off does not count: all lie 0.8 um
inside the west edge of ``u_correlator_2`` and ``u_correlator_3`` or at the
east edge of ``u_correlator_3``, where the black box cuts a pin's shapes
from the correlator's own via. A scratch probe of Metal3 space and notch
(0.21 um) around the seven places found none on the merged GDS with the
correlators inside, and all seven on the deck's black-boxed copy. The deck
ran without fill, since both levels are delivered without it, and density
was not checked.

Before and after
----------------

Before is run15 (release 5.0, commit 53ce710), after is run17. Figures are
sign-off's unless the row says otherwise.

=============================== ============== ============== ================ ================
figure                          correlator     correlator     top              top
                                run15          run17          run15            run17
=============================== ============== ============== ================ ================
setup / hold, func, ns          +0.052/+0.011  +0.052/+0.011  +0.404/+0.079    +0.404/+0.079
setup / hold, capture, ns       --             +0.075/+0.011  --               +14.131/+0.079
flat func, setup / hold, ns     --             --             +0.095 / +0.074  +0.095 / +0.074
flat capture, setup / hold, ns  --             --             --               +14.074 / +0.074
timed endpoints                 10,860         16,297         26,280           39,427
exceptions                      20             22             20               24
power, mW                       17.16          17.16          85.97            85.98
static IR drop                  0.093%         0.093%         0.065%           0.065%
epoch, bench ``workload``       132,823        132,823        132,823          132,823
mutants, release run            26/30, 20/20   26/30, 20/20   27/30, 19/20     28/30, 19/20
hand-off check                  68 passed      72 passed      (both levels)    (both levels)
=============================== ============== ============== ================ ================

Timed endpoints and exceptions grow with the third mode. The bench's period
is now exactly 6.667 ns (6.668 ns before), which moves the top's power by
0.01 mW. Every other figure is unchanged.

What failed or went unchecked
-----------------------------

- The first try of ``make handoff`` with the new constraints ran in run15's
  build folder, where the changed SDC made the flow rebuild both levels. It
  was stopped at the top's detailed route, and run15's top DEF and GDS
  beside the flow were lost; the extra-rule run had already copied its
  input, and run15's ECO results and sign-off folders were kept. The
  correlator's rebuild reproduced run15's ECO figures round by round.
- No pattern set exists, so the capture procedure, with W1's mask, is not
  applied by any test. At-speed capture is out of this release.
- Survivor 23 is caught in the release runs, but no run of the main bench
  can show it from a start at 0; ``reset_ring_out`` is a run of the extra
  bench.
- The edges of ``clk`` and ``ring_clk`` still meet at 6.667 ns, which the
  bench makes race-free rather than avoids.
- In four states 13 runs fail as listed (doc/testbench.rst, "Four-state
  runs").
- Density and the extra rules inside the correlator at the top are not run
  here; the correlator's own sign-off runs its extra rules.
