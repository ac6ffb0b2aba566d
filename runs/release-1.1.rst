Release 1.1: the block exponent in result word 0
================================================

Release 1.1 returns the block exponent ``E`` of a job's last fit in result
word 0, bits 57:54, and 0 when no fit ran. It is a functional ECO on the
final top of release 1.0. The correlator, the floorplan, the pins and the
clock tree stay as signed off, and the frozen sources still build release
1.0, which passed its whole sign-off again in this work (see below).

The change
----------

The patch ``eco/exponent/change.patch`` changes a copy of the frozen sources:

- RTL: the fitter keeps ``fit_exponent``, cleared at ``fit_start`` and loaded
  from the front end's exponent register on the finish pulse of a fit that
  runs. Each of the result queue's four job entries holds its four bits, and
  word 0 sends them in bits 57:54. The front end passes out its exponent.
- Model: ``fit()`` returns the exponent it already computed, 0 when the
  fitter is disabled, and ``result_words()`` places it in word 0.
- Cases: the model rewrote ``results.txt`` of ten runs. ``fit_off`` now runs
  two fits and disables the fitter before both jobs' last fits, so that a
  disabled fit follows an enabled one (see the mutants below).
- Testbench: ``+cases=<folder>/`` names the cases' folder, the reserved bits
  of word 0 are 63:58, and the exponent must be 0 unless ``fitted`` is 1.
- Specification: the interface's word 0 table, the rule for ``E`` and for a
  disabled fitter, the fitter's result table, the testbench document and a
  section of the integration notes.

``E = max(0, bitlen(P) - 11)`` is at most 12, since ``P`` is an OR of 23-bit
magnitudes. The change was asked for with a range of 0 to 13. A surface value
stays below 2^17, so ``E`` is at most 6 in operation, and bit 57 is always 0.

The run
-------

``make signoff-exponent SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 33ba8a9 with an empty build folder, on 8 threads for the layout
(run exponent-2). It built release 1.0's correlator and top from the RTL,
signed the correlator off, applied the patch, ran the ECO, the ECO's
sign-off and release bars on the same database, and the project's own
checks. It took 101 minutes, and every step passed:

=============================================================================================== ======= ======
step                                                                                            seconds result
=============================================================================================== ======= ======
``make synth-correlator final-correlator abstract-correlator place-correlator scan-correlator``     152 pass
``signoff run signoff/correlator.toml``                                                            1629 pass
``make synth-refiner final-refiner``                                                                171 pass
``make exponent-source exponent-cases exponent-mutants``                                            424 pass
``make exponent-eco``                                                                                59 pass
``signoff run signoff/refiner_exponent.toml --record``                                             1738 pass
``signoff run signoff/refiner_exponent.toml --release --out .../release-refiner_exponent``         1720 pass
``make exponent-flat``                                                                               55 pass
``make exponent-worst-paths exponent-capture exponent-ir``                                            2 pass
``make exponent-scan exponent-xcheck exponent-latency``                                              16 pass
``make exponent-handoff exponent-check-handoff``                                                     79 pass
=============================================================================================== ======= ======

The verdict lines of the correlator, of the ECO's sign-off and of its
release::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS refiner_exponent: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS refiner_exponent: 32 passed; not applicable: rebuilt, faults

The project's own checks on the ECO's database::

    pass flat func slow: setup 0.244 ns (TNS 0.000), hold 0.188 ns (TNS 0.000)
    pass flat shift fast: setup 16.590 ns (TNS 0.000), hold 0.067 ns (TNS 0.000)
    pass budgets func fast: 21 of 21 rows met     (and in each other mode and corner)
    pass capture flops: 16 flops reach only 16 scan inputs and scan_out ports
    pass IR drop of both levels: 0.223% against 3.0%
    scan: 20 chains, longest 851 flops, 18398 checks, 0 errors
    xprop: 6702 edges checked, 0 unknown outputs
    512 even beats, 512 odd beats and 48 points at correlator 0   (netlists)
    62 passed, 0 failed                                            (hand-off)

The bench's 11 runs passed on the patched RTL (``bench``), and on the
patched netlist and the ECO's final netlist (``gatesim``, 22 items). The 19
mutants of the new logic (``make exponent-mutants``) were all caught, but
for bit 57 stuck at 0, which is equivalent since ``E`` never exceeds 6:
the two that touch the clear at ``fit_start`` and the ``fitted`` condition
survived until ``fit_off`` disabled a fit that followed an enabled one. The
sign-off command's own mutants passed their bars (``mutants``).

