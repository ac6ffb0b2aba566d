Release 3.0: area recovery, run run7
====================================

Release 3.0 narrows the correlator to 740.16 x 1,149.12 um, which brings the
routed instance from 53.1% back to 55.9% utilization, and the top to
4,671.84 x 1,160.46 um. The RTL, testbench, cases and constraints are release
2.0's. The outlines, the limits and the checks change in commit 4e68757, and
the whole run run7 was made at commit 1d1c95c.

Run7
----

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 1d1c95c
with an empty build folder, in 1,676 s of steps. The verdict lines::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS refiner: 30 passed; not applicable: frozen, rebuilt, faults, record
    0 sign-off steps failed

The release runs took the same databases, each with its own folder::

    signoff run signoff/correlator.toml --release --out build/signoff/release-correlator
    PASS  mutants      2 of 2 items passed, 152 s
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/refiner.toml --release --out build/signoff/release-refiner
    PASS  mutants      2 of 2 items passed, 524 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS refiner: 31 passed; not applicable: frozen, rebuilt, faults

Mutant scores at the release runs, against bars of 85% and 70%:
the correlator 26 of 30 (86.7%) and 20 of 20 in control logic, the top 27
of 30 (90.0%, 3 proved equivalent, 1 set aside) and 19 of 20 (95.0%). The
survivors are release 2.0's.

Run7's checks of its own passed in the same run: the scan shift test through
every chain, the four-state reset check and the latency probes, the floorplan
checks (the routed instance at 55.9%, within 55.5% to 56.5%), flat timing
with the partition budgets at all four positions (8 of 8), the capture flops,
and the summed IR drop (0.137% against 3%). ``make handoff check-handoff`` on
run7's databases passed 66 checks and failed none, with the hand-off check
comparing each LEF with release 3.0's outline and release 1.0's pin rows
(runs/handoff-4.rst).

The layouts of run7 are those of a trial at the same settings before the
commit (scratch clone, identical flow files): the same ECO log, utilization
and sign-off figures at both levels.

Before and after
----------------

Before is run6 (release 2.0, commit 46a6327), after is run7. Setup is at the
slow corner, hold at the fast corner, power on the workload at the typical
corner, all from the sign-off reports. Utilization is the floorplan check's,
(cells + macros) / core with fill excluded, on the routed DEF and at
placement; at the top the four instances count as neither. Overflow counts
gcell edges over the real tracks after global route.

=============================== ============ ============ ============== ==============
figure                          correlator   correlator   top            top
                                run6         run7         run6           run7
=============================== ============ ============ ============== ==============
die, um                         779.52 x     740.16 x     4,829.28 x     4,671.84 x
                                1,149.12     1,149.12     1,160.46       1,160.46
die area, um2 (limit)           895,762      850,533      5,604,186      5,421,483
                                             (855,000)                   (5,450,000)
utilization, routed             53.1%        55.9%        55.8%          56.0%
utilization, placed             51.7%        54.1%        54.1%          54.2%
placed cells                    20,422       20,439       35,194         35,613
logic cells                     16,958       16,958       25,273         25,401
cell area, um2                  327,623      327,055      630,139        633,422
wire length, mm                 1,096        1,066        2,565          2,584
power, mW (goal)                14.68        14.72        73.66          73.77
                                (20.5)                    (110.0)
