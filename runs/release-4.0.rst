Release 4.0: spare cells and two margins, run run9
==================================================

Release 4.0 makes a new base of both levels with spare cells, so that a fault
found after tape-out can be mended by a change to the metal layers alone, and
wins back the top's setup margin and the correlator's return feedthrough
that release 3.0 gave away. The RTL, testbench, cases, limits and outlines
are release 3.0's. The whole run run9 was made at commit 812c0eb.

Run9
----

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 812c0eb
with an empty build folder, in 1,813 s of steps. The verdict lines::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS refiner: 30 passed; not applicable: frozen, rebuilt, faults, record
    0 sign-off steps failed

The release runs took the same databases, each with its own folder::

    signoff run signoff/correlator.toml --release --out build/signoff/release-correlator
    PASS  mutants      2 of 2 items passed, 165 s
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/refiner.toml --release --out build/signoff/release-refiner
    PASS  mutants      2 of 2 items passed, 412 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS refiner: 31 passed; not applicable: frozen, rebuilt, faults

Mutant scores at the release runs, against bars of 85% and 70%: the
correlator 26 of 30 (86.7%) and 20 of 20 in control logic, the top 27 of 30 (90.0%, 3 proved equivalent, 1 set aside) and 19 of 20
(95.0%).
The survivors are release 3.0's.

Run9's checks of its own passed in the same run:

- the scan shift test through every chain, with the spares in the placed
  netlists;
- the four-state reset check on the RTL and on both levels' routed netlists
  (``make xcheck-routed``, 6,702 edges, no unknown output);
- equivalence of both placed netlists, chains and spares included, with the
  RTL (``make equiv-placed-correlator``, ``make equiv-placed-refiner``);
- the latency probes and the unit benches;
- the floorplan checks of both levels, placed and routed, with their spare
  and repeater rows, and the fault demonstrations on both routed layouts
  (``make floorplan-faults-correlator``, ``make floorplan-faults-refiner``:
  every faulty copy caught by its row);
- flat timing with the partition budgets at all four positions (21 of 21
  rows in every mode and corner);
- the capture flops and the summed IR drop (0.136% against 3%).

``make handoff check-handoff`` on run9's databases passed 68 checks and
failed none. Each LEF's outline and pins equal release 3.0's tables, the pins
keep release 1.0's layers and rows, and each netlist carries every spare with
logic (194 in the correlator, 731 at the top).

CI (``.ci/run`` with an empty HOME in a fresh clone) passed 16 of 16 steps at
commit 812c0eb in 477 s.

Spares
------

================================== ================ ==================
figure                             correlator       top
================================== ================ ==================
groups, flops                      16, 9            61, 30
spare area                         2,292 um2        8,432 um2
share of the level's cells         0.69%            1.30%
longest to a gate of each kind     220 um           459 um
longest to a flop                  365 um           561 um
================================== ================ ==================

Every group holds two sg13g2_inv_1 and one each of sg13g2_nand2_1,
sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_xnor2_1, sg13g2_mux2_1, sg13g2_buf_2,
sg13g2_tiehi and sg13g2_antennanp, every other group an sg13g2_sdfrbpq_1,
with two or three sg13g2_tielo. Distances are the floorplan check's on the
routed layouts, Manhattan from each logic cell's centre (at the top, the
strip's cells only). The pictures mark the spares in red:
``runs/correlator_spares.png`` and ``runs/refiner_spares.png``.

Before and after
----------------

Before is run7 (release 3.0, commit 1d1c95c), after is run9. Setup is at the
slow corner, hold at the fast corner, power on the workload at the typical
corner, all from the sign-off reports. Utilization is the floorplan check's,
(cells + macros) / core with fill excluded; at the top the four instances
count as neither. The broadcast window is the worst setup and hold of the
``broadcast_out`` ends in the correlator's sign-off reports. The return arc
is the slowest ``return_in`` to ``return_out`` delay at the slow corner,
timed on the ECO's final database with sign-off's extraction. Overflow
counts gcell edges over the real tracks after global route.

=============================== ============ ============ ============== ==============
figure                          correlator   correlator   top            top
                                run7         run9         run7           run9
