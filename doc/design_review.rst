Yakima-CORR design review
=========================

The plan was reviewed twice against the requirements by readers who had no part
in it, and the power changes of release 2.0 twice more, first as four proposals
on the memory schedules, slots and clock gates, then as the pipeline and clock
gate changes that sign-off's power report called for. Release 3.0's narrower
outline was reviewed once, on the re-derived floorplan, port budget and grid
sections alone. Each reader worked concrete cases through the plan and reported only
faults with a failing case. The tables keep each finding, its severity, the fix
now in the plan or the specification, the tests that cover it and what they
show. Where a test covers only part of a finding, the row says what is not
covered or still open.

The tests column holds names only, in these forms:

======================== ===========================================================
form                     test
======================== ===========================================================
``two_jobs``             a testbench run, by its ``+test`` value (Yakima-CORR
                         testbench, section "Runs")
``tests/unit/fitter``    a bench or check under ``tests/``, or a script under
                         ``scripts/``
``make latency``         a make target
``refiner:slack``        a check or group of the sign-off command at one level
``correlator-1``         a run record in ``runs/``
======================== ===========================================================

``make review-table`` fails a row that names no test, or names one that does
not exist. It also lists the names that neither ``make ci`` nor ``make signoff``
runs. The testbench runs are part of both, through the sign-off command's bench
check. ``make signoff`` also runs the unit benches under ``tests/unit`` (its
step ``units``), and ``make ci`` does not. A run record is not repeated as such,
so every row that names one also names a test that ``make signoff`` runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 20 9 20 15 32

   * - #
     - failing case
     - severity
     - fix
     - tests
     - covered by
   * - R1
     - Taps dumped in staggered slots mix two jobs at a pass boundary: a tap
       dumped in slot 60 holds 4 beats of job A and 60 of job B.
     - blocks function
     - All tap windows close together every 64 beats from the pass start into a
       holding bank of 2 x TAPS x 14 bits, drained by read-modify-write during
       the next window.
     - ``two_jobs``, ``tests/unit/correlator``
     - Two jobs of very different strength, PRN and Doppler take alternate
       passes, so every pass boundary changes job, and every result word is
       compared with the reference model. The correlator's unit bench compares
       every returned surface point with a sample-by-sample reference, over
       back-to-back passes of a strong and a noise-only job at all four
       positions.
   * - R2
     - 3,200 scan flops at 63.5 um2 fill 91% of the area given to 16,000 cells,
       so an outline sized from cell count was 30 to 45% too small.
     - floorplan respin
     - The core is sized from the synthesized cell area, grown by the factor
       measured to the clock tree (1.22), at 56% utilization, which gives
       779.52 x 1,149.12 um for the correlator. The top's strip is sized from
       its own netlist with its own factor (1.31).
     - ``correlator-1``, ``make floorplan-correlator``,
       ``correlator:placement``, ``signoff-correlator-3``
     - Run correlator-1 measured the growth on the real netlist with its scan
       flops, from 286,500 um2 of cells after synthesis to 348,400 um2 after the
       tree. The floorplan check fails a placed correlator outside 40 to 70%
       utilization, and the correlator's whole sign-off passed at 56.3%.
   * - R3
     - Six stacked macro rows of 118.78 um leave 217 um for four pin bands that
       need 240 um at a 40 um halo.
     - floorplan respin
     - The shape macros sit side by side in one row, which leaves five macro
       rows and three pin bands, with halos of 40 um on pin edges and 10 um on
       backs.
     - ``scripts/check_floorplan.py``, ``refiner:macros``,
       ``refiner:routing``, ``refiner-4``
     - The top's floorplan check, a step of ``make signoff``, fails a cell
       inside a macro keep-out, keep-outs that overlap, and a strip macro
       outside the strip or in the wrong orientation. It passed 36 of 36 on the
       top of refiner-4, which routed with no overflow and no router violation.
       The top's sign-off passed macros and routing (signoff-refiner-1).
   * - R4
     - Real amplitudes can't fit a complex surface: a direct path at 135 degrees
       makes the normal matrix singular, and an echo in quadrature is invisible.
     - blocks function
     - Six unknowns: complex amplitudes of both paths and their delays.
     - ``multipath``, ``tests/unit/fitter``
     - One job has its direct path at 135 degrees, and another an echo at 90
       degrees relative phase, whose expected result has the multipath flag
       set. Every result word is compared with the model. The fitter's unit
       bench runs a surface with both cases at once bit for bit against the
       model's arithmetic.
   * - R5
     - The fitter does not get a whole pass, and a backward code step costs a
       1,022-chip seek.
     - RTL respin
     - A block spans exactly 1,023 chips, so the code generator ends every pass
       at the pass's start and seeks back only a few chips, in frame cycles 896
       to 959. The fitter works from frame cycle 64 to the deadline at 896.
     - ``workload``, ``refiner:goals``
     - 16 channels of 8 passes on one block at the real sample rate, with every
       result word compared with the model. The run prints ``FIGURE
       epoch_cycles 132826``, which the top's goals check holds to 133,333
       cycles.
   * - R6
     - At a pass's first beat the replica window still holds the previous job's
       last bits of code.
     - minor
     - The TAPS - 1 (23) preceding replica bits are sent with the configuration
       and loaded at the first beat.
     - ``two_jobs``, ``tests/unit/correlator``
     - Every pass of ``two_jobs`` follows a pass of the other job, which has
       another PRN, so a stale bit would change the first window and the
       result. The correlator's unit bench draws fresh preload bits for every
       pass under a strong code-aligned signal, so a stale bit would change the
       surface points that it compares.
   * - R7
     - Ports accept transfers while their logic is in reset, and the ring has
       no ready.
     - blocks requirement
     - The readies are low in reset and in the first cycle after the
       synchronized reset ends, and ``ring_in_ready`` is added.
     - ``reset_clk``, ``reset_ring``, ``tests/unit/ring``, ``make xcheck``
     - Each reset is applied alone in mid-traffic, with a beat, a command or a
       frame offered as it ends. In every run the bench checks that the readies
       are low in reset and at the three edges after the last edge in reset,
       and high at the fourth. The ring's unit bench checks ``ring_in_ready``
       in and right after a ring reset, and the four-state check that no ready
       is X or Z once the resets have acted.
   * - R8
     - A lone job, or no job, breaks the schedule, and a block with no job is
       never released.
     - blocks requirement
     - A lone job runs opposite idle passes, and a block with no job is
       released at once. Jobs alternate between the slots, so a slot runs at
       most 64 passes of a block.
     - ``scheduler``, ``single``
     - In ``scheduler`` block 0 has no job, block 1 a single job and block 2
       three jobs on alternating slots, and every block is released. ``single``
       runs one job alone.
   * - R9
     - Two commands for one channel in one block collide on its surface.
     - RTL respin
     - A newer command replaces the channel's waiting job for the same block,
       so a block has at most 16 jobs.
     - ``scheduler``
     - Two commands for channel 5 arrive before block 3 completes, and only the
       second returns a result.
   * - R10
     - Ring writes meet a running fitter or a domain in reset.
     - RTL respin
     - Writes are decided in the ``clk`` domain (S4), and a refused write is
       marked in the frame's status byte.
     - ``ring``, ``tests/unit/ring``
     - A shape write while the fitter is enabled returns busy (status bit 1),
       and one that node 0 holds when ``rst_n`` falls returns in reset (status
       bit 2). The ring's unit bench repeats both and fails any refused write
       that reaches the table.
   * - R11
     - A Gold code generator can't make the memory or Weil codes of Galileo E1
       and GPS L1C.
     - scope
     - No fix fits inside 14 macros. The generator makes Gold codes with BPSK
       or BOC(1,1) modulation, and the interface document states that memory
       and Weil codes are out of scope.
     - ``multipath``, ``tests/unit/fitter``
     - A BOC(1,1) job on the Gold code of PRN 24, and BOC(1,1) surfaces with
       and without an echo in the fitter's unit bench. Not covered: memory and
       Weil codes, which are out of scope.
   * - R12
     - One 64-bit read serving two beats gives odd beats a latency of 4, and
       the fallback's return latency depends on position.
     - minor
     - The replay reads once a beat. The fallback also delays the own return
       slot by 3 - position.
     - ``make latency``, ``make flat-timing``, ``flat-1``
     - The latency probe measures 3 cycles for even and odd beats and for the
       surface points at all four correlators (Yakima-CORR bus plan). Not
       covered: the fallback's delayed return slot, which is not built, because
       flat timing closes both buses in one cycle at the far correlator.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 20 9 20 15 32

   * - #
     - failing case
     - severity
     - fix
     - tests
     - covered by
   * - S1
     - A command for the next block replaced a channel's job that was still
       waiting on the current block, so one accepted command never returned a
       result.
     - blocks function
     - Queue entries are bound to a block when it completes, and a later
       command replaces only an unbound entry.
     - ``scheduler``
     - A new command for channel 4 arrives while its job on block 2 still
       waits, and both jobs return their results.
   * - S2
     - With no echo, or with coincident delays, the six-unknown normal
       equations are singular.
     - blocks function
     - Pivot threshold (ring register PIVOT): below it the echo is dropped and
       the direct path's three unknowns are solved in the same schedule, with
       the multipath flag clear.
     - ``multipath``, ``tests/unit/fitter``
     - The BOC(1,1) job of ``multipath`` has no echo and returns with the
       direct flag set. The fitter's unit bench runs coincident delays with and
       without a second path, and PIVOT at 0 and at its maximum.
   * - S3
     - With ``result_ready`` held low, fixed-schedule fits have nowhere to put
       their results.
     - blocks requirement
     - A job starts only after it has reserved room for its result. Otherwise
       idle passes run, and the back-pressure reaches ``sample_ready``.
     - ``backpressure``
     - ``result_ready`` is held low for 17,291 cycles while jobs wait, long
       enough to fill the result queue and hold both blocks. Every result word
       is compared with the model, so a lost or extra job fails the run. Not
       covered: the bench does not check the cycle in which ``sample_ready``
       falls.
   * - S4
     - A shape write passed a synchronized idle check and reached the macro
       after the fitter had started.
     - blocks function
     - The write is decided in the ``clk`` domain, only while the fitter is
       disabled and stopped, and the acknowledge returns acceptance or refusal.
     - ``ring``, ``tests/unit/ring``
     - ``ring`` refuses a shape write while the fitter is enabled and executes
       one once it is disabled and stopped. The ring's unit bench also writes
       after the disable and before the fitter has stopped, which must be
       refused, and fails any table write while the fitter may run.
   * - S5
     - Scan chains stitched by location pass between ``clk`` and ``ring_clk``
       flops with no lockup latch.
     - blocks test
     - Flops of each segment and top chain are grouped by clock, with a lockup
       latch at every change of clock.
     - ``make floorplan-correlator``, ``scripts/check_floorplan.py``,
       ``make scan-correlator``, ``make scan-refiner``, ``correlator:slack``,
       ``refiner:slack``
     - The floorplan check fails a chain that changes clock without a lockup
       latch, or whose latch opens on the wrong clock, at both levels. The
       shift test passes every chain of both placed netlists and checks that
       every lockup latch passes the flop before it. Its two clocks run in
       phase, so it can't show a missing latch, which is left to the chain
       check and to the shift-mode slack of each level's sign-off.
   * - S6
     - The far correlator's last lockup latch leaves too little time to reach
       ``scan_out``.
     - blocks test
     - Each of the 16 returning lanes is captured in a rising-edge ``clk`` flop
       near the top's west edge, which drives ``scan_out``.
     - ``make scan-refiner``, ``make flat-timing``, ``flat-1``,
       ``refiner:slack``
     - The shift test passes every lane through its capture flop, and flat
       timing meets shift setup and hold on all 16 lanes. Open: shift hold at
       the fast corner misses by 0.086 ns at ``scan_out[18]``, where one of
       the top's own chains ends on a ``ring_clk`` register (``flat_timing`` in
       ``signoff/pending``).

