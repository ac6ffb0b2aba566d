Release 5.2: four faults of the top at its ports
================================================

Release 5.2 mends four faults of ``refiner`` that release 5.1 showed at its
ports, with the grade, outlines, pins, budgets and the correlator unchanged.
The top's RTL changed in ``ring_bridge``, ``fitter``, ``refiner``,
``replica_generator`` and ``scheduler``, with the new wrapper
``reset_sync_clocked``, so the top was built again by a whole run. The
correlator's RTL is unchanged and its layout came out line for line as
release 5.1's.

Faults, causes and fixes
------------------------

**Node 0 under a clk reset.** Node 0 decided a held write's status once, at
the end of its handshake, from ``clk_awake`` after a two-stage ``ring_clk``
synchronizer, and looked again only as the status byte left. A ``clk`` reset
shorter than about two ring cycles could pass unseen, a reset that ended
before the request rose let the ``clk`` side do a write that the ring side
refused, ``refused`` was cleared asynchronously while the ring side sampled
it, and SHAPE_ADDR advanced on the status at the end of the handshake rather
than on the one that left. In a sweep 63 of 224 writes disagreed with the
interface. Now the request rises on the edge that takes the fifth byte and
stays high until the status byte is sent, so a reset of any length during the
hold keeps the ``clk`` side asleep until then. The status is fixed as the byte
is sent, an asleep flag counts only two ring cycles after the request rose,
``refused`` has no reset, and a done shape word is stored after its status by
a ``store``/``stored`` handshake that is repeated after a ``clk`` reset.
SHAPE_ADDR advances exactly with status 0x01.

**Shape SRAM pins under rst_n.** ``z_write``, ``running`` and node 0's
``take`` drove the shape SRAMs' enables, address and data through logic, and
all were cleared asynchronously by the synchronized ``rst_n``. The fitter and
the shape store now take ``reset_sync_clocked``, a copy of that reset
asserted on a ``clk`` edge, so the pins change only after clock edges.
``make table-reset-paths`` times preset and clear arcs from ``rst_n`` to the
86 pins of both macros in functional mode::

    release 5.1, synthesized:  table reset fault caught: shape SRAM pins 86, paths from rst_n 86
    path to u_fitter.u_slopes.macro/A_ADDR[4] through u_reset_sync.stage_second$_DFF_PN0_/RESET_B u_fitter.pc[1]$_DFFE_PP0P_/RESET_B
    run19, synthesized:        table reset paths: 0 paths from rst_n to 86 shape SRAM pins
    run19, routed:             table reset paths: 0 paths from rst_n to 86 shape SRAM pins

Release 5.1's routed netlist (run18) gives the same 86 paths.

**A block's first pass.** The lookup of a new block's first jobs began at the
block's completion and the slot's generator then sought one chip a cycle, up
to 511, so a first job far from its slot's last phase missed the decision at
frame cycle 944 and waited two frames. The generator now seeks a target under
16 chips behind one chip back a cycle and any other forward in steps of 64, 8
and 1, within 32 cycles, and the scheduler lets a new block's first job start
only 42 cycles after the block is picked. A block complete by frame cycle 898
starts in the next frame at any code phase.

**Stopped flag.** ``stopped`` excluded the cycles of ``fit_start``,
``finish`` and ``finish_late``, so the empty fit that starts with the enable
low refused shape writes as busy and cleared STATUS bit 0 for four cycles. It
is now ``~enable & ~running``.

The review of the change (doc/design_review.rst, "Release 5.2 review", X1 to
X5) found one more fault of the RTL, X3: ``stored`` rose with
``shape_write``, so a clocked reset asserted on that edge could show node 0 a
stored word that the macro never took. ``stored`` now follows
``shape_write`` by one edge (commit 4ff71be). The other four rows are
documents.

Tests
-----

Each fault has a bench under ``tests/unit/top_rules``, run by ``make units``
in ``make signoff``, and each fails on release 5.1's RTL:

============== ======================================== ===================== =====================
bench          fault                                    release 5.1           run19's RTL
============== ======================================== ===================== =====================
reset_hold     node 0 under a clk reset                 9,762 passed, 610     10,372 passed, 0
                                                        failed                failed
shape_hold     shape SRAM pins under rst_n              52 passed, 15 failed  55 passed, 0 failed
first_frame    first pass of a block                    148 passed, 25 failed 173 passed, 0 failed
stopped_shapes stopped flag                             442 passed, 16 failed 458 passed, 0 failed
epoch          sustained epoch, 16 blocks at 8.192 MS/s 570 passed, 8 failed  578 passed, 0 failed
============== ======================================== ===================== =====================