setup, ns                       +0.099       +0.100       +0.405         +0.130
hold, ns                        +0.014       +0.010       +0.052         +0.086
broadcast feedthrough, ns       +0.112 /     +0.100 /     --             --
(setup / hold)                  +0.017       +0.016
clock skew, ns                  0.159        0.122        0.185          0.253
static IR drop                  0.100%       0.066%       0.065%         0.071%
overflow, gcell edges           0            0            0              0
DRC (kit's deck)                0            0            0              0
=============================== ============ ============ ============== ==============

Flat timing (``make flat-timing``, both levels' final netlists and sign-off
extraction):

=============================== ================ ================
figure                          run6             run7
=============================== ================ ================
func setup, slow                +0.301 ns        +0.130 ns
func hold, fast                 +0.052 ns        +0.067 ns
shift setup, slow               +11.847 ns       +11.442 ns
shift hold, fast                +0.052 ns        +0.067 ns
partition budget rows met       21 of 21         21 of 21
broadcast minimum at            +0.055 ns        +0.052 ns
``u_correlator_0``              (+0.006 ns read
                                at the driver)
broadcast feedthrough maximum   1.171 ns         1.132 ns
with its channel, slow
summed IR drop                  0.165%           0.137%
=============================== ================ ================

The global route of the correlator left 10 gcell edges over the adjusted
capacity by 11 tracks (run6: 3 by 3), all with free tracks, and the tightest
area at 87% of what detailed routing can fill (run6: 96%). The top's figures
are as in run6 (3,509 edges over the adjusted capacity, all with free
tracks). Detailed routing ended with no violation at either level.

Placement and global route
--------------------------

``make maps-correlator`` draws the placed correlator's cell density and its
global route's demand against the tracks (``runs/correlator_density.png``,
``runs/correlator_guides.png``)::

    density = standard-cell area / free area of the bin, weighted by free area: mean 44.0%, 95th percentile 79.0%
    free area above 70%: 15.7%, 85%: 1.6%, 100%: 0.0%
    profile in x (west to east): 0-158 um 36.4%; 158-317 um 51.2%; 317-461 um 44.6%; 461-605 um 52.5%; 605-740 um 37.1%
    share of all 16218 gcells over 0.8 / 1.0:
      Metal2: 4.2% / 0.8%
      Metal3: 6.2% / 0.6%

In run6's wider outline the same maps read a mean of 41.8% and 30.9% and
32.0% in the west and east fifths. The narrower core takes mostly empty
columns out: the cells spread to both edges, the columns beside the macros
stay nearly empty as before, and the hot gcells are the tap adders' in the
middle, as in run6 (Metal2 over 1.0 in 0.8% of gcells, 1.0% in run6). The
trial's flow ran through detailed routing in one call of about a minute and a
half, so its maps and pictures were read after that route, and before run7,
which built the same placement and global route.

Worst flat paths
----------------

Setup, slow corner, +0.130 ns: at the top, from the broadcast launch's
select register through the select logic of the launch multiplexers::

                            2.027    2.027   clock network delay (propagated)
     5    0.114    0.723    0.837    2.865 ^ u_broadcast_launch.select_valid[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     4    0.023    0.167    0.428    3.293 ^ _24231_/X (sg13g2_and2_1)
     3    0.060    0.829    0.759    4.052 v _24257_/Y (sg13g2_nand3_1)
     6    0.150    1.019    1.174    5.226 ^ rebuffer6485/Y (sg13g2_inv_1)
     8    0.039    0.261    0.552    5.778 ^ rebuffer12985/X (sg13g2_buf_1)
     8    0.034    0.223    0.338    6.116 ^ rebuffer13061/X (sg13g2_buf_1)
     1    0.092    0.881    0.831    6.947 v _24430_/Y (sg13g2_a22oi_1)
     1    0.003    0.194    0.302    7.250 ^ _24431_/Y (sg13g2_nand4_1)
     1    0.192    1.211    0.983    8.233 ^ rebuffer11661/X (sg13g2_buf_1)
                   1.220    0.089    8.321 ^ u_broadcast_launch.launch_samples[27]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                            1.689    9.189   clock network delay (propagated)
                           -0.225    8.964   clock uncertainty
                            0.074    9.038   clock reconvergence pessimism
                           -0.586    8.452   library setup time
                                     0.130   slack (MET)

Hold, fast corner, +0.067 ns: inside ``u_correlator_1`` (and
``u_correlator_2`` alike), from a surface write-data register to ``A_DIN``
of the second surface SRAM::

   0.834    0.834   clock network delay (propagated)
   0.148    0.982 ^ u_correlator_1/surface.macro_wdata[51]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.048    1.030 ^ u_correlator_1/rebuffer3701/X (sg13g2_buf_1)
   0.085    1.115 ^ u_correlator_1/hold6152/X (sg13g2_dlygate4sd1_1)
   0.000    1.116 ^ u_correlator_1/surface.macros[1].surface.macro/A_DIN[3] (RM_IHPSG13_1P_256x48_c2_bm_bist)
   0.659    0.659   clock network delay (propagated)
   0.050    0.709   clock uncertainty
  -0.057    0.652   clock reconvergence pessimism
   0.397    1.049   library hold time
            0.067   slack (MET)

Run7's flat timing is recorded here, not in a flat record of its own.

Causes
------

- Utilization. The core was sized on release 2.0's routed cell area, and
  the routed instance came to 327,055 um2, 0.2% less, so 55.9%.
- The broadcast feedthrough's setup and the correlator's setup are the same
  path (``broadcast_in[30]`` to ``broadcast_out[30]``), which the ECO sizes to
  its own aim of 90 ps and no further; +0.100 ns is that aim met after the
  last route, as +0.112 ns was in run6. Hold is within 1 ps of run6's.
- The top's setup fell from +0.405 to +0.130 ns on a path of the broadcast
  launch: ``u_broadcast_launch.select_valid[2]`` through the select logic of
  48 launch multiplexers to ``launch_samples[27]``. Its cells are single
  strength and drive 60 to 190 fF with edges of 0.7 to 1.2 ns. The top's
  netlist is new, synthesized against the narrower instance's views (27,069
  cells against 26,894), and the ECO stops at its aim of 60 ps, so the path
  was left at +0.130 ns. The same path bounds flat func
  setup.