=============================== ============ ============ ============== ==============
die area, um2 (limit)           850,533      850,533      5,421,483      5,421,483
                                (855,000)                 (5,450,000)
utilization, routed             55.9%        56.4%        56.0%          56.7%
utilization, placed             54.1%        54.8%        54.2%          55.0%
cell area, um2                  327,055      331,288      633,422        647,463
of which spares, um2            --           2,292        --             8,432
logic cells                     16,958       16,958       25,401         25,434
power, mW (goal)                14.72        14.69        73.77          74.27
                                (20.5)                    (110.0)
setup, ns                       +0.100       +0.066       +0.130         +0.545
hold, ns                        +0.010       +0.017       +0.086         +0.071
broadcast window, ns            +0.100 /     +0.066 /     --             --
(setup / hold)                  +0.016       +0.021
return arc, slowest, ns         0.905        0.423        --             --
clock skew, ns                  0.122        0.110        0.253          0.190
static IR drop                  0.066%       0.069%       0.071%         0.067%
overflow, gcell edges           0            0            0              0
DRC (kit's deck)                0            0            0              0
=============================== ============ ============ ============== ==============

Flat timing (``make flat-timing``, both levels' final netlists and sign-off
extraction):

=============================== ================ ================
figure                          run7             run9
=============================== ================ ================
func setup, slow                +0.130 ns        +0.422 ns
func hold, fast                 +0.067 ns        +0.071 ns
shift setup, slow               +11.442 ns       +14.410 ns
shift hold, fast                +0.067 ns        +0.071 ns
partition budget rows met       21 of 21         21 of 21
broadcast minimum at            +0.052 ns        +0.066 ns
``u_correlator_0``
broadcast feedthrough maximum   1.132 ns         1.167 ns
with its channel, slow
return feedthrough maximum      0.99 ns          0.647 ns
with its channel, slow
=============================== ================ ================

The worst flat paths at the slow corner are inside the instances, from
``surface.dump_first`` to ``surface.macro_wdata[47]`` (+0.422 ns, the same at
all four positions). At the fast corner the worst hold is the top's shift
path ``u_result_queue.g_job[3].job_fields[32]`` to
``u_result_queue.result_data[21]`` (+0.071 ns), then each instance's SRAM
write data (+0.074 ns). The top's worst setup at sign-off is
``result_ready`` to ``u_result_queue.result_data[61]`` (+0.545 ns), then the
sample SRAMs' read data (+0.558 ns); the broadcast launch's select logic is
no longer among the ten worst.

Causes and fixes
----------------

- The top's setup. In run7 the select logic of the broadcast launch ran on
  single-strength cells with 0.7 to 1.2 ns edges, which the placement's
  estimate gave 1.2 ns of slack, so neither repair nor the ECO touched them:
  repair aimed at zero slack on the estimate, the edge target was the
  library's 2.5 ns, and the ECO sized only buffers and delay cells, to a
  60 ps aim. The top's repair now holds edges to 0.75 ns (``SLEW_MARGIN``
  of 70%), and its ECO sizes every cell of the register paths to the next
  strength until they keep 0.45 ns (commit 476ea4d). Sign-off gives
  +0.545 ns, against the goal of +0.405 ns.
- The return feedthrough. Repair had shrunk the lone repeaters of bits with
  only a maximum bound to sg13g2_buf_1. Every data feedthrough but the
  broadcast now has exactly one sg13g2_buf_4 at its input pin under
  dont_touch, which the floorplan check holds (commit 0e5c364). The slowest
  arc is 0.423 ns, against the goal of 0.44 ns.
- The broadcast feedthrough. The spares moved the placement, and the first
  trials padded two bits ahead of their split, where the inner register took
  the feedthrough's 0.3 ns minimum too and the top's 0.70 ns hop missed by
  36 ps. The port's net was then held, and in run8 hold repair padded
  behind the feedthrough's buffer, leaving the width to single-strength
  delay cells: the feedthrough took 1.310 and 1.368 ns in place at
  ``u_correlator_1`` and ``u_correlator_2``, against 1.25 ns. Each bit now
  has an input stage at the pin, the padding, and an sg13g2_buf_16 that
  drives the width, with the nets on either side held (commit 1d1bc4b).