Release 2.0 review
------------------

The first proposal moved the surface dump to one window a pass (A), read each
sample-buffer word once (B), gated rarely loaded registers (C) and held the
return slots between points (D). Sign-off's power report then put both
surface macros at 0.75 mW and each replaying sample macro at 0.62 mW, so A, B
and D were dropped (Yakima-CORR power, section "Candidates"). The second
proposal took the taps' masked-sum stage out (E) and listed the clock gates of
the correlator (F) and of the top (G).

.. list-table::
   :header-rows: 1
   :widths: 4 20 9 20 15 32

   * - #
     - failing case
     - severity
     - fix
     - tests
     - covered by
   * - P1
     - A adds 400 scan flops, at least 10,000 um2, to a correlator that has
       2,344 um2 left below 56% in its frozen outline.
     - blocks the outline
     - A is dropped. E and F take flops out, and the utilization falls
       instead (P13).
     - ``correlator:placement``, ``make power-breakdown``
     - Sign-off's placement check measures the routed utilization in the
       frozen outline, and the power breakdown shows why A was not worth it.
   * - P2
     - The proposal's savings were gross, at a fully busy workload, and did
       not show the 110.0 mW total.
     - claim wrong
     - Every estimate and result is sign-off's figure on the testbench's
       workload, split by class, unit and register, and the workload's
       activity is measured.
     - ``make power-breakdown``, ``make activity``, ``correlator:goals``,
       ``refiner:goals``
     - Both power goals are judged by sign-off's goals check at each level.
   * - P3
     - With B an odd beat's word is read at E and reaches the input register
       at E + 4, so the latency rule and its probe change.
     - claim wrong
     - B is dropped; the replay reads every beat as before.
     - ``make latency``
     - The latency probe times every beat's read to each correlator's input
       register.
   * - P4
     - With D a slot that is not reset is unknown until the first point, and
       the four-state check fails.
     - blocks function
     - D is dropped. The interface now states that a slot is all zero from
       reset and between points.
     - ``make xcheck``, ``tests/unit/correlator``
     - The four-state check runs the RTL from X through both resets, and the
       unit bench compares every slot in every cycle.
   * - P5
     - The top's strip follows its netlist, so any change of cell area moves
       the outline and the pins.
     - breaks the hand-off
     - The strip is frozen at release 1.0's 1,560.48 um, and the floorplan
       fails when the netlist needs more. The hand-off check compares each
       LEF's outline and pins with release 1.0's.
     - ``make check-handoff``, ``refiner:placement``
     - The check reads the hand-off LEFs against tables of release 1.0's
       abstracts (``tests/fixtures/release-1.0``).
   * - P6
     - Under A a strobe taken in window 15 sweeps window 0 of the next frame
       and reads the previous pass's words.
     - documentation
     - A is dropped, so sweeps read exactly as before.
     - ``scheduler``
     - The scheduler run sweeps and fits every job of a block.
   * - P7
     - The proposal named registers and counts that the plan does not have.
     - documentation
     - The gates and their enables are listed with the RTL's names and counts.
     - ``make power-breakdown``
     - The breakdown lists every register group with its flops and power.
   * - P8
     - A gate enabled by "fit running" on the shape tables' path would drop a
       shape write, which is made only while the fitter is stopped.
     - blocks function
     - Every gate is enabled by its register's own full load condition, ring
       and shape writes included.
     - ``ring``, ``tests/unit/ring``, ``tests/unit/fitter``
     - The ring run writes both shape tables through the ring and fits with
       them, and compares every result word.
   * - P9
     - D's wording: it changes a port, and its citation is wrong.
     - documentation
     - D is dropped, and the interface states the slot's idle value.
     - ``tests/unit/correlator``
     - The unit bench compares every slot in every cycle.
   * - P10
     - E starts the NCO one cycle later, but a step gated on the undelayed
       first beat would rotate beat 1023 with the next pass's step.
     - blocks function
     - The step and the lane offsets load on the NCO's own delayed start, and
       the bin offset after each write of the carrier's upper half and at the
       start.
     - ``tests/unit/correlator``, ``two_jobs``, ``workload``
     - The unit bench compares every surface point with a sample-by-sample
       reference over back-to-back passes of different jobs at all four
       positions. A lockstep run against release 1.1's RTL, with random
       carrier words in every pass, compared every port in every cycle over
       40,000 frames; it is not part of the repository.
   * - P11
     - A slot gated on the point flag alone holds tap 23's point into the
       free cycles, which corrupts the fit.
     - blocks function
     - The slot's gate opens on an incoming point and on a slot that holds
       one, so the slot clears once after each point as before.
     - ``tests/unit/correlator``, ``multipath``
     - The unit bench checks that every cycle without a point carries a zero
       slot.
   * - P12
     - The front end's registers shift in every cycle, and a gate that closed
       at the last point would miss the loads of the delay line and the z
       write up to six cycles later; an enable built from a request that is
       unknown in the netlist would leave a gated clock unknown.
     - blocks function
     - Each stage of the front end is gated by its own valid chain, so a
       gate stays open until the stage's last load, and every enable comes
       from registers that are reset or known after reset.
     - ``tests/unit/fitter``, ``make xcheck``, ``multipath``,
       ``make lockstep-top``
     - The fitter's unit bench fits 28 cases against the model, the
       four-state check finds no unknown control output after reset, and the
       lockstep run compares every port with release 1.1's RTL in every cycle.
   * - P13
     - E and F take about 20,000 um2 out of the frozen correlator, so its
       utilization falls below the 56% that sized it.
     - margin
     - Accepted: the outline, not the utilization, fixes the die cost, and it
       is unchanged.
     - ``correlator:placement``
     - Sign-off's placement check gives the routed utilization.
   * - P14
     - The list of the top's gates was open, and one gate a register-file pair
       would lose the other half of a pair that is written one half at a time.
     - documentation
     - The gates and their enables are listed in the power note. A pair's
       gate opens on a write of either half or a FORCE step, and the half
       select stays a data enable.
     - ``tests/unit/fitter``, ``two_jobs``, ``make lockstep-top``
     - The fitter's unit bench and every testbench run compare the results of
       fits that write both halves of every pair.
   * - P15
     - The plan samples a point's bin enable at the first beat of the current
       pass, the interface at the pass that made the surface.
     - documentation
     - The interface now follows the plan and the RTL.
     - ``bins``
     - The bins run disables and enables bins between passes and compares
       every result word.

