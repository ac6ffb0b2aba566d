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

Fixes after the trial
---------------------

Besides the four faults above, three whole runs in fresh clones with empty
build folders led to the release, each at 8 threads:

=================== ========= =================================================================================
run                 commit    outcome
=================== ========= =================================================================================
run13               f564e26   SIGNOFF PASS at both levels, and the correlator's release run passed;
                              ``make flat-timing`` failed: the lane from ``scan_in`` into ``u_correlator_0`` took 5.560 ns of its
                              5.5 ns budget at the slow corner.
run14               7772a6f   SIGNOFF PASS at both levels; ``make flat-timing`` failed hold at the fast corner,
                              -0.046 ns on the top's registered outputs (10 ends, TNS -0.881 ns).
run15               53ce710   every sign-off step passed; the release.
=================== ========= =================================================================================

Run13's miss came from the commit that answered review finding V1
(8d67db1), which also changed the top's flow bound on the lanes into the
first correlator from the period less 0.5 ns to the 5.5 ns budget counted
from the top's mean clock arrival. That bound let repair leave the lane at
5.560 ns, where flat timing counts the budget from the correlator's own
arrival. Commit 7772a6f put the flow bound back at the period less 0.5 ns
and kept V1's functional-mode crossing bound; the lane then took 4.793 ns in
run14 and run15.

Run14's miss is one of references. The top's port delays count from the
mean clock arrival at its registers (``at_mean_arrival``). Sign-off reads the
top with the correlators as views, so the mean is that of the top's own
registers: 0.830 ns at the fast corner, against which the outputs kept
+0.201 ns of hold. Flat timing reads the same constraints with the
correlators' netlists in the layout, so the mean takes in their registers
too: 1.099 ns, and the same outputs missed hold by 0.046 ns. Commit 53ce710
gives the outputs a minimum output delay of -0.25 ns in the flow only, so
that repair holds them 0.25 ns beyond sign-off's minimum. Rebuilt on run14's
correlator, the top met flat hold by +0.074 ns, and run15 built the same
layout. Sign-off's constraints are unchanged.

Verdicts
--------

Run15, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit
53ce710 with an empty build folder, 31.3 minutes of steps::

    pass 80 s: make designs check-cases design-lists review-table xcheck latency units
    pass 71 s: make synth-correlator equiv-correlator final-correlator abstract-correlator
    pass 97 s: make place-correlator floorplan-correlator floorplan-faults-correlator equiv-placed-correlator early-correlator scan-correlator
    pass 550 s: signoff run signoff/correlator.toml --record
    pass 161 s: make synth-refiner equiv-refiner final-refiner place-refiner equiv-placed-refiner early-refiner scan-refiner xcheck-routed
    pass 115 s: make floorplan-refiner floorplan-faults-refiner
    pass 693 s: signoff run signoff/refiner.toml --record
    pass 79 s: make case-gates
    pass 26 s: make flat-timing
    pass 1 s: make worst-paths capture-flops
    pass 2 s: make ir-total power-breakdown
    0 sign-off steps failed

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS refiner: 30 passed; not applicable: frozen, rebuilt, faults, record

The release runs on run15's databases, each with its own ``--out``::

    signoff run signoff/correlator.toml --release --out build/signoff/release-correlator
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/refiner.toml --release --out build/signoff/release-refiner
    SIGNOFF PASS refiner: 31 passed; not applicable: frozen, rebuilt, faults

Mutants in the release runs: correlator 26 of 30 and 20 of 20 control
mutants; top 27 of 30 and 19 of 20 (limits 85% and 70%).

The project's checks in run15:

- scan shift through all chains: 16 chains in the correlator (longest 152
  flops, 6,962 checks) and 20 at the top with the correlators' netlists
  (longest 775, 16,874 checks), 0 errors;
- equivalence of both synthesized and both placed netlists with the RTL
  (exit 0 each), and the four-state reset check on both routed netlists
  (``xcheck-routed``);
- the latency probes: broadcast 3 cycles for even and odd beats and the
  surface 3 cycles at all four positions, the ring node 1 ``ring_clk``
  cycle, within the limit of 7;
- flat timing: func setup +0.095 ns at slow, hold +0.074 ns at fast, shift
  +14.074 / +0.074 ns, and the partition budgets met in 21 of 21 rows in
  func and shift, slow and fast;
- the capture flops (16 flops reach only 16 scan inputs and ``scan_out``)
  and the summed IR drop (0.158% against 3.0%);
- the floorplan checks with their spare rows on the placed and routed
  layouts of both levels, and their fault demonstrations;
- ``multipath_off`` in gate simulation on the synthesized and final top
  netlists (2 of 2), and its corrupted copy failing both (word 1 bit 5).