Failing lines on release 5.1 include ``CONTROL trial 1 (fitter disabled,
rst_n low 6.7 ns from 0.4 ns after the fifth byte, 359.6 ns before the status
left): status 01, expected 04``, ``timing check of the value table's macro
violated after rst_n fell 1.1 ns before the edge that ends frame cycle 209 of
a fit``, ``job 500 chips from slot A's last phase, block complete at frame
cycle 600: first pass 3 frames after that frame, expected 1`` and
``SHAPE_HI write with the fifth byte taken -8 clk cycles from the start of
frame 35: status 02, expected 01``. ``first_frame``'s latest cycle was set to
898 after the plan gave it, with completions at 898 and 899 (next frame, and
one frame later, at every distance). The five benches share the top's port
declarations and instance (``refiner_ports.svh``); the counts above are from
that form, on both RTLs. ``tests/unit/code_generator`` (731
checks, 188 seeks against the model's codes) also fails release 5.1's
generator (515 cycles for a 511-chip seek) and a copy with ``step_eight``
forced on, which sign-off's mutant check leaves as survivor 98 (below).

Epoch. The locked bench's workload completes its block near frame cycle 150,
so its figure stays at 132,823 cycles. The ``epoch`` bench measured 16 blocks
at 7.5 ns with the fitter on and completions across the frame, held at 897 to
905 for some: worst 133,098 cycles of 133,333 (block completed at cycle 899),
against 133,527 on release 5.1 (a completion at cycle 470 with a 500-chip
seek). The plan's bound is 133,120 cycles.

Verdicts
--------

Run18 is ``make signoff`` in a fresh clone at commit 373303d (release 5.1's
sources with the derivative's limits file) with an empty build folder: every
step passed, both levels SIGNOFF PASS, and both final DEF files equal
run17's. It gives the figures before the change.

Run19 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit
b57e104 with an empty build folder, on 8 threads::

    pass 198 s: make designs check-cases design-lists review-table xcheck latency units
    pass 68 s: make synth-correlator equiv-correlator final-correlator abstract-correlator
    pass 86 s: make place-correlator floorplan-correlator floorplan-faults-correlator equiv-placed-correlator early-correlator scan-correlator
    pass 572 s: signoff run signoff/correlator.toml --record
    pass 141 s: make synth-refiner equiv-refiner final-refiner place-refiner equiv-placed-refiner early-refiner scan-refiner xcheck-routed
    pass 95 s: make floorplan-refiner floorplan-faults-refiner
    pass 591 s: signoff run signoff/refiner.toml --record
    pass 6 s: make table-reset-paths table-reset-faults
    pass 65 s: make case-gates
    pass 65 s: make flat-timing flat-faults
    pass 1 s: make worst-paths capture-flops
    pass 1 s: make ir-total power-breakdown
    0 sign-off steps failed

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS refiner: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are timed in func, shift and capture at the slow, typical and
fast corners. The project's checks in run19 all passed: the unit benches
with the new ones, scan shift through all chains, equivalence of both
synthesized and both placed netlists (EQUIVALENT, exit 0), the four-state
reset check on the RTL and on both routed netlists, the latency probes (3
and 3 cycles at all four positions), flat timing in func, shift and capture
with 21 of 21 budget rows and its fault demonstration, the capture flops,
the summed IR drop, the floorplan checks with their fault demonstrations,
the table reset paths with their fault demonstration, and ``multipath_off``
in gate simulation.

Release runs on run19's databases, each with its own ``--out``::

    signoff run signoff/correlator.toml --release --out build/signoff/release-correlator
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/refiner.toml --release --out build/signoff/release-refiner
    SIGNOFF PASS refiner: 31 passed; not applicable: frozen, rebuilt, faults

Mutants in the release runs: correlator 26 of 30 and 20 of 20, top 29 of 30
and 18 of 20 (release 5.1: 28 of 30 and 19 of 20). The top's control
survivors are 102, as before, and 98, new in the seek::

    note: survivor 98 (control): rtl/replica_generator.sv:156: 'seek_step & ~backward' stuck at 1 in 'seek_step & ~backward & (distance[9:6] == 4'd0)', in the logic of u_code_generator.g_slot[1].u_replica_generator.step_eight

With it, a backward seek of 8 to 15 chips steps forward instead. No locked
case seeks back that far, and the locked bench can't gain a case, so
``tests/unit/code_generator`` catches it (211 failures on a copy with the
mutant) outside sign-off's count.

``make handoff check-handoff`` on run19's databases: 72 passed, 0 failed::

    pass correlator budget return max (slow): 168 arcs against 0.70 ns, worst margin +0.274 ns at return_in[108] to return_out[164] (arc 0.426 ns)
    pass refiner capture netlist read (slow): linked with parasitics; setup +14.237 ns, hold +0.308 ns, clk period_min 11.53 ns, ring_clk period_min 5.53 ns

The kit's extra DRC rules on run19's routed top, alone with its own output
folder (``signoff run signoff/refiner_extra_rules.toml --only drc --out
build/signoff/extra-rules``), with the correlators as the black boxes that
their own passing run judged::

    PASS  drc          3 of 3 items passed, 1789 s
            note: density was not checked

CI (``.ci/run`` with an empty HOME in a fresh clone) passed 16 of 16 steps
at commit 0d2ebd0 (427 s of steps) and again at ab40dcc (466 s).

Flat timing of run19::

    pass flat capture fast: setup 17.543 ns (TNS 0.000), hold 0.069 ns (TNS 0.000)
    pass flat capture slow: setup 14.136 ns (TNS 0.000), hold 0.230 ns (TNS 0.000)
    pass flat func fast: setup 1.870 ns (TNS 0.000), hold 0.069 ns (TNS 0.000)
    pass flat func slow: setup 0.095 ns (TNS 0.000), hold 0.230 ns (TNS 0.000)
    pass flat shift fast: setup 17.543 ns (TNS 0.000), hold 0.069 ns (TNS 0.000)
    pass flat shift slow: setup 14.136 ns (TNS 0.000), hold 0.230 ns (TNS 0.000)

Before and after
----------------

=================================== ===================== =====================
figure (top unless named)           run18 (release 5.1)   run19 (release 5.2)
=================================== ===================== =====================
cells after synthesis, own          26,901                27,288
placed cells                        36,907                37,418
cell area, um2                      650,354               657,718
strip utilization, placed / routed  55.0% / 56.9%         55.2% / 57.2%
setup, func slow                    +0.404 ns             +0.233 ns
hold, func fast                     +0.079 ns             +0.069 ns
global route, edges short           433                   420
router violations, DRC, LVS         0, clean, clean       0, clean, clean
power on the workload, typical      85.98 mW              85.20 mW
IR drop, top / sum of both levels   0.065% / 0.158%       0.070% / 0.162%
flat setup func slow, hold func     +0.095 / +0.074 ns    +0.095 / +0.069 ns
fast
paths from rst_n to shape SRAM pins 86                    0
worst sustained epoch (bench)       133,527 cycles        133,098 cycles
correlator                          +0.052 / +0.011 ns,   the same layout, line
                                    17.16 mW              for line
=================================== ===================== =====================

The top's worst setup path is now a sample SRAM's read into its register
(``g_sample_sram[2]`` to ``u_broadcast_launch.g_read[2].read_word[17]``,
+0.233 ns), the class that was second in run18 at +0.405 ns. The register is
placed away from the macro's ``A_DOUT`` pins, so the read crosses three
repeaters and a last net of 278 fF, where the plan puts it at the pins. The
placer chose this with the changed netlist, and the path meets timing, so no
setting was changed for it.

What failed or went unchecked
-----------------------------

- A first whole run at commit 9615391 was stopped in the correlator's
  sign-off when the review found X3, and run19 started again at b57e104.
- A trial ``make signoff`` in the working tree before the scheduler's commit
  passed every step but the top's ``record`` check, whose figures had moved
  (setup +0.265 against the recorded +0.404 ns); run19 renewed
  ``runs/signoff.csv`` with ``--record``.
- The store pulse of X3 can't show in zero-delay simulation, so its fix rests
  on the timeline.
- ``reset_hold`` requires status bit 2 from two ring cycles before the status
  byte on a 7.9 ns grid, which does not hit the edge itself, where the
  interface promises it only from more than two.
- ``shape_hold`` fails release 5.1 through the model's timing checks, since
  the kit's model never corrupts a word on a violation, and its 1.5 ns pin
  delay is a modelling assumption.
- The reference model's nominal timing puts the latest completion at 876,
  not 898, and the result 4 cycles after a fit at 896, where the design gives
  2 after ``fit_done`` near 874. Both lie inside the ranges that its variants
  cover, and ``make check-cases`` passes; the model was not changed.

Corrections after the release
-----------------------------

The README, the release notes and the plan's section "Clocks, resets and
modes" promised status bit 2 for a ``clk`` reset that starts at any time of
node 0's hold, and so did the comment on the write status in
``rtl/ring_bridge.sv``. Node 0 reads the status from the awake flag after
its two synchronizer stages, so a reset that starts in the last two ring
cycles before the status byte may still return 0x01. The Yakima-CORR
interface, section "Ring", and the integration notes state the rule as the
design meets it (review item X2), and the three passages and the comment
now name the same window: commits 8f5e5b6 and b3db6da. No logic, test or
setting changed.

Since the comment is in an RTL file, run20 was a whole ``make signoff`` in
a fresh clone at b3db6da with an empty build folder (2,417 s, 8 threads).
Every step passed: SIGNOFF PASS correlator, 30 passed, and SIGNOFF PASS
refiner, 31 passed, each with the ``record`` check against run19's figures.
The top's synthesized netlist and the final DEF at both levels are byte for
byte run19's. CI (``.ci/run``, empty HOME, fresh clone) passed 16 of 16
steps at b3db6da (606 s of steps). The release runs, hand-off and the kit's
extra DRC rules were not run again, since the layouts are run19's.