Release 3.0 review
------------------

The reader had the requirements and the changed sections of the plan (port
budgets, correlator and top outlines, macros, pins, both grids) with the bus
tables of a trial layout at the new outline, and worked the area, the
feedthroughs at all four positions, the supply joins and the drop. Two
findings rested on rules that the sections did not state, and the layouts
answer them (O1, O2).

.. list-table::
   :header-rows: 1
   :widths: 4 20 9 20 15 32

   * - #
     - failing case
     - severity
     - fix
     - tests
     - covered by
   * - O1
     - The strip rule as written gives (483,100 x 1.31 + 471,700) / 0.56 /
       1,152.90 - 141.12 = 1,569.7 um for release 3.0's netlist, 20 sites over
       the 1,560.48 um cap, where the plan states 1,560.48 um.
     - documentation
     - The plan now says that the free area also holds the row of core above
       each instance, which is one row taller than the instance (9.71 um of
       strip for four instances). The rule and the flow agree: 1,555.68 um
       for release 2.0's netlist and 1,560.48 um for release 3.0's.
     - ``refiner:placement``, ``scripts/check_floorplan.py``
     - The flow writes the needed width beside the outline and fails a
       netlist that needs more than 1,560.48 um. The floorplan check measures
       the strip's utilization on the placed top.
   * - O2
     - The top's TopMetal1 pitch puts no strap or a single one into channels
       1 to 3, so their Metal1 rails, cut off by the instances, would have no
       way up on one or both supplies.
     - documentation
     - The grid's channel repair adds a pair of both supplies to each of
       those channels, 13 to 18 um from the next instance. The plan now
       states it.
     - ``scripts/check_floorplan.py``, ``refiner:grid``, ``refiner:ir``
     - The floorplan check finds a via stack on every Metal1 rail stretch of
       the top (1,728), and sign-off's grid and drop checks pass.
   * - O3
     - The minimum bound on the broadcast feedthrough seemed to start from
       the 4.5 ns input delay, and the forwarded clock's 0.50 ns bound stands
       above the data's 0.3 ns floor, so the order of data behind the clock
       is not implied by the budgets.
     - claim wrong
     - The minimum input delay is 0, so the bound binds the feedthrough. The
       plan now says that the 0.50 ns is a skew budget, that the order rests
       on the measured clock hop (0.24 ns slow, 0.08 ns fast), and where it is
       checked. The flat check of the feedthrough now reads its output after
       the channel, as the budget is defined.
     - ``make flat-timing``, ``correlator:slack``
     - Flat timing checks hold at every instance's input registers at the
       fast corner and the feedthrough's 0.3 ns floor at every position, and
       the correlator's sign-off checks the minimum bound.
   * - O4
     - With the channel that each clock hop crosses, the return budget is
       3.75 + 0.20 + 0.15 + 3 x 0.55 = 5.75 ns against the 5.7 ns output
       delay.
     - margin
     - The plan states the 0.05 ns and that the measured hop (0.24 ns) gives
       4.97 ns. The output delay is unchanged.
     - ``make flat-timing``
     - Flat timing judges ``return_out`` at every position against the
       5.7 ns from the real clock arrivals.
   * - O5
     - The 55.5% to 56.5% window is about 1.3% of cell area either way, and
       the cell area after layout may move by more at a new density.
     - margin
     - The plan gives the answer to a miss: whole site columns, eight of
       which the die-area limit leaves.
     - ``make floorplan-correlator``, ``correlator:placement``
     - The floorplan check judges the routed instance against the window in
       CI and in every whole run.
   * - O6
     - The plan gave no drop figure or split for the narrower instance, which
       has one VSS strap fewer and 150 TopMetal2 joins on VSS against 165,
       and the floorplan check failed an instance only with no join at all.
     - margin
     - The plan gives the split and the measured drops. The floorplan check
       now requires a via at every crossing of an instance strap with a top
       strap of its supply.
     - ``correlator:ir``, ``refiner:ir``, ``make ir-total``,
       ``scripts/check_floorplan.py``
     - Sign-off's drop check at both levels and the summed drop run in every
       whole run, and the floorplan check counts the joins.
   * - O7
     - The macros stand at 71.70 um, off the site grid and off the centre,
       which the plan's rule for every edge contradicts.
     - documentation
     - The plan now says that the floorplan asks for 71.52 um and the macro
       placer moves both 0.18 um east, as in every earlier release.
     - ``make floorplan-correlator``
     - The floorplan check judges the keep-outs, orientation and facing of
       both macros.
   * - O8
     - The wire figure said 60 um shorter for an instance 39.36 um narrower,
       and the broadcast's input registers are 575 um of wire from the pin,
       not at the west edge.
     - documentation
     - Both are stated with their causes in the plan.
     - ``make bus-layers``, ``correlator:slack``
     - The bus tables give the wire of every piece, and the correlator's
       sign-off times the pin to register paths.

