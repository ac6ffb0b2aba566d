Layout runs
===========

Runs that decided something about the layout, on the real netlists at
TAPS = 24, each on 8 threads. Every run has a record of its own in this
folder. Slack is at the slow corner with 5% derates and 225 ps of setup
uncertainty: by placement estimates and ideal clocks at placement, and after
routing from extracted parasitics. From correlator-10 and refiner-4 on, the
ECO's figures come from sign-off's extraction, with its corner factors of
1.12 and 0.88 on capacitance.

=============== ============ ======= ======= ====== ========= ========= ========= ========= ======= ======================================
run             level        cells   area    util.  WNS ns    TNS ns    hold ns   overflow  DRC     stage, decided
                                     um2                                fast
=============== ============ ======= ======= ====== ========= ========= ========= ========= ======= ======================================
correlator-1    correlator   21,011  --      50.5%  -1.00     -34.66    --        --        --      tree: growth 1.22, outline 779.52 um
correlator-2    correlator   20,733  --      54.9%  -1.21     -9.05     --        --        --      place: feedthrough buffers at pins
correlator-3    correlator   --      --      --     0.00      0.00      --        --        --      place: setup repair at placement
correlator-4    correlator   --      --      --     -0.91     -5.28     --        --        --      place: no corridor blockage
correlator-5    correlator   --      --      --     -0.26     -11.33    --        0         --      route: tree root behind a pin buffer
correlator-6    correlator   21,493  356,300 56.4%  -0.25     -11.02    +0.06     0         0       route: routed, GDS and abstract
correlator-7    correlator   21,252  --      55.7%  -2.38     -34.76    --        0         --      route: scan stitched in the flow
correlator-8    correlator   21,252  --      55.7%  -2.27     -7.17     --        0         --      route: shift paths out of setup
correlator-9    correlator   21,252  350,600 55.7%  +0.02     0.00      +0.06     0         0       ECO: routed with scan and views
correlator-10   correlator   21,475  355,947 56.3%  +0.06     0.00      +0.015    0         0       ECO: port buffers, sign-off's RC
correlator-11   correlator   21,272  353,289 56.0%  +0.086    0.00      +0.010    0         0       whole run: scan_in budget, early driver
refiner-1       refiner      39,536  --      55.4%  -0.58     -0.58     --        --        --      place: strip sized from netlist
refiner-2       refiner      38,709  --      55.6%  +0.05     0.00      --        --        --      place: with the routed views
refiner-3       refiner      35,567  635,700 56.0%  +0.87     0.00      +0.09     0         0       route: top routed, merged GDS
refiner-4       refiner      35,529  --      55.8%  +0.82     0.00      +0.06     0         0       ECO: reduced fitter, port buffers
refiner-5       refiner      36,210  636,312 54.1%  +0.413    0.00      +0.067    0         0       whole run: chain ends, lanes, first hop
exponent-1      refiner      36,327  638,455 --     +0.414    0.00      +0.067    0         0       ECO of release 1.1: frozen list wrong
exponent-2      refiner      36,327  638,455 --     +0.414    0.00      +0.067    0         0       ECO of release 1.1: signed off
folded-1        correlator   --      --      --     +0.086    0.00      +0.010    --        --      release 2.0: 1.1 folded, rebuilt
folded-1        refiner      --      --      --     +0.210    0.00      +0.085    --        --      release 2.0: 1.1 folded, rebuilt
run5-corr       correlator   20,422  327,623 51.7%  +0.099    0.00      +0.014    --        0       release 2.0: gates, ECO window aim
run5-top        refiner      35,194  630,139 54.1%  +0.405    0.00      +0.052    --        0       release 2.0: port buffers first
run7-corr       correlator   20,439  327,055 54.1%  +0.100    0.00      +0.010    0         0       release 3.0: 740.16 um, 55.9% routed
run7-top        refiner      35,613  633,422 54.2%  +0.130    0.00      +0.086    0         0       release 3.0: 4,671.84 um outline
run8-corr       correlator   20,690  330,526 54.6%  +0.079    0.00      +0.011    0         0       release 4.0: spares; flat 1.37 ns
run8-top        refiner      37,039  648,463 54.9%  +0.542    0.00      +0.079    0         0       release 4.0: edges 0.75 ns, ECO 0.45
run9-corr       correlator   20,693  331,288 54.8%  +0.066    0.00      +0.017    0         0       release 4.0: broadcast width driver
run9-top        refiner      36,789  647,463 55.0%  +0.545    0.00      +0.071    0         0       release 4.0: signed off
run10-top       refiner      36,789  647,463 --     +0.545    0.00      +0.071    0         0       release 4.1: metal-only change
run11-top       refiner      36,789  647,463 --     +0.545    0.00      +0.071    0         0       release 4.1: signed off
run12-corr      correlator   --      331,837 --     +0.029    0.00      +0.007    --        --      release 5.0 trial, 6.667 ns
run12-top       refiner      --      --      --     +0.378    0.00      +0.041    --        --      release 5.0 trial, 6.667 ns
run13-corr      correlator   20,524  333,209 54.9%  +0.052    0.00      +0.011    0         0       release 5.0: signed off, as run15
run13-top       refiner      --      648,579 --     --        --        --        --        0       signed off, flat lane 5.560 ns
run14-top       refiner      --      648,907 --     +0.225    0.00      +0.082    --        0       signed off, flat hold -0.046 ns
run15-corr      correlator   20,524  333,209 54.9%  +0.052    0.00      +0.011    0         0       release 5.0: signed off
run15-top       refiner      36,907  650,354 55.0%  +0.404    0.00      +0.079    433       0       release 5.0: signed off
run16-corr      correlator   20,524  333,209 54.9%  +0.052    0.00      +0.011    0         0       release 5.1 trial: capture, as run15
run16-top       refiner      36,907  650,354 55.0%  +0.404    0.00      +0.079    433       0       release 5.1 trial: capture, as run15
run17-corr      correlator   20,524  333,209 54.9%  +0.052    0.00      +0.011    0         0       release 5.1: signed off, as run15
run17-top       refiner      36,907  650,354 55.0%  +0.404    0.00      +0.079    433       0       release 5.1: signed off, as run15
run18-corr      correlator   20,524  333,209 54.9%  +0.052    0.00      +0.011    0         0       release 5.1 rebuilt, as run15
run18-top       refiner      36,907  650,354 55.0%  +0.404    0.00      +0.079    433       0       release 5.1 rebuilt, as run15
run19-corr      correlator   20,524  333,209 54.9%  +0.052    0.00      +0.011    0         0       release 5.2: signed off, as run15
run19-top       refiner      37,418  657,718 55.2%  +0.233    0.00      +0.069    420       0       release 5.2: signed off, top rebuilt
=============== ============ ======= ======= ====== ========= ========= ========= ========= ======= ======================================