- The spare flops' clocks are tied. On the tree, 18 spare flops took 41 more
  clock buffers (1,698 um2) in a trial, more than the instance's window had
  left.

What was tried
--------------

Trials ran the flow at the release's RTL in scratch clones, each judged on
the routed instance's utilization and the ECO's broadcast figures, which
read about 4 ps of hold below sign-off's.

============================================= ================ =================
try                                           instance cells   broadcast, ECO
                                              (utilization)    setup / hold ns
============================================= ================ =================
20 groups, a flop in each, on the clock tree  331,714 (56.5%)  +0.099 / +0.008
16 groups, flops on the tree, inputs held     333,037 (56.6%)  +0.100 / -0.004
16 groups, flops tied                         331,226 (56.4%)  +0.092 / +0.010
flops in a checkerboard, broadcast aims       331,061 (56.4%)  +0.079 / +0.011
0.10 / 0.13 ns
the same at release 3.0's aims 0.09 / 0.12    331,206 (56.4%)  +0.028 / -0.004
hold first, rounds end at the plain aim       329,965 (56.3%)  +0.077 / +0.016
inputs held again, with a tie-high, a diode   332,084 (56.5%)  +0.082 / +0.008
and a second XNOR2 in each group
tie cells shared after placement              331,661 (56.5%)  +0.085 / +0.011
inner broadcast buffers held at buf_4         333,077 (56.6%)  +0.056 / +0.003
input stage, padding, width driver (run9)     331,288 (56.4%)  +0.066 / +0.017
============================================= ================ =================

- The flops on the clock tree and the inner buffers held at sg13g2_buf_4
  broke the utilization window and were dropped.
- Sharing tie cells after placement removed 1,695 ties there, but repair
  merges ties later in any case, so the routed instance held more ties than
  run7 (820 against 738); it was dropped.
- Six ECO rounds instead of four changed nothing after the fourth, where
  no single resize gained setup and kept the broadcast's hold.
- After run9, a last ECO pass sized only the broadcast bits below their aim,
  since the bits that set run9's setup (+0.063 ns at the ECO) kept 53 to
  64 ps of hold. It resized 49 cells and routed 154 nets again, and ended at
  +0.072 / +0.020 ns: bit 40 gained 64 ps, but bit 39 took its place at
  +0.069 ns once its nets were routed again. The gain did not justify a new
  base, and the pass was not kept.
- A second XNOR2 in every group, for a full adder's sum bit, would cost the
  instance 232 um2 that its window can't spare; a sum bit takes the XNOR2s
  of two groups.

Run8, the first whole run at commit f20eb15, passed both sign-offs but
failed two of its own steps: flat timing (the broadcast feedthrough at
1.310 and 1.368 ns, above) and the capture-flop check, which stopped on a
spare tie-high that the netlist writes with no pins (fixed in commit
812c0eb).

Open and unchecked
------------------

- The broadcast feedthrough's setup window is +0.066 ns against release
  3.0's +0.100 ns, while its hold is +0.021 ns against +0.016 ns. The window
  is set by the 1.2 ns maximum at the slow corner and the 0.3 ns minimum at
  the fast one, which the delay cells fill only in coarse steps, and each
  ECO round's new routes move a bit by up to 35 ps either way. The bits that
  set the setup keep 53 to 64 ps of hold, so the window is not used up, but
  four tries (held inputs, raised ECO aims, hold first, a last pass on the
  broadcast alone) moved the setup between +0.028 and +0.102 ns without
  holding a gain, and run9's figure is the released one. The flat
  minimum at ``u_correlator_0`` widened to +0.066 ns.
- The top's strip rule at the measured growth (1.34 from the netlist, with
  the spares and the edge repair) would ask 1,583 um; the strip stays at
  release 3.0's frozen 1,560.48 um, and the top is at 56.7% rather than 56%.
- No metal-only change has been made on this base, so the method in the
  plan (section "Spare cells") is untried.
- As in earlier releases, the mutant survivors stand unproved, some
  equivalence compare points rest on random cycles (14 of 19,802 at the
  top), the kit's extra DRC rules and density are not run at the top, and
  no capture mode is constrained for scan.