Release 4.0 review
------------------

The reader had the requirements and the plan's new section "Spare cells",
with trial t4's layouts, spare lists, chains and route guides at both
levels, and worked the utilization and die area, a change inside the tap
adders' densest gcells, changes in the fitter's control logic and in the
ring domain, the ties and chains, the equivalence and reset checks with the
spares, and the timing near the groups. Eight findings follow. The tap
adders' densest spots had a spare gate 14 to 151 um away and at least seven
free Metal2 and eight free Metal3 tracks on every gcell of the way to it, and
the fitter's and ring domain's changes had spares within 143 um; those cases
showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 20 9 20 15 32

   * - #
     - failing case
     - severity
     - fix
     - tests
     - covered by
   * - T1
     - With the gates in the order first given, a gate group needed three
       tie cells, not two, so the plan's group area (90.7 um2) and length
       were wrong.
     - documentation
     - The gates are ordered so that two ties hold their 16 inputs and a
       third the flop's five. The plan gives the areas and lengths of the
       present groups (103.4 and 174.2 um2).
     - ``scripts/check_floorplan.py``, ``make floorplan-correlator``
     - The floorplan check's spare kinds row counts each group's ties
       against the fanout packing, at both levels, placed and routed.
   * - T2
     - Four figures of the section did not match the trial: the group area
       of 16 flop groups, the count of sg13g2_sdfrbpq_1 flops, the top's
       share and its 99% distance.
     - documentation
     - The figures are recomputed from trial t5 at the release's settings
       and from the whole run's records.
     - ``make floorplan-correlator``, ``make floorplan-refiner``
     - Both checks print the spare counts and the longest distances of
       every kind.
   * - T3
     - The plan gave a used spare flop the domain's synchronized reset, but
       2,317 of the correlator's 2,432 register bits and 4,949 of the top's
       5,748 have no reset and hold RESET_B high. A group had no tie-high to
       give.
     - error
     - Every group holds an sg13g2_tiehi. A used flop takes the domain's
       reset only where the RTL register has one, else the group's tie-high.
     - ``scripts/check_floorplan.py``, ``make xcheck-routed``
     - The spare kinds row requires the tie-high in every group. The reset
       check passes on both levels' routed netlists with the spares.
   * - T4
     - "The nearest leaf net" can break the eight-sink limit: at the top 385
       of 835 ``clk`` leaves drive eight sinks, and for 17 of 32 spare flops
       the nearest leaf is one of them.
     - documentation
     - The plan names the nearest leaf net that drives fewer than eight
       sinks, which lies within 89 um of every spare flop at the top.
     - ``refiner:electrical``
     - Sign-off's fanout limit fails a change that breaks it.
   * - T5
     - The plan said a change mends antenna faults by layer changes alone,
       but the top's own route in trial t4 needed 46 diodes beyond its 82
       jumpers, and a metal-only change may add no cell.
     - error
     - Every group holds an sg13g2_antennanp, tied low until a change
       needs it.
     - ``scripts/check_floorplan.py``, ``refiner:antenna``
     - The spare kinds row requires the diode in every group. Sign-off's
       antenna check judges any change.
   * - T6
     - The metal-only method named only the routed database, not the RTL
       patch nor the resynthesized reference, so a functional fix signed
       off against this release's netlist would fail equivalence.
     - error
     - The plan states the patch in ``eco/``, its synthesis as
       ``files.synth``, the mapping of the changed cones onto spares and
       the test change.
     - ``refiner:equiv``, ``correlator:equiv``
     - Sign-off's equivalence check compares a changed layout with the
       netlist that ``files.synth`` names.
   * - T7
     - The spares and the edge repair grow the top's cells 1.345 times from
       the netlist, against the strip rule's 1.31, so the routed strip is at
       56.7% and the rule, at the measured growth, would ask 1,583 um.
     - documentation
     - The plan states that the frozen outline replaces the rule for this
       release, with the figures.
     - ``make floorplan-refiner``
     - The floorplan check measures the top's utilization on the placed
       and routed layouts.
   * - T8
     - A full adder's sum takes two XOR or XNOR gates, and a group holds one,
       so a sum bit needs a second group 170 to 185 um away.
     - documentation
     - The plan says that a sum bit takes the XNOR2s of two groups. A
       second XNOR2 in every group would cost the correlator 232 um2 more,
       which its utilization window has no room for.
     - ``scripts/check_floorplan.py``
     - The spread row bounds the distance to the nearest spare of each kind.

Release 4.1 review
------------------

