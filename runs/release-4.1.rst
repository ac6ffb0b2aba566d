Release 4.1: a zero multipath threshold turns the flag off, run run11
====================================================================

Release 4.1 is a metal-only change on release 4.0's top. A CONTROL
multipath threshold of 0 now clears the multipath flag (word 0, bit 5) of
every result whose last fit ran with it. The RTL change is one line of
``rtl/fitter.sv``, kept with the model's change and the new case
``multipath_off`` as a patch in ``eco/multipath_off``. The layout change
reconnects nine spare gates of the top's strip on release 4.0's final
routed database and reroutes the 24 nets that it touches. The whole run
run11 was made at commit b6ef6eb.

Run11
-----

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit b6ef6eb
with an empty build folder, in 3,041 s. It built release 4.0's two levels
with their sign-off, then the change with its own sign-off and checks. The
verdict lines::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS refiner: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS refiner_multipath_off: 31 passed; not applicable: rebuilt, faults, record
    0 sign-off steps failed

Release 4.0's final DEF of both levels and its sign-off figures came out
byte for byte as in run9. Run10, the first whole run of release 4.1 at
commit 0be183b, built the same DEF, GDS comparison and used-spare list and
passed every step (3,303 s), before the new case's gate simulation and the
flag's cone from X joined the steps. The release run took the changed top's databases
in a folder of its own::

    signoff run signoff/refiner_multipath_off.toml --release --out build/signoff/release-refiner_multipath_off
    PASS  mutants      2 of 2 items passed, 474 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS refiner_multipath_off: 32 passed; not applicable: rebuilt, faults

Mutants were drawn from the patched RTL. The release run caught 27 of 30
(90.0%, 3 proved equivalent, 1 set aside) and 19 of 20 in control logic
(95.0%), against bars of 85% and 70%. The survivors are release 4.0's (0,
22, 23 and control 102, doc/testbench.rst), and no mutant fell on the
changed line.

The change's steps of run11, with their times:

============================================================================ =======
step                                                                          time
============================================================================ =======
patched copy, cases against the patched model, new case on both RTLs,         40 s
fitter unit bench on the patched RTL
synthesis of the patched RTL, the change, equivalence with the patched RTL,   53 s
the flag's cone from X
used spares, their faulty copies, masks and the masks' faulty copies          200 s
sign-off of the changed top                                                   762 s
the new case in gate simulation, and its copy with release 4.0's flag         90 s
flat timing                                                                   28 s
capture flops, summed IR drop                                                 1 s
scan shift, four-state reset check, latency probes                            6 s
============================================================================ =======

The change's own checks passed in the same run:

- The new case fails on release 4.0's RTL at result word 1 of its first
  fit, ``00ffd92e009b29a2`` against ``00ffd92e009b2982``, bit 5 of word 0
  alone, and passes on the patched RTL. The patched model writes the
  patched cases, and the 13 locked cases, the fitter's vectors included,
  come out byte for byte unchanged. The fitter unit bench passes 28 of 28
  on the patched RTL.
- In sign-off's gate simulation (``make multipath-off-case-gates``), the new
  case passes on the patched synthesis and on the changed netlist from
  three random starts and from all ones. A copy that expects release 4.0's
  flag in the first result fails on both (``BENCH FAIL result word 1 is
  00ffd92e009b2982, expected 00ffd92e009b29a2``).
- The flag's cone, cut from the changed netlist (nine spares and the a21o),
  loads a known 0 in four-state simulation from an unknown threshold with
  the set term at 0, and gives the patched RTL's next state for all 2,048
  known inputs (``make multipath-off-cone``: 2049 passed, 0 failed). A copy
  with the gating a21oi's A2 on the zero flag fails, with X at the first
  fit.
- The changed routed netlist, chains and spares included, is proved equal
  to the patched RTL by the equivalence checker (``make
  multipath-off-equiv``: EQUIVALENT, exit 0). Sign-off's own equivalence
  check proves all 5,748 registers against the patched synthesis, and its
  rtl check 5,725 of 5,739 against the patched RTL, 14 compare points of
  the fitter's front end resting on random cycles as in release 4.0.
- The scan shift test through all 20 chains (16,879 checks, no error), the
  four-state reset check on the changed netlist (6,702 edges, no unknown
  output), the latency probes on the patched RTL and the changed netlist,
  the capture flops (16) and the summed IR drop (0.136% against 3%).