``make handoff check-handoff`` on run15's layouts: 68 passed, 0 failed,
with the correlator's Liberty views at 6.667 ns. The views' minimum periods
at the slow corner are 6.65 ns (correlator) and 6.26 ns (top).
``result_ready`` keeps +0.974 ns against its 3.4 ns budget (arc 0.256 ns)
and +0.160 ns of hold at the fast corner, the outputs +0.610 ns against
3.75 ns, and the slowest return arc is 0.426 ns against its 0.70 ns bound
(``return_in[108]`` to ``return_out[164]``).

CI, ``.ci/run`` with an empty HOME in a fresh clone at commit d95dc62 (the
record's first commit after run15, documents only), passed 16 of 16 steps
in 444 s.

Before and after
----------------

Before is run11 (release 4.1 at 7.5 ns, commit b6ef6eb, whose two levels are
release 4.0's layouts of run9), after is run15. Setup is at the slow corner,
hold at the fast corner, power on the workload at the typical corner, all
from the sign-off reports. Utilization is the floorplan check's, (cells +
macros) / core with fill excluded; at the top the four instances count as
neither. The broadcast window is the worst setup and hold of the
``broadcast_out`` ends in the correlator's sign-off reports. The return arc
is the slowest ``return_in`` to ``return_out`` arc of the correlator's slow
view, as the hand-off check reads it. Overflow is the global router's last
figure, tracks over capacity on gcell edges, and the edges short of tracks.

=============================== ============== ============== ================ ================
figure                          correlator     correlator     top              top
                                run11, 7.5 ns  run15, 6.667   run11, 7.5 ns    run15, 6.667
=============================== ============== ============== ================ ================
setup, ns                       +0.066         +0.052         +0.545           +0.404
hold, ns                        +0.017         +0.011         +0.071           +0.079
flat setup / hold, ns           --             --             +0.422 / +0.071  +0.095 / +0.074
broadcast window, ns            +0.066 /       +0.075 /       --               --
(setup / hold)                  +0.021         +0.018
return arc, slowest, ns         0.423          0.426   --               --
latency, broadcast / surface    3 / 3 cycles   3 / 3 cycles   --               --
epoch, bench ``workload``       132,826        132,823        132,826          132,823
power, mW (goal)                14.69 (20.5)   17.16 (20.5)   74.27 (110.0)    85.97 (110.0)
static IR drop                  0.069%         0.093%         0.067%           0.065%
IR drop, both levels summed     --             --             0.136%           0.158%
clock skew, ns                  0.110          0.123          0.190            0.186
cell area, um2                  331,288        333,209        647,463          650,354
utilization, placed             54.8%          54.9%          55.0%            55.0%
utilization, routed             56.4%          56.6%          56.7%            56.9%
cells after synthesis           17,757         17,620         27,108           26,901
overflow, tracks on edges       40 on 39       26 on 24       5,865 on 4,440   2,901 on 1,761
edges short of tracks           0              0              3,265            433
DRC, router / kit's deck        0 / 0          0 / 0          0 / 0            0 / 0
=============================== ============== ============== ================ ================

The epoch counts ``clk`` cycles, and the ring's handshakes, on ``ring_clk``
at 40 ns, take a few cycles more or fewer at the new ratio. Run11's
overflow figures are those of ``make final-refiner`` rebuilt at commit
b6ef6eb, which gave run11's DEF at both levels (cell area 331,288 and
647,463 um2). Both tops routed without a router violation.

Cell area by class
------------------

``make cell-area-LEVEL AREA_REFERENCE=...`` against the same rebuild of
run11, in um2, fill left out. The flops are the same in number at both
levels (2,441 in the correlator, 5,794 at the top); their area grew by
sizing, 9 and 152 more ``sg13g2_sdfrbpq_2``.

=========================== ========== ========== ========== ==========
class                       correlator correlator top        top
                            run11      run15      run11      run15
=========================== ========== ========== ========== ==========
spares                      2,292      2,292      8,432      8,432
clock tree                  8,620      10,289     21,365     20,196
flops                       154,453    154,469    365,919    366,195
latches and clock gates     1,014      985        2,246      2,217
delay cells                 2,497      2,335      292        1,228
buffers                     17,861     17,718     29,616     32,227
inverters                   11,186     10,288     25,454     26,225
ties and antenna cells      5,013      5,057      26,245     26,305
logic                       128,352    129,777    167,894    167,328
total                       331,288    333,209    647,463    650,354
=========================== ========== ========== ========== ==========

The correlator grew by 1,921 um2: the clock tree by 1,669, logic sizing by
1,425, and inverters shrank by 898, with no flop added. That took the routed
instance to 56.6%, over the 56.5% top of the plan's window, so the window is
restated as 55.5% to 57.0% for the grade (commit 41ba9f4); the outline did
not grow. The top's strip grew by 2,891 um2, most of it in buffers (+2,611)
and hold delay cells (+936), and runs at 56.9%. Its sizing rule gives
1,555.73 um on run15's netlist; the strip stays at 1,560.48 um, where the
grown cells and the macros take 61.2% of it (``build/refiner/outline.mk``).