The reader had the requirements, the release 4.1 rule in the plan's section
Fitter, the whole section Spare cells with its subsection Release 4.1, the
interface, the patch in ``eco/multipath_off`` and the change's trial: release
4.0's routed top, the used-spare list, the touched nets, the spliced DEF, the
finish log with its antenna report, and the patched RTL's synthesis. No step
of the flow was run for the review. The figures come from those files, from an
evaluation of the flag's fan-in cone in both netlists over every input value,
and from a four-state simulation of the change's gates with the kit's cell
models. Five findings follow, two of them errors. The trial used a mux for
the gating, which U2 replaced by an inverter and an a21oi. The figures below
are the trial's where they concern the mux, and the built change's
(``make multipath-off-eco``) elsewhere.

Five cases showed no fault, and neither did the net count. A CONTROL write
during a fit changes only ``mp_threshold``, and both the RTL and the spares
read ``threshold_held``, which loads at ``fit_start`` alone. In the new case
the write back to 0 lands during the third fit, which keeps 0x40 and returns
its flag set (word 0 ending in 0xa4), and the fourth fit returns it clear
(0x85). A ``clk`` reset in mid-fit leaves ``threshold_held`` (0x40, say) and
the flag as they were, since neither has a reset, and returns CONTROL to 0. No
word leaves before the next ``fit_start``, which clears the flag in the RTL
and in the gates (hold term 0, and set term 0 with ``running`` low) and loads
CONTROL's value, so no result carries a flag set under the old threshold.

Over all 4,194,304 values of the flag's 22 inputs (``pc``, ``running``,
``fit_start``, ``test_flag``, ``direct``, ``echo_weak``, the flag itself and
``threshold_held``) the changed netlist gives exactly the patched RTL's next
state, ``fit_start`` together with the MULTIPATH step included, and so does
the patched synthesis, whose 5,748 register names are release 4.0's. The
changed netlist differs from release 4.0's in the four values where the step
would set the flag at threshold 0. No cell but the a21o (its B1) and the eight
spares changes a pin, so no other register's next state changes.

The flag's D keeps 2.966 ns of setup at the slow corner on its unchanged hold
term and 3.380 ns through the mux, and 0.283 ns of hold at the fast corner
(0.478 ns from ``threshold_held[6]``). Through the built change's inverter
and a21oi the figures are 3.106 ns and 0.481 ns. The top's worst slacks (0.025 ns of
setup, 0.317 and 0.072 ns of hold) are release 4.0's. The ``threshold_held``
nets gain 5.5 to 12.9 fF of wire at the slow corner and reach six sinks,
seven on bits 4 and 5, within the library's eight. The longest new net
(``multipath_off_any_0_1_3_5``, 287.6 um and 34.7 fF) gives its NAND2 an edge
of about 0.27 ns, and the set term's net keeps one sink and 15 fF.

The longest new net holds 57.5 um2 of metal, 238 times the NOR2 input that it
drives, but its driver's diffusion joins it at Metal5. The largest piece cut
off from its driver at any layer is 60.9 um of Metal4 on
``multipath_off_set``, 58 times the a21o's input against the kit's 200, and
the trial's antenna check found no violation. The spliced DEF and
``build/multipath_off/final.def`` differ from release 4.0's final DEF in
exactly 23 nets, the eight new ones and 15 whose connections change (24
in the built change, with nine new nets). No other
net's wires, no component and no special net differ, and every tie keeps four
to six loads.

.. list-table::
   :header-rows: 1
   :widths: 4 20 9 20 15 32

   * - #
     - failing case
     - severity
     - fix
     - tests
     - covered by
   * - U1
     - The patch adds the run ``multipath_off`` to the design's list, which
       then holds 13 runs. Sign-off allows a bench at most twelve, so the
       changed top's design check fails in every run (``fail bench/runs: 13
       runs (at most 12)``) although all 17 bench items pass.
     - error
     - The patched design keeps the locked bench's twelve runs. The new
       case runs in a bench of its own: as an ``[[extra_bench]]`` of the
       changed top's configuration, which counts for coverage and mutants
       outside a release, and in the simulator on both releases' RTL.
     - ``release-4.1``, ``refiner:bench``, ``make case-gates``
     - From release 5.0 the change is in the RTL, and the case runs as an
       extra bench of the top and in gate simulation through ``make
       case-gates``, which also shows a copy that expects the flag set
       failing there. At release 4.1 (commit b6ef6eb) the bench target ran sign-off's design and bench checks on the
       patched sources with the twelve locked runs. The case target runs
       the new case on both releases' RTL. The gates target runs it in
       sign-off's gate simulation, on the patched synthesis and the changed
       netlist, with a design whose bench holds the new case alone, and
       shows a copy that expects release 4.0's flag failing there.
   * - U2
     - ``threshold_held`` has no reset, so in four-state simulation it is
       unknown from power-up to the first ``fit_start``. At that edge the set
       term is a known 0, but the mux selects on the unknown zero flag
       between it and the unknown OR of bits 2, 4, 6 and 7. The flag loads X
       where the RTL and release 4.0's netlist load 0, and with the fitter
       disabled at the first fit the result leaves with word 0 bit 5
       unknown. In silicon the OR is 0 whenever it is selected, so only
       four-state checks see this.
     - error
     - The gating is an inverter of the set term and an a21oi with both A
       inputs on it and B1 on the zero flag, which gives 0 for a zero set
       term whatever the threshold holds. The change takes no tie, uses
       nine spares and touches 24 nets. The plan states the reason.
     - ``release-4.1``, ``refiner:gatesim``, ``make case-gates``
     - From release 5.0 synthesis maps the rule from the RTL, and gate
       simulation runs every bench run and the new case from random starts
       and from all ones. At release 4.1 (commit b6ef6eb) the cone target cut the flag's cone from the changed netlist and
       runs it in four-state simulation: a known 0 from an unknown
       threshold at the first fit, and the patched RTL's next state for
       every known input. A copy with the a21oi's A2 on the zero flag fails
       it. The floorplan check compares the used spares with their list.
       Not covered: no run of the whole top starts a fit from an unknown
       threshold, since the four-state check starts no fit.
   * - U3
     - The interface still gives word 0 bit 5 as an echo stronger than the
       threshold, and the fitter document as ``256 (Q2 >> s) > mp_threshold
       (Q1 >> s)``. Both hold for a strong echo at threshold 0. The
       testbench and model documents list twelve runs and no
       ``multipath_off``, and the patch changes no document.
     - documentation
     - The interface (below the word 0 table) and the fitter document's
       multipath rule state that a threshold of 0 clears the flag in every
       fit that starts with it, from release 4.1. The testbench document
       lists the new case.
     - ``release-4.1``, ``refiner:bench``
     - The bench's extra run of the new case checks the rule from release
       5.0. At release 4.1 the new case had to fail on release 4.0's RTL in word 0 bit 5 alone and
       pass on the patched RTL, which is the behaviour that the documents
       must state. No test reads the documents.
   * - U4
     - The plan says that the flag's new paths start at ``threshold_held``
       and ``test_flag``, with figures in ``runs/release-4.1.rst``, which
       does not exist. The mux carries the whole set term, so every path
       through the NOR3 (from ``pc``, ``running``, ``direct``,
       ``echo_weak`` and ``test_flag``) is new. The worst starts at
       ``u_fitter.pc[3]`` with 3.380 ns at the slow corner, and the finish
       log gives no slow-corner figure from ``threshold_held``.
     - documentation
     - The plan names every path into the new gates, from the MULTIPATH
       decode, ``test_flag``, ``dropped`` and ``threshold_held``, and the
       run record gives their slack at both corners.
     - ``release-4.1``, ``refiner:slack``, ``make flat-timing``
     - At release 4.1 sign-off timed every path of the changed top at both corners, and
       flat timing repeats it across both levels.
   * - U5
     - Three statements of the section do not match the trial.
       ``threshold_held[4]`` and ``[5]`` each drive both A inputs of an
       a21oi, so the eight nets gain ten pins, not one each. The frozen
       table also keeps ``clock_tree``, which the plan's list leaves out.
       Every group's tie-high is named as a cell (``spare_g07_02_c0``), not
       ``tieK``.
     - documentation
     - The plan states the ten pins, the five kept items and the tie-high's
       name (``c0``).
     - ``release-4.1``, ``make floorplan-refiner``
     - At release 4.1 the floorplan check compared every used spare's
       inputs and loads with the list, and the frozen check judged the kept
       items against release 4.0's final DEF.