- Flat timing with the partition budgets at all four positions: 21 of 21
  rows in func and shift at both corners.
- The floorplan check on the changed DEF with the used-spare list (43 rows
  passed), and its faulty copies, each caught by its row: a used spare
  missing from the list (``spare outputs open``) and a used spare moved by
  three sites (``used spares``), beside release 4.0's ten.
- The mask comparison (below), and its faulty copies: a shape of
  sg13g2_inv_1 moved on Activ fails it, a Metal3 shape passes with Metal3
  listed, and unreadable or mismatched files fail it.

``make handoff check-handoff`` at commit b6ef6eb, on run11's databases,
writes and checks both release 4.0's views and the changed top's
(``build/multipath_off/handoff``): 68 checks passed and none failed for
each. Its LEF is release 4.0's, and the check compares its outline and pins
with release 3.0's tables and the GDS labels and netlist ports of the
changed top.

CI (``.ci/run`` with an empty HOME in a fresh clone) passed 20 of 20 steps
at commit b6ef6eb in 522 s (and at 0be183b and ca99b50 before it). Its release 4.1
steps apply the patch, check the patched cases, run the changed top's lock,
design and bench checks and the new case on both RTLs.

The change
----------

Only ``u_fitter.fit_multipath`` changes its next state. Its D comes from an
a21o of a hold term and a set term (B1), and the set term from a NOR3 of
``test_flag``, ``dropped`` and the MULTIPATH decode. The change gates the
set term with the OR of ``threshold_held``, on spares that the stage finds
by prefix and master, nearest to the registers and to the a21o:

=================== ================ ===================== ==================================
spare               kind             place, um             function
=================== ================ ===================== ==================================
spare_g07_02_c4     sg13g2_nor2_1    1,063.68 / 362.88     zero of threshold bits 7 and 6
spare_g07_02_c7     sg13g2_a21oi_1   1,071.36 / 362.88     zero of bits 4 and 2
spare_g07_02_c3     sg13g2_nand2_1   1,061.76 / 362.88     bits 2, 4, 6, 7 not all zero
spare_g08_02_c4     sg13g2_nor2_1    1,196.16 / 362.88     zero of bits 3 and 0
spare_g08_02_c7     sg13g2_a21oi_1   1,203.84 / 362.88     zero of bits 5 and 1
spare_g08_02_c3     sg13g2_nand2_1   1,194.24 / 362.88     bits 0, 1, 3, 5 not all zero
spare_g07_03_c4     sg13g2_nor2_1    1,054.56 / 506.52     threshold is zero
spare_g07_03_c1     sg13g2_inv_1     1,049.76 / 506.52     set term inverted
spare_g07_03_c7     sg13g2_a21oi_1   1,062.24 / 506.52     set term while the threshold is not 0
=================== ================ ===================== ==================================

``runs/refiner_change.png`` draws the top's strip from the changed DEF, with
the used spares in red, the other spares in orange and the touched nets in
blue, and ``runs/refiner_change_detail.png`` the change alone
(``make multipath-off-picture``).

The 24 touched nets are ``u_fitter.threshold_held[7:0]``, the set term's net
``_22760_``, the nine new nets ``multipath_off_*`` and the six tie nets of
groups g07_02, g08_02 and g07_03. No tie was taken by the change.

The route runs in a session of its own, read from the patched DEF. Every
net whose wire lies within 60 um of the change (5,087 nets, 101,053 shapes)
becomes a special net with its wires as fixed shapes, the other wires are
left out of that session, and only the 24 touched nets are routed, globally
on 2,613 um and then in detail with no violation left. The routed nets are
spliced into the patched DEF, which then differs from release 4.0's final
DEF in those 24 nets alone. The stage takes 28 s.

The frozen check, against release 4.0's final DEF::

    pass base_layers: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    pass layer/TopVia1: 0 changes
    pass layer/TopMetal1: 0 changes
    pass layer/TopVia2: 0 changes
    pass layer/TopMetal2: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