The first whole run, exponent-1, was ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of commit 7c53b98. Release 1.0's steps all passed as
before: both levels ended on SIGNOFF PASS (29 and 30 checks), with the same
flat timing, budgets and IR drop as signoff-2. Its ECO built the same
database as exponent-2, and the ECO's sign-off failed only ``frozen`` (see
below), so the run was stopped during the release bars.

The ECO
-------

``make exponent-eco`` synthesizes the patched RTL with the level's own
script (17 s) and then runs the ECO in two sessions of the router
(``eco/exponent/README.rst`` lists its steps). Its log::

    cones: 20 new registers, 4 changed, 73 cone cells, 53 sources, 48 buffers passed
    eco start: setup WNS -0.231 ns, TNS -0.45 ns at slow, hold WNS 0.304 ns at slow, 0.068 ns at fast, 0 slew, 0 capacitance, 0 fanout violations
    eco: 20 registers new, 4 changed, 113 cells added
    eco: 16 cells removed: _29239_ _29243_ _29247_ _29251_ _29238_ ...
    eco: leaf clkbuf_leaf_3__01703_ split by eco_exponent_clock_187
    ... 11 leaves split in all, for the four job clocks
    eco: round 0, 204 nets to route again
    eco round 0 routed: setup WNS -0.231 ns, TNS -0.45 ns at slow, hold WNS 0.303 ns at slow, 0.068 ns at fast, 0 slew, 0 capacitance, 6 fanout violations
    eco: round 1, 191 nets to route again
    eco round 1 routed: setup WNS -0.231 ns, TNS -0.45 ns at slow, hold WNS 0.304 ns at slow, 0.068 ns at fast, 0 slew, 0 capacitance, 0 fanout violations

The ECO times in the flow's own mode, where the 0.70 ns bound on the
broadcast's first hop already fails by 0.231 ns at the start; sign-off's
modes don't have that bound. Round 0 left six nets over the fanout limit of
8, the read pointer's two outputs and four start buffers' nets, which the
new cones joined where synthesis had buffered them; round 1's repair added
9 buffers. ``make exponent-eco`` took 59 s with the synthesis and the open
flow's report and GDS steps, which finish the ECO's database.

The steps that were tried on the way, on the databases of release 1.0, and
what each left:

======================================= ==============================================================
step                                    result
======================================= ==============================================================
cones with synthesis's buffers          122 cone cells, 48 of them buffers; buffers are now passed
                                        through and the start's repair buffers the new nets (73 cells)
new registers on their partner's clock  8 clock leaves over the fanout limit of 8, which repair
net                                     doesn't touch
nearest clock leaf with room            leaves up to 334 um away from their registers
nearest leaf with room within 40 um,    11 leaf drivers added beside the registers, no fanout
else a twin of the nearest leaf driver  violation, hold unchanged
judged against a slack of 0             the flow's 0.70 ns bound on the broadcast's first hop fails
                                        by 0.231 ns in the start too, so three rounds ran for nothing;
                                        the ECO now keeps every figure at the start's or better
new loads on the port net               ``result_ready`` reached logic without its buffer (an antenna
                                        diode on the port net hid it), failing ``electrical``; new
                                        loads now join the port buffer's output
names as the netlist gives them         the netlist writer read the brackets of new names as bus
                                        indices, and ``parasitics``, ``power`` and ``ir`` could not
                                        read the extraction; new names now carry the escapes
======================================= ==============================================================

Frozen check
------------

Against release 1.0's final top (``build/refiner/final.def``), keeping
ports, pins, pin order, outline, placement and clock tree:

================ ======= ========= ==============================================================
figure           value   goal      made of
================ ======= ========= ==============================================================
cells added      133     450 max   20 registers, 73 cone cells, 20 ties, 11 clock leaves,
                                   9 repair buffers
cells removed    16      400 max   the old logic of result_data[57:54]
cells resized    0       0         start cells are held
cells moved      0       0         start cells are locked
nets rerouted    319     500 max   the touched nets and the router's neighbours
================ ======= ========= ==============================================================