Release 5.0 review
------------------

Release 5.0 runs ``clk`` at 6.667 ns. The plan's own review of the grade
reported five findings, G1 to G5 below, and a fresh reader then worked the
release's changes with the requirements. That reader had the commits of the
grade, ``constraints/budgets.tcl`` with the re-derived budgets, both SDCs, and
the trial's sign-off reports (run12, before the fixes below): the
correlator's and the top's timing, flat timing across both levels and the
hand-off check of the new views. No RTL changed for the grade, because every
path class that the plan reads at 6.667 ns met on the trial's layouts, so
the cases on new stations and new registers had nothing new to work. The
reader ran seven testbench runs at 6.667 ns in the testbench's simulator
(``backpressure``, ``reset_clk``, ``reset_ring``, ``single``, ``workload``,
``scheduler``, ``multipath_off``), which passed, and the latency probe.

Cases that held, with the trial's figures:

- Latency: broadcast 3 cycles for even and odd beats and surface return 3
  cycles at all four positions. In flat timing at the slow corner
  ``broadcast_in`` reached ``u_correlator_3`` at 3.350 ns against 4.5 ns and
  ``return_out`` left it at 3.230 ns against its output delay.
- Schedule: frames, deadlines and the epoch are counted in cycles. The
  workload's epoch was 132,823 cycles at 6.667 ns and 132,826 at 7.5 ns, within
  133,333. The testbench paces samples in ``clk`` cycles, so at 6.667 ns it
  feeds them faster in real time than 8.192 MS/s.
- Resets: ``reset_clk`` and ``reset_ring`` pass at 6.667 ns. Recovery kept
  +1.607 ns at the top and +3.231 ns in the correlator, removal at least
  +0.241 ns.
- Scan: flat shift timing kept +13.432 ns of setup and +0.042 ns of hold,
  and no path was left untimed.
- SRAMs: clock to DOUT at the slow corner is 5.126 to 5.568 ns over the three
  macros and their edges. The worst read at the top kept +0.378 ns with its
  register at the pins, and write setup (at most 0.97 ns) left about 4.4 ns
  against the early macro clock. Data-input hold kept +0.069 ns at the fast
  corner.
- Result port: ``result_queue`` loads word 1 only when word 0 is taken and
  pops a job only when word 1 is taken, so no word is lost or repeated under
  ``backpressure``. ``result_ready`` kept +0.669 ns against its 3.4 ns budget
  in the top's view, so no decoupling register is needed.

.. list-table::
   :header-rows: 1
   :widths: 4 20 9 20 15 32

   * - #
     - failing case
     - severity
     - fix
     - tests
     - covered by
   * - G1
     - The return slot's budget by the 7.5 ns method keeps 5.7 ns outside
       ``return_out`` (three feedthroughs at 1.2 ns, channels and clock
       hops), which leaves 6.667 - 0.225 - 5.7 = 0.742 ns inside against
       about 0.75 ns needed.
     - blocks closure
     - The budgets come from the measured hop: a return feedthrough bound of
       0.70 ns (slowest arc 0.423 ns in release 4.1's view) and an output
       delay re-derived in the plan's section "Port budgets" (see V2).
     - ``correlator:sdc``, ``make flat-timing``, ``make check-handoff``,
       ``release-5.0``
     - Sign-off holds the SDC to the partition's budgets, flat timing judges
       every budget row at all four positions, and the hand-off check reads
       the return arcs against the 0.70 ns bound.
   * - G2
     - The strip's sizing rule stops the top's floorplan once its netlist
       grows 229 um2 of cells past release 4.0's, with the strip fixed at
       1,560.48 um.
     - blocks the trial
     - The strip is set at 1,560.48 um for the grade (``SET_STRIP``), and
       the rule's figure and the strip's share go to ``outline.mk`` and the
       release record (see V3).
     - ``make floorplan-refiner``, ``refiner:placement``, ``release-5.0``
     - The floorplan check holds the outline, macros and pins, and sign-off
       judges placement and routing in the set strip.
   * - G3
     - The bench's period, the power run, the hand-off check's clocks and
       budgets, the crossings' bounds and the scan exceptions all said
       7.5 ns, so the hand-off check would pass release 4.1's views.
     - checks pass the wrong thing
     - ``constraints/budgets.tcl`` is the one source of the period and the
       correlator's budgets. The design files are written from it into
       ``build/designs``, and the SDCs, scan exceptions, flat timing and
       hand-off check read it.
     - ``handoff-6``, ``make check-handoff``, ``refiner:sdc``
     - The hand-off check failed on release 4.1's views with minimum periods
       of 7.17 and 7.03 ns against 6.67 ns (``handoff-6``), and passes on
       the views of the grade.
   * - G4
     - The fitter has 22 cycles of slack in its frame (``fit_done`` by cycle
       874 against 896) and a lane stage costs about 26, so a stage added
       for speed breaks the schedule.
     - breaks the schedule
     - No fitter change was needed: the fitter's paths met at 6.667 ns
       (plan, section "RTL freeze"). A fix that needs a cycle re-derives the
       frame schedule first.
     - ``refiner:slack``, ``workload``, ``make units``
     - Sign-off times the fitter at 6.667 ns, the workload measures the
       epoch, and the fitter's unit bench runs its schedule.
   * - G5
     - The top's registered outputs, at +0.581 and +0.762 ns at 7.5 ns, would
       miss 3.75 ns out by 0.25 and 0.07 ns at 6.667 ns.
     - blocks closure
     - None needed: the routed top kept +0.847 ns on its outputs in its
       view, since repair at 6.667 ns drove them harder.
     - ``refiner:slack``, ``make check-handoff``
     - Sign-off times every output against 3.75 ns, and the hand-off check
       reads the view's output arcs against the same budget.
   * - V1
     - The lane from ``scan_in`` to a ring_clk register of
       ``u_correlator_0``: the correlator's crossing bound (6.667 ns plus its
       1.298 ns mean arrival) leaves 1.167 ns inside after the 5.5 ns input
       delay, while the top's crossing bound (6.667 ns, no arrival) left the
       correlator 0.649 ns. A correlator whose lane takes 0.9 ns inside
       passes its own sign-off and fails the top's and flat timing.
     - checks pass the wrong thing
     - The top's bound for ``scan_in`` into ring_clk registers adds the top's
       mean clock arrival too, so both levels count one period from the
       same launch. The flow keeps its bound on the lanes to the first
       correlator at the period less 0.5 ns: a bound of the 5.5 ns budget
       from the top's arrival let the lane reach 5.560 ns in run13, and
       flat timing failed it.
     - ``refiner:exceptions``, ``make flat-timing``
     - Sign-off times the lane at each level against its bound, and flat
       timing judges the ``scan_in`` row at every position.
   * - V2
     - At its bounds the return slot's outside part is 3 x (0.70 + 0.05) +
       0.20 + 0.15 + 3 x (0.50 + 0.05) = 4.25 ns, over the 4.2 ns output
       delay first derived, which left out the clock hops' channels.
     - minor
     - The output delay is 4.3 ns, which leaves 2.14 ns inside, and the
       return feedthrough's bound is 4.3 + 0.7 = 5.0 ns in the SDC.
     - ``correlator:sdc``, ``make flat-timing``
     - Sign-off holds the SDC to 4.3 ns, and flat timing judges the real
       total at ``u_correlator_3``.
   * - V3
     - With the strip set, ``strip_outline.py`` no longer stops a netlist
       that the rule would give a wider strip (a netlist that needs
       1,600 um gets 1,560.48 um and exit 0).
     - checks pass the wrong thing
     - None in the script, because the grade sets the strip on purpose
       (G2). The rule's figure is printed in ``outline.mk`` and the release
       record. A strip that its netlist overfills shows as placement density,
       routing overflow and timing, which the flow and sign-off fail.
     - ``refiner:placement``, ``refiner:routing``, ``release-5.0``
     - Not covered: nothing fails on the rule's figure alone.
   * - V4
     - ``runs/handoff-6.rst`` said that ``result_ready`` is decoupled by a
       register stage in a plan section that does not exist; no stage was
       added.
     - documentation
     - The record now says that the grade's layouts met ``result_ready``
       without a stage and cites the plan's section "RTL freeze".
     - ``make check-handoff``
     - The hand-off check reads ``result_ready``'s arc against its budget.