Utilization is (cells + macros) / core as the floorplan check computes it,
fill excluded; at the top the correlator instances count as neither. Runs 2
and 3 are recorded together, as are refiner runs 1 and 2 and correlator runs 7
and 8. From correlator-3 to correlator-6, every failing endpoint is a
``broadcast_out`` bound (see correlator-6). In runs 7 and 8 they are shift
paths at the functional clock, and correlator-9 ends after an ECO on the
routed database. Refiner-3 gathers the first five routed runs of the top, and
its figures are those of the last. Correlator-10 and refiner-4 mend the port
buffers and the broadcast margin that the second sign-off found.

Correlator-11 and refiner-5 are the layouts that the whole sign-off run
signoff-2 built from a clean checkout. Their figures are sign-off's, and the
top's utilization is the floorplan check's at placement.

Exponent-1 and exponent-2 are the functional ECO of release 1.1 on
refiner-5's database, in two whole runs from a clean checkout
(runs/release-1.1.rst). Their cells are refiner-5's with the 133 that the
ECO adds and the 16 that it removes. Release 1.1 stays at commit 3bb562e,
which holds that ECO; later commits fold its change into the sources and
build both levels again.

Folded-1 and run5 are whole runs of ``make signoff`` from a clean checkout
for release 2.0, at commits a4c8664 and e40ffbc; their figures are
sign-off's. Runs run3 and run4 between them are described in
runs/release-2.0.rst, with folded-1's cells and utilization, which were
counted there by sign-off rather than by the floorplan check. Their overflow
was not read. Run6, the whole run that signed release 2.0 off at commit
46a6327, built the same DEF as run5 at both levels, so it has no rows of
its own.

Run7 is the whole run of release 3.0 at commit 1d1c95c, in the narrower
outlines; its figures are sign-off's, its utilization the floorplan check's
at placement (55.9% for the routed correlator), and its record
runs/release-3.0.rst. A trial at the same settings before the commit built
the same layouts.

Sign-off runs are recorded in ``signoff-correlator-1`` to ``-3``,
``signoff-refiner-1``, the whole run ``signoff-2`` and ``release-1.0``, flat
timing in ``flat-1`` and ``flat-2``, and the hand-off views in ``handoff-1``
and ``handoff-2``. Their figures come from the sign-off command's own
extraction. Overflow counts gcell edges over the
real tracks after global route, and DRC the router's violations, except in
the sign-off records, where it is the kit's deck.

Run8 and run9 are the whole runs of release 4.0, with spare cells at both
levels (runs/release-4.0.rst). Run8 passed both sign-offs but its broadcast
feedthroughs took 1.310 and 1.368 ns in place, and run9 is the release. The
trials between them, in scratch clones, are listed in that record with their
utilization and broadcast figures.

Run12 is the trial of release 5.0 at 6.667 ns, in the working tree, and
run13 to run15 its whole runs in fresh clones at commits f564e26, 7772a6f
and 53ce710 (runs/release-5.0.rst); run15 is the release. The correlator
came out the same in run13, run14 and run15, so run14 has a top row only.
Run13's top figures other than its cell area were not kept, and the trial's
correlator row is its first routed layout after the repeater fix. From
run15 the overflow column gives the global router's gcell edges short of
tracks. Rebuilt at commit b6ef6eb, run11's layouts give 0 (correlator) and
3,265 (top) on that measure, where the rows above read 0 by the measure of
their own records.

Run16 and run17 are the whole runs of release 5.1 in fresh clones at commits
cd4faf5 and dcb1009 (runs/release-5.1.rst); run17 is the release. Neither
changed a flow setting, and both built run15's DEF at both levels, so their
layout figures are run15's.

Run18 and run19 are whole runs in fresh clones at commits 373303d and b57e104
(runs/release-5.2.rst); run19 is release 5.2. Run18 rebuilt release 5.1 and
gave run15's DEF at both levels. Run19 changed the top's RTL and no flow
setting, so its correlator is run15's again and its top was laid out anew.
Run20, a whole run at b3db6da after a change to an RTL comment, built
run19's DEF at both levels and has no row.

Run10 and run11 are the whole runs of release 4.1, at commits 0be183b and
b6ef6eb (runs/release-4.1.rst), and run11 is the release. Each built release
4.0's two levels again, with the same DEF as run9 at both, and then the
metal-only change on the top, whose row each has. Both built the same
changed DEF, and run11 adds the new case's gate simulation and the flag's
cone from X to the steps. The change adds no cell and reroutes 24 nets,
and its utilization was not measured again, since no cell moved.