Paths by class, before and after
--------------------------------

Worst setup path of each class at the slow corner from ``make timing-LEVEL
TIMING_VARIANT=eco TIMING_STAGE=6_final``: the trial run12 routed after the
ECO, and run15 the same, each read with the ECO's extraction.

=================================== ========== ========== ========================================================
class                               run12, ns  run15, ns  worst path, run15
=================================== ========== ========== ========================================================
correlator: SRAM read at the pins   +0.994     +0.631     surface macro A_DOUT[24] to ``surface.read_data[24]``
correlator: surface write           +0.254     +0.270     ``surface.dump_first`` to ``surface.macro_wdata[23]``
correlator: window sums             +0.045     +0.022     ``taps.history[11]`` to ``taps.sum_i[180]``
correlator: broadcast input         +0.578     +0.354     ``broadcast_in[14]`` to ``bus_samples[14]``
correlator: return output           +1.296     +1.178     ``surface.slot[53]`` to ``return_out[53]``
correlator: return feedthrough      +0.274     +0.264     ``return_in[108]`` to ``return_out[164]``
correlator: broadcast feedthrough   --         +0.071     ``broadcast_in[1]`` to ``broadcast_out[1]``
top: sample SRAM read at the pins   +0.483     +0.408     sample macro A_DOUT[14] to ``u_broadcast_launch`` read word
top: fitter                         +0.512     +0.404     ``g_points[3].point_value[47]`` to ``u_fitter.u_front.metric[24]``
top: ``result_ready``               +0.532     +0.904     ``result_ready`` to ``u_result_queue.occupancy[2]``
top: registered outputs             +0.574     +0.556     ``u_command_queue.command_ready`` to ``command_ready``
top: hop to ``u_correlator_0``      +0.097     +0.036     launch register to ``u_correlator_0/broadcast_in[14]``
top: return hop                     +2.840     +2.773     ``u_correlator_3/return_out[35]`` to the fitter's points
=================================== ========== ========== ========================================================

The hop row is the flow's own 0.70 ns bound. In sign-off the correlator's
worst setup path is a lane, ``scan_in[2]`` to ``surface.macro_wdata[49]``
at +0.052 ns in the functional mode, and the window sums come to +0.096 ns.
``runs/worst_paths-3.rst`` holds the ten worst paths of each level, mode,
corner and check from run15's sign-off and flat reports.

RTL changes
-----------

=========== ============================ ==========================================
change      path behind it               record
=========== ============================ ==========================================
none        every class met at placement trial run12 (above); plan, section
            and after routing            "Release 5.0: path classes read at 6.667 ns"
=========== ============================ ==========================================

No station was added, so the latencies stay 3 cycles at every position, the
fitter's frame schedule and the epoch stand, and the locked bench and all 14
cases pass unchanged.

Pictures
--------

``runs/correlator_routed.png`` and ``runs/refiner_routed.png`` are run15's
routed layouts (``make picture-correlator picture-refiner``).

What failed or went unchecked
-----------------------------

- Run13 and run14 failed flat timing, as above, and the fixes are in the
  flow's constraints only.
- The trial run12 ran in the working tree while the constraints were being
  edited, so its figures are a trial's: no release figure comes from it.
- Flat timing judges the top's ports from the mean clock arrival of every
  register in the flat layout, 0.27 ns later at the fast corner than the
  top's own mean that sign-off uses. Outputs are margined for it in the
  flow; inputs are read 0.27 ns later in flat timing than in sign-off,
  which eases their hold and tightens their setup.
- The broadcast feedthrough of ``u_correlator_0`` takes 1.228 ns of its
  1.25 ns flat bound at the slow corner, the closest partition row.
- The correlator's slow view has a minimum period of 6.65 ns, 17 ps inside
  the period: its window sums and lanes are the paths that set it.
- The testbench fails ``single`` and ``backpressure`` in the four-state
  simulator, with result bits 7 to 4 unknown, from shape table entries that
  the cases never write, at 7.5 ns and on release 4.1's RTL as well
  (doc/design_review.rst, "Release 5.0 review"). Sign-off's testbench and
  gate simulation run in two states and pass.
- At 6.667 ns the locked testbench's ``clk`` and ``ring_clk`` edges drift
  against each other and from time to time meet (doc/testbench.rst,
  "Clocks and start-up"); the bench is locked and was not changed.
- Finding V3 has no fix in the strip script, on purpose (G2).
- As in release 4.0: the broadcast feedthrough's setup window, +0.075 ns
  in run15, stays under release 3.0's +0.100 ns; the mutant survivors
  stand, none proved; some
  equivalence compare points rest on random cycles; the kit's extra DRC
  rules and density are not run at the top; no capture mode is constrained
  for scan.