The reader also found that the testbench fails ``single`` and ``backpressure``
in the four-state simulator, with bits 7 to 4 of a result word unknown while
``result_valid`` is high, at 7.5 ns and on release 4.1's RTL as well. Those
bits come from a fit that reads shape table entries which the cases never
write and multiplies them by zero, which four-state arithmetic makes unknown
(release 4.1 cleared both tables before its four-state run of the new case
for that reason). Sign-off's testbench and gate simulation run in two states
and pass. It is listed as open in the README.

The whole runs found two more faults of the flow's constraints, each closed
by a run (runs/release-5.0.rst, "Fixes after the trial"). Run13 failed flat
timing on the lane from ``scan_in`` into ``u_correlator_0`` (5.560 ns
against 5.5 ns), after V1's fix had also changed the top's flow bound on the
lanes; commit 7772a6f restored that bound, and ``make flat-timing`` passed
in run15. Run14 failed flat hold on the top's registered outputs
(-0.046 ns), because flat timing counts the top's port delays from the mean
clock arrival of every register of the flat layout, 0.27 ns later at the
fast corner than the top's own mean that sign-off uses; commit 53ce710 holds
the outputs 0.25 ns beyond their minimum in the flow, and run15 met flat
hold by +0.074 ns. The difference of references stays open: inputs are read
0.27 ns later in flat timing than in sign-off.

Release 5.1 review
------------------

Release 5.1 adds the stuck-at capture mode, counts flat timing's top ports
from the top's own mean clock arrival, and gives the testbench new checks
and two cases. A fresh reader took the requirements, the capture mode's
constraints at both levels, the crossing decision and the test procedure
(doc/plan.rst, "Stuck-at capture"), the flat reference change and the
testbench's diff, and worked five cases on the whole run run16 (commit
cd4faf5, the layouts of release 5.0) with timing sessions of its own and
Verilator runs of the bench at the later commit dcb1009. To time the edges
that both clocks share, it removed the capture mode's hold exceptions
between the clocks in a scratch copy of each SDC.

Cases that held:

- Crossings: at an edge that both clocks share, hold from ``clk`` to
  ``ring_clk`` keeps at least +0.42 ns at the top and +0.44 ns in the
  correlator. The misses from ``ring_clk`` to ``clk`` end on scan flops' D
  pins, which take their scan input at those edges, such as -0.12 ns at
  ``u_ring_bridge.request_sync.stage_first``. The ``ring_clk`` lockup
  latches feed only scan inputs, and every segment's end latch is on
  ``clk``, so the top's capture flops see one clock. Capture hold equals
  func's (+0.0787 ns top, +0.0111 ns correlator).
- Resets: in capture ``rst_n`` reaches 748 ``clk`` recovery checks and four
  correlator pins and ``ring_rst_n`` 51 ``ring_clk`` checks at the top (106
  and 9 in the correlator, with 5 gate enables that the open gates make
  moot), no D pin, and ``reset_sync`` passes the raw reset in test mode.
- Clock gates: SCE is 1 in capture on all 70 gates of the top and all 15 of
  the correlator, and ``test_mode`` reaches only those pins, the two reset
  muxes and the forwarded pin.
- Lanes into ``u_correlator_0``: in flat capture timing ``scan_in`` arrives
  at 16.451 ns (fast) and 17.152 ns (slow) against 22 ns, and at 0.164 and
  0.428 ns at the earliest against 0. Lanes 3 and 4, which start on
  ``ring_clk`` flops, keep 22.92 ns against their bound in flat timing and
  23.26 ns in sign-off. The flat reference means match sign-off's within
  0.15 ps.
- New checks: the ``ring_out_valid`` check is what doc/interface.rst states,
  the RTL passes all 15 runs at 6.667 and 7.5 ns, and a copy without the
  register's reset fails ``reset_ring_out`` at both periods and passes
  ``reset_ring`` and ``ring``. The period is exactly 6,667 ps, and at the
  first shared edge (212.0206 us) the simulator gives the values from before
  the edge. Every value that one clock thread hands to the other is written
  with a nonblocking assignment, apart from ``ring_next``, which only the
  watchdog message prints.