The goals were written from the description of the cones after the
script's first trials on a scratch folder, while the first ECO run of the
make target ran and before any figure of the frozen check had been seen.
They counted about two fill cells for each new cell, but the check counts
no fill, so the bounds on cells added and removed are loose. The clock tree
check allowed 31 changes: the 20 new sinks and the 11 leaf drivers.

Hand-off
--------

``make exponent-handoff`` wrote release 1.1's views into
``build/exponent/handoff``: the top's GDS, abstract LEF, Liberty at three
corners (a session each), netlist, SPEF of each corner and SDC of each mode
from the ECO's database, and release 1.0's correlator views beside them.
``make exponent-check-handoff`` read them back as for release 1.0: 62
passed, 0 failed. The top's LEF has the same 231 pins, and its Liberty view
the same minimum period of 7.16 ns at the slow corner. ``result_ready`` has
+1.256 ns of setup margin (+1.299 before), and no other port group moved by
more than 21 ps. The patched integration notes (section "Release 1.1") tell
the integrator what changed.

Before and after
----------------

Release 1.0's figures are those of signoff-2, which the first whole run of
this work (commit 7c53b98) repeated; release 1.1's come from the whole run
exponent-2. The correlator is release 1.0's database in both.

=================================== ======================= ======================= ==================
figure                              release 1.0             release 1.1             source
=================================== ======================= ======================= ==================
top setup, func, slow               +0.413 ns               +0.414 ns               sign-off, slack
top hold, fast                      +0.067 ns               +0.067 ns               sign-off, slack
correlator setup and hold           +0.086, +0.010 ns       the same database       sign-off, slack
flat setup, func, slow              +0.244 ns               +0.244 ns               flat timing
flat hold, fast, func and shift     +0.067 ns               +0.067 ns               flat timing
flat setup, shift, slow             +10.897 ns              +10.897 ns              flat timing
partition budgets, 4 positions      21 of 21 rows met       21 of 21 rows met       flat timing
static IR drop, top and sum         0.126%, 0.223%          0.126%, 0.223%          sign-off, ir
power on the workload               128.65 mW               128.68 mW               sign-off, power
epoch, 16 channels x 8 passes       132,826 cycles          132,826 cycles          bench ``workload``
wire length, top                    2,489,635 um            2,509,744 um            sign-off
longest scan chain                  839 flops               851 flops               chain list
scan shift test                     18,158 checks           18,398 checks, 0 errors ``make exponent-scan``
``result_ready`` setup, top's views +1.299 ns               +1.256 ns               check-handoff
hand-off read-back                  62 passed               62 passed               check-handoff
=================================== ======================= ======================= ==================

The worst paths of the top are those of release 1.0 (``make
exponent-worst-paths``); no path through the new logic is among the ten
worst of any mode and corner. The top's wire grew by 20 mm (0.8%) over
the 319 rerouted nets, which include the four job clocks' leaves and the
scan enables of the new registers. It was not broken down by net.

What failed or went unchecked
-----------------------------

- The first whole run of release 1.1, at commit 7c53b98, ended its sign-off
  on SIGNOFF FAIL with 30 checks passing: the frozen exceptions still named
  fill, which the check doesn't count, and left out the 16 removed cells. The
  corrected list had passed on the development build but had not been
  committed. Commit 33ba8a9 commits it, and the run above started again from
  a fresh clone. Its layout steps gave the same databases.
- ``rtl`` passes, but 16 of 19,757 compare points rest on 20,000 random
  cycles (``u_fitter.u_front.metric``), as in release 1.0.
- The mutant with bit 57 stuck at 0 is equivalent by the bound on ``E``
  above. That bound is argued from the design, not proved.
- The scan shift test runs on the ECO's final netlist, clock tree included,
  since the ECO has no placed netlist. Release 1.0's runs on the placed one.
- The latency probe on the netlists times 48 of its 72 points, as in
  release 1.0.
- The cones duplicate the read pointer's decode rather than reuse the
  start's, and each new register has a tie of its own, so the ECO adds more
  cells than a change by hand would.
- The top's power and IR drop take the correlators from their views, and
  the kit's extra DRC rules and density were not run at the top, as in
  release 1.0.
- The integration notes in the patch and this record were written after the
  run; the patch's RTL, model, cases and testbench are those of the run.

Release 1.1 is commit 3bb562e, the one that adds this record. The
repository carries no tag for it.