- The return feedthrough's slowest arc rose from 0.44 to 0.91 ns at the
  slow corner (``return_in[35]`` to ``return_out[91]``). Nine return bits
  cross the instance behind a single sg13g2_buf_1, which drives 173 fF with
  a 1.09 ns edge; the 1.2 ns bound keeps +0.28 ns, and flat timing's
  ``return_through`` reads 0.99 ns of 1.25 ns with the channel.
- The flat broadcast minimum. The flat check read an instance's output pin
  at its driver, before the channel, although its budgets hold the channel.
  A probe of bit 16 showed ``u_correlator_0/broadcast_out[16]`` at the
  driver's 1.254 ns and ``u_correlator_1/broadcast_in[16]`` at 1.311 ns. The
  check now reads the output at the loads outside the instance (commit
  aaf0555), and gives +0.055 ns on run6's layouts against +0.006 ns before.
  At ``u_correlator_0`` the feedthrough is about 20 ps faster than at the
  other positions, because the top's launch registers give its first delay
  cell a 0.05 ns edge, against 0.12 ns after a neighbour's feedthrough.

What was tried
--------------

- The trial at these settings, before the commit, read the flat minimum at
  ``u_correlator_0`` as +0.000 ns at the driver. An ECO with a feedthrough
  hold aim of its own, 20 ps over the minimum bound, was tried on it: the
  padding took the feedthrough's setup from +0.096 to +0.026 ns at the ECO,
  so it was dropped, and the reading was mended instead (above).
- Two ways to win back the top's setup margin were tried on the trial's
  layouts after run7. Repair after the tree with a setup margin of 0.3 ns
  (``SETUP_SLACK_MARGIN``) on the top stopped at +0.118 ns, bound by the
  broadcast from the launch registers into ``u_correlator_0``, and the ECO
  then read +0.115 ns. The ECO's sizing with an aim of 0.3 ns at the top
  resized six buffers and gained nothing, since the worst path's inverter and
  gates are outside its list of cells. Both were dropped.
- No other outline was tried: the first outline closed.

What failed or went unchecked
-----------------------------

- The top's setup margin is 275 ps thinner than run6's. It is met, and the
  two tries above to widen it gained nothing.
- The survivors of both mutant checks stand as in release 2.0, none proved.
- The kit's extra DRC rules and density are not run at the top, some
  equivalence compare points rest on random cycles, and no capture mode is
  constrained for scan, as in every earlier release.