.. list-table::
   :header-rows: 1
   :widths: 4 20 9 20 15 32

   * - #
     - failing case
     - severity
     - fix
     - tests
     - covered by
   * - W1
     - The last load edge pulses both clocks, and the two shape SRAMs, which
       are not on a chain and run on ``clk``, sample address, data and
       enables that ``ring_clk`` registers launch on that edge:
       ``u_fitter.u_values.macro/A_DIN[23]`` from
       ``u_ring_bridge.frame[3][7]`` misses hold by 0.15 ns at the fast
       corner (30 pins of both macros miss). The next ``clk`` capture loads
       ``value_read`` and ``slope_read`` from their outputs. Shift mode
       leaves those ends out as holding nothing that shifting uses, and
       capture leaves out every crossing's hold, so no mode times them.
     - checks pass the wrong thing
     - The test procedure treats both shape SRAMs as unknown sources and
       masks ``value_read`` and ``slope_read`` after a ``clk`` capture
       (doc/plan.rst, "Stuck-at capture", and the integration notes,
       section Scan). The layout is unchanged. Blocking the macros' access
       in test mode, or timing and repairing these ends in shift, is left
       to a release that changes the layout.
     - ``release-5.1``
     - The record lists it as open. No pattern set is delivered, so no test
       applies the mask.
   * - W2
     - The procedure let a reset change at any time with both clocks low,
       but the bound assumes a whole tester cycle before the next pulse:
       recovery from ``rst_n`` to ``u_result_queue.word_one`` keeps
       33.704 ns of 40 ns at the slow corner, so a release 37 ns into a
       cycle misses recovery at the next pulse.
     - documentation
     - A reset changes at least one tester cycle (40 ns) before the next
       pulse of either clock, in the plan and the integration notes.
     - ``refiner:slack``, ``release-5.1``
     - Sign-off's capture mode times recovery against that cycle at both
       levels.

The testbench's writer also found, and doc/testbench.rst lists, that the
edges of ``clk`` and ``ring_clk`` still meet at 6.667 ns with the exact
period (every 6,667 ring cycles, first at 212.0206 us), which the bench makes
race-free rather than avoids, and that in the four-state simulator every run
that fits with tables partly written fails, not only ``single`` and
``backpressure``: eleven with result bits 7:4 unknown and ``fit_off`` with a
wrong known code phase. ``make bench-four-state`` lists all thirteen as
known misses, and ``full_tables`` and ``reset_ring_out`` pass.

Release 5.2 review
------------------

Release 5.2 mends four faults of the top at the ports: node 0's status and
effect under a ``clk`` reset, the shape SRAMs' pins under an assertion of
``rst_n``, the frame of a block's first pass, and the stopped flag. A fresh
reader took the interface, the plan's sections on frames, jobs, the code
generator and resets, and the changed RTL (``ring_bridge``, ``fitter``,
``reset_sync_clocked``, ``replica_generator``, ``scheduler``), worked the
cases below cycle by cycle and confirmed them with Verilator runs of its own.

Cases that held:

- Ring reset alone at every phase of a held write and of the store: the
  write is done or not and the frame is lost, the ``clk`` side never takes a
  stale request or a moved frame, nothing is stored twice with different
  data, and the ring never deadlocks.
- ``clk`` reset alone from the fifth byte to the end of the store, from one
  cycle to many ring cycles: a reset three ring cycles or more before the
  status byte gives 0x04 and leaves nothing behind, a later one 0x01 with
  the write done before it, and a shape word is stored once the reset ends.
  ``clk_awake`` can't rise more than about 20 ns after the request rises,
  against the 40 ns that node 0 waits before it trusts an asleep flag.
- A SHAPE_HI followed at once by a CONTROL write that enables the fitter: the
  CONTROL frame is collected only after the word is stored, so no fit and no
  z store meets the store.
- Crossings: every point where one domain samples the other is synchronized
  or qualified, and none is unlisted.
- Shape SRAM pins: no path runs from an asynchronously asserted reset to
  them, and a register on the clocked reset that captures an input changed
  by the assertion can't make a write outside entries 0 to 23 before the
  clocked reset clears it (the point flags are three registers from
  ``z_write``).
- Seek: every distance 0 to 1,022 from 28 start chips, 57,288 seeks, exact,
  positioned at most 31 edges after the target; the preload bit order and the
  fraction are right; the settle count covers the second slot's seek.
- The latest completion cycle 898 for blocks of two jobs in frames of either
  slot (48 of 48 cases), and the epoch bound of 133,120 cycles.

.. list-table::
   :header-rows: 1
   :widths: 4 20 9 20 15 32

   * - #
     - failing case
     - severity
     - fix
     - tests
     - covered by
   * - X1
     - A write whose fifth byte node 0 takes within one ``clk`` cycle after
       the synchronized ``clk`` reset ends is refused with status bit 2 and
       not done (22 of 22 trials with ``clk_rst_n`` rising 0.03 to 5.23 ns
       before that ring edge), while the interface said that writes outside
       reset are always done.
     - documentation
     - The interface says that the ``clk`` side counts as in reset until one
       ``clk`` cycle after its synchronized reset ends, and that such a write
       is refused and leaves nothing behind. The RTL keeps the request
       synchronizer's reset value of 1, which keeps a stale request from
       being taken.
     - ``tests/unit/ring``, ``reset_clk``
     - The ring unit bench accepts either outcome across the release and
       checks that a refused write leaves the reset value.
   * - X2
     - A reset that starts exactly on the ring edge two cycles before the
       status byte is sent reaches ``clk_awake`` after that edge, so the
       write returns 0x01 while the reset clears CONTROL, where the text
       said "at least two" cycles.
     - documentation
     - The interface and the integration notes say "more than two" cycles.
     - ``tests/unit/top_rules``
     - ``reset_hold`` requires status bit 2 from two cycles on, on a grid of
       7.9 ns that does not hit the edge itself.
   * - X3
     - ``stored`` and ``shape_write`` rose on the same edge. A clocked reset
       asserted on that edge cleared both a few hundred picoseconds later, so
       the macro took no write, while node 0 could sample the pulse on
       ``stored``, end the store and never repeat it: 0x01 and SHAPE_ADDR
       advanced with the entry unwritten.
     - breaks a stated rule
     - ``stored`` rises one edge after ``shape_write``, on the edge at which
       the macro takes the word, so a ``stored`` that node 0 can see always
       follows the write.
     - ``tests/unit/ring``, ``release-5.2``
     - Zero-delay simulation can't show the pulse, so the fix rests on the
       timeline, and the ring unit bench and ``reset_hold`` show that stores
       still complete.
   * - X4
     - The interface promised the next frame to any block complete by cycle
       898, but a block of one job has it only in slot A, so when the next
       frame is slot B's the first pass comes a frame later, and a full result
       queue delays it too.
     - documentation
     - The interface names both conditions and which slot takes which jobs.
     - ``tests/unit/top_rules``
     - ``first_frame`` and ``epoch`` measure the frames that the rule gives.
   * - X5
     - The crossing reasons of the held frame and of the store's copies left
       out the ring reset, which drops the request or ``store`` while the
       ``clk`` side can still act on it for two or three cycles.
     - documentation
     - Both reasons state that the copies have no reset and don't change for
       at least six ring cycles after a ring reset.
     - ``refiner:crossings``
     - Sign-off's crossing check reads the reasons with the waivers.