The flag's new paths, from the stage's timing with sign-off's extraction::

    u_fitter.pc[3] ... _44030_ (nor3) spare_g07_03_c1 spare_g07_03_c7 _44031_ (a21o)
      to u_fitter.fit_multipath D, slow    3.106   slack (MET)
    u_fitter.threshold_held[6] spare_g07_02_c4 spare_g07_02_c3 spare_g07_03_c4 spare_g07_03_c7 _44031_
      to u_fitter.fit_multipath D, fast    0.481   slack (MET)

Masks
-----

``make masks`` compares release 4.0's and 4.1's top GDS layer by layer::

    layer           gds   shapes  removed  added  cells
    Metal1.drawing  8/0      382      182    200  refiner
    Metal2.drawing  10/0    1034      428    606  refiner
    Via1.drawing    19/0     382      182    200  refiner
    Via2.drawing    29/0     326      130    196  refiner
    Metal3.drawing  30/0     683      224    459  refiner
    Via3.drawing    49/0     164       26    138  refiner
    Metal4.drawing  50/0     413       39    374  refiner
    Via4.drawing    66/0     150        4    146  refiner
    Metal5.drawing  67/0     197        5    192  refiner
    PASS 9 differing layers are allowed to change

Nine masks must be made again, Metal1 to Metal5 and Via1 to Via4. Every base
layer and the grid's TopVia1, TopMetal1, TopVia2 and TopMetal2 are release
4.0's (doc/integration.rst, section "Release 4.1").

Before and after
----------------

=============================== ================ ================
figure                          run9 (4.0)       run11 (4.1)
=============================== ================ ================
top setup, slow                 +0.545 ns        +0.545 ns
top hold, fast                  +0.071 ns        +0.071 ns
flat func setup, slow           +0.422 ns        +0.422 ns
flat func hold, fast            +0.071 ns        +0.071 ns
flat broadcast minimum at       +0.066 ns        +0.066 ns
``u_correlator_0``
partition budget rows met       21 of 21         21 of 21
power on the workload, typical  74.265 mW        74.266 mW
static IR drop, top             0.067%           0.067%
DRC, router violations          0, 0             0, 0
antenna, nets over the rule     0                0
wire length                     2,664,688 um     2,665,834 um
vias                            282,140          282,309
=============================== ================ ================

Setup and hold moved by less than 0.1 ps, and the ``ring_clk`` arrivals by
1.5 ps, from the coupling of the new wires.

Review and what changed on the way
----------------------------------

The change's review (doc/design_review.rst, U1 to U5) worked the cases on a
trial that gated the set term with a mux. Two findings were errors:

- Sign-off allows a bench twelve runs, and the locked bench has twelve, so
  the new case as a thirteenth run failed the design check. It runs in a
  bench of its own instead.
- ``threshold_held`` has no reset, and a mux selecting on its unknown zero
  flag loaded X into the flag at the first fit after power-up in
  four-state simulation, where the RTL loads 0. The inverter and a21oi
  give 0 for a zero set term whatever the threshold holds, and take no tie.

What failed or went unchecked
-----------------------------

- The new case is no run of the changed top's sign-off bench, which allows
  twelve runs and the locked bench has twelve. Its gate simulation runs in
  a sign-off run of its own (``--only gatesim``, verdict PARTIAL), and its
  release run counts it neither for coverage nor for mutants. The locked
  fitter case runs on the patched RTL only, since its bench is a unit bench.
- The first fit from an unknown threshold is simulated on the flag's cone
  alone. No run of the whole top starts a fit from X, since the four-state
  check starts none.
- Shown once by hand and not in make: the equivalence checker on release
  4.0's routed netlist against the patched RTL ended without an answer
  after 849 s (exit 2), which fails but gives no trace.
- The testbench writes only thresholds of 0 and 0x40 (1/4), so a fault on
  another threshold bit would pass every run. Equivalence compares the
  netlist bit by bit, and no sign-off mutant fell on the changed line.
- The kit's stricter antenna deck and extra DRC rules were not run on the
  top. Sign-off's antenna check passed, and the review found a worst
  ratio of 58 on the new nets against 200.
- The mask comparison counts drawn shapes, so a shape that is split or
  moved between cells would count although the mask is unchanged. It can
  over-report, never under-report.
- As in release 4.0: the broadcast feedthrough's setup window (+0.066 ns
  against +0.100 ns), the strip at 56.7%, the mutant survivors, compare
  points on random cycles and no capture mode for scan.
