Release 2.0: power recovery, runs run5 and run6
===============================================

Release 2.0 is signed off at commit 46a6327, by the whole run run6 and the
release runs on its databases. Run5 (commit e40ffbc) built the same layouts
and failed only the top's release mutant check; commit 46a6327 adds the
twelfth testbench run ``fit_limits`` and changes nothing in the RTL,
constraints or flow.

Run6
----

``make signoff`` ran in a fresh clone of commit 46a6327 with an empty build
folder, in 1,800 s of steps (``build/signoff_steps.txt``). The bench's figures did not move, so the run had no
``--record`` and the record check ran against ``runs/signoff.csv`` of run5.
The verdict lines::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS refiner: 31 passed; not applicable: frozen, rebuilt, faults
    0 sign-off steps failed

The release runs took the same databases, each with its own folder::

    signoff run signoff/correlator.toml --release --out build/signoff/release-correlator
    PASS  mutants      2 of 2 items passed, 254 s
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/refiner.toml --release --out build/signoff/release-refiner
    PASS  mutants      2 of 2 items passed, 422 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS refiner: 31 passed; not applicable: frozen, rebuilt, faults

Mutant scores at the release runs:

========== ===================================== ===================================
level      all modules (bar 85%)                 control logic (bar 70%)
========== ===================================== ===================================
correlator 26 of 30, 86.7% (1 set aside)         20 of 20, 100% (1 set aside)
top        27 of 30, 90.0% (3 proved equivalent, 19 of 20, 95.0%
           1 set aside)
========== ===================================== ===================================

The top's score was 25 of 30 in run5. ``fit_limits`` catches the inverted
rounding term of the 12-bit overflow test in ``fitter_rounder.sv`` (mutant
11) and bit 0 of a surface read register stuck at 1 (mutant 28). The
survivors, with where each survives and on what basis, are listed in the
Yakima-CORR testbench document, section "Survivors of the top's mutant
check": bit 0 of ``correction_q`` stuck at 0 (0, argument),
``enable_sync.stage_first`` never reset (22, argument and a probe),
``ring_out_valid`` never reset (23, a weakness of the locked testbench, which
does not read the ring port while ``ring_rst_n`` is low) and a carrier nibble
select stuck at 1 (control 102, argument). The RTL was not changed.

``signoff run --release --only mutants`` is refused by the command ("a
release runs every check: drop --only"), so the score was first read with
``signoff run signoff/refiner.toml --only mutants`` on the working tree
without the extra bench (27 of 30 and 19 of 20, the same draw), and then by
the whole release run above.

Run6's checks of its own, in the same run: the scan shift test, the
four-state reset check and the latency probes (``make units`` and the first
sign-off step), flat timing with the partition budgets at all four
positions (8 of 8, runs/flat-3.rst), the capture flops, and the summed IR
drop (0.165% against 3%). ``make handoff check-handoff`` on run6's databases
passed 64 checks and failed none; every view equals run5's
(runs/handoff-3.rst), Liberty, LEF, netlists, SPEF and SDC byte for byte and
the GDS by KLayout's layout comparison, since only their time stamps differ.

The new run is release 1.1's function
-------------------------------------

``make bench-reference`` runs the locked testbench on the RTL of commit
aa2e2db (release 1.1's sources with its patch folded in) with every case of
this commit::

    pass workload (1.8 s)
    ...
    pass fit_off (0.6 s)
    pass fit_limits (0.6 s)
    reference bench: 12 passed, 0 failed

With one result word of ``fit_limits`` changed, in a copy of the case read
through ``+cases=``, the same script failed (``BENCH FAIL result word 4 is
19d92e472af26e11, expected f9d92e472af26e11``; ``0 passed, 1 failed``).
``make lockstep-top`` (the top beside aa2e2db's RTL, every port compared in
every cycle) passed on the 12 cases and four random runs::

    top match: 107065 compares, 0 mismatches      (fit_limits)
    16 passed, 0 failed

Worst func paths of run6's flat timing
--------------------------------------

Run4's flat misses were never read. Run6's flat timing (runs/flat-3.rst)
passes, and its worst func paths are these.

Setup, slow corner, +0.301 ns: inside ``u_correlator_1``, from the
first-window flag ``surface.dump_first`` through the 24-bit window adder to
``surface.macro_wdata[23]``::

                                2.169    2.169   clock network delay (propagated)
         2    0.009    0.086    0.352    2.521 ^ u_correlator_1/surface.dump_first$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
       ...  (the adder's cells)
         1    0.003    0.065    0.161    8.691 v u_correlator_1/_15627_/Y (sg13g2_xnor2_1)
                                1.925    9.425   clock network delay (propagated)
                               -0.225    9.200   clock uncertainty
                                0.136    9.336   clock reconvergence pessimism
                               -0.343    8.992   library setup time
                                         0.301   slack (MET)

Hold, fast corner, +0.052 ns: at the top, from
``u_sample_writer.even_beat[1]`` through a delay cell to ``A_DIN[1]`` of the
first sample SRAM::

       0.864    0.864   clock network delay (propagated)
       0.188    1.052 ^ u_sample_writer.even_beat[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
       0.162    1.215 ^ rebuffer7850/X (sg13g2_dlygate4sd1_1)
       0.074    1.289 ^ hold13489/X (sg13g2_buf_1)
       0.000    1.289 ^ g_sample_sram[0].u_sram.macro/A_DIN[1] (RM_IHPSG13_1P_256x64_c2_bm_bist)
       0.857    0.857   clock network delay (propagated)
       0.050    0.907   clock uncertainty
      -0.058    0.849   clock reconvergence pessimism
       0.388    1.237   library hold time
                0.052   slack (MET)

Run5
----

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
e40ffbc with an empty build folder. The verdict lines::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS refiner: 30 passed; not applicable: frozen, rebuilt, faults, record
    0 sign-off steps failed

The release runs took the same databases, each with its own folder::

    signoff run signoff/correlator.toml --release --out build/signoff/release-correlator
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/refiner.toml --release --out build/signoff/release-refiner
    FAIL  mutants      1 of 2 items passed, 460 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    SIGNOFF FAIL refiner (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Every other check of the top's release run passed, the record of figures
included. Run6 built the same DEF at both levels (equal SHA-256), so the
figures below, taken from run5, are run6's too.

Before and after
----------------

Before is run folded-1 (``make signoff`` at commit a4c8664, release 1.1's
function rebuilt from the folded sources); after is run5. Setup is at the
slow corner, hold at the fast corner, power on the workload at the typical
corner. The top's power includes its four correlators, and the top's cells
are its own. The top's first utilization row is the sign-off command's, which
counts the four instances as blocks in the core, so it is not the strip's.
The strip's own, from the project's floorplan check on the routed DEF (cells
and the six SRAMs over the core less the instances), follows it. Folded-1's
routed DEF was not kept, so its strip figure is not known.

============================== ============= ============= ============== ==============
figure                         correlator    correlator    top            top
                               folded-1      run5          folded-1       run5
============================== ============= ============= ============== ==============
power, mW                      22.81         14.68         128.33         73.66
clock tree, mW                 4.42          2.67          11.19          4.42
flops, mW                      12.51         6.66          22.59          7.19
combinational, mW              5.13          4.60          1.68           1.71
macros and blocks, mW          0.75          0.75          92.86          60.33
internal / switching, mW       16.25 / 6.56  9.61 / 5.06   30.12 / 6.96   11.03 / 3.90
top's own logic and SRAMs, mW  --            --            37.09          14.95
setup, ns                      +0.086        +0.099        +0.210         +0.405
hold, ns                       +0.010        +0.014        +0.085         +0.052
broadcast feedthrough, ns      +0.086 /      +0.112 /      --             --
(setup / hold)                 +0.010        +0.017
logic cells                    17,442        16,958        25,687         25,273
utilization, sign-off           56.0%         53.1%         84.5%          84.3%
utilization, floorplan check   --            53.1%         --             55.8%
wire length, mm                1,110         1,096         2,487          2,565
static IR drop                 0.098%        0.100%        0.101%         0.065%
epoch, cycles                  132,826       132,826       132,826        132,826
============================== ============= ============= ============== ==============

Flat timing of run5 (``make flat-timing``, both levels' final netlists and
sign-off extraction):

============================== ================ ================
figure                         release 1.0      run5
                               (flat-2)
============================== ================ ================
func setup, slow               +0.244 ns        +0.301 ns
func hold, fast                +0.067 ns        +0.052 ns
shift setup, slow              +10.897 ns       +11.847 ns
shift hold, fast               +0.067 ns        +0.052 ns
partition budget rows met      21 of 21         21 of 21
broadcast minimum at           +0.002 ns        +0.006 ns
``u_correlator_0``
summed IR drop                 0.223%           0.165%
============================== ================ ================

Folded-1's flat figures were not kept, so the flat table sets run5 against
release 1.0. The function and the layouts of 1.0 and 1.1 differ only in the
ECO of release 1.1, whose flat timing equalled 1.0's (runs/release-1.1.rst).

By unit, the flops' power (mW) fell as follows. Folded-1's figures are those
of the Yakima-CORR power note, and run5's are summed from
``runs/power-run5-correlator.txt`` and ``runs/power-run5-refiner.txt``:

========================================== ========= =========
unit                                       folded-1  run5
========================================== ========= =========
correlator taps                            7.31      4.43
correlator NCO                             1.82      0.28
correlator surface                         1.94      0.47
correlator level (delayed samples, buses)  1.45      1.49
top fitter, own level                      5.87      1.54
top fitter front end                       4.20      0.54
top fitter lanes                           2.38      1.14
top fitter divider                         1.11      0.16
top broadcast launch                       1.95      0.87
top scheduler                              1.62      0.53
top command queue                          1.29      0.45
top code generator                         1.05      0.49
top point registers of the return slots    1.21      0.32
========================================== ========= =========

Both power goals are met: 14.68 mW against 20.5 mW for the correlator, and
73.66 mW against 110.0 mW for the top with its four correlators.

What was tried
--------------

- Run run3 (commit 3f52fbe) passed the correlator but aimed the ECO at 90 ps
  of setup everywhere. Its third round took the feedthrough's setup from
  +0.072 to +0.020 ns, and flat timing failed on the broadcast minimum at
  ``u_correlator_0``.
- Run run4 (commit eb92a6f) went back to a 60 ps aim. The correlator passed
  with the feedthrough at +0.072 ns of setup, thinner than release 1.0's
  +0.086 ns. The top missed setup by 0.031 ns on ``command_valid``, because
  the ECO gave the port its buffer back after the round's sizing, and its
  mutant score was 25 of 30. Flat timing missed func setup by 0.085 ns and
  hold by 0.094 ns. Its build folder was lost before those paths were read,
  so their cause is not known; the same check passes on run5's layouts.
- The ECO now gives the ports their buffers back before each round's sizing.
  The top's ECO then found its aim met before any change, and the top closed
  at +0.405 ns.
- The feedthrough's ends got an aim of their own, 120 ps for the sizing and
  90 ps after the route. With hold repair as before, each round's route took
  50 to 100 ps of the sizing's setup back, and the hold repair of the third
  round resized feedthrough cells, which left +0.017 ns of setup and
  +0.008 ns of hold. With the hold repair held to the feedthrough's setup
  aim, four rounds gave +0.103 and +0.009 ns. Aimed 10 ps past the hold
  floor as well, three rounds gave +0.107 and +0.013 ns at the ECO, and
  sign-off reads +0.112 and +0.017 ns at the feedthrough. That is the
  layout of run5.
- The locked testbench catches 25 of the top's 30 mutants. An extra bench
  runs the locked testbench on two more cases from the model
  (``tests/extra/cases``): a surface weak enough that every fit has block
  exponent 0, and fitted amplitudes that round onto the limits of their 12
  bits. It catches two of the five survivors, which gives 27 of 30 outside a
  release. The other three are listed below.

What failed or went unchecked
-----------------------------

- Run5's top release run failed on its mutant check, and on nothing else:
  the locked testbench's 11 runs caught 25 of 30 (bar 26), and the sign-off
  command counts no extra bench at a release. Commit 46a6327 moved the two
  extra cases into one run of the design's own bench, ``fit_limits``, which
  the locked testbench passes on release 1.1's sources, and removed the
  extra bench. Run6's release run then caught 27 of 30.
- Four of the top's mutants survive (Yakima-CORR testbench, section
  "Survivors of the top's mutant check"). Three rest on an argument, one of
  them also on a scratch probe, and none on a proof. Survivor 23,
  ``ring_out_valid`` never reset, changes the port while ``ring_rst_n`` is
  low, where the locked testbench's ring monitor does not read it; it stays
  listed for the next change of the testbench.
- The correlator's four survivors (sign-off's notes: ``enable_sync`` and
  ``clk_reset`` first stages, a read gate's ``test_mode``, and
  ``carrier_written``) are those of run5; its score, 26 of 30, is unchanged.
- Both equivalence checks pass, but some compare points rest on 20,000
  random cycles rather than a proof, as the sign-off command notes: 6 of
  8,044 in the correlator (``taps.sum_i``) and 8 of 19,802 at the top
  (``u_fitter.u_front.metric``).
- The kit's extra DRC rules are not run at the top (over 10,000 cells), and
  density is not checked.
- Candidate H of the power note (smaller leaf drivers in the clock tree) was
  not tried: the tree is the flow's, and its power fell with the gates.
- The cause of run4's flat timing misses was not read before its build was
  lost. Run5 and run6 pass the same check on other layouts; their worst
  func paths are above.
- ``fit_limits`` was not run with the memories filled with ones or random
  words, as the first 11 runs were when the model was written. The
  sign-off's gate-level check passed it on the synthesised and final
  netlists from three random starts and from all ones, as every other run.
- CI (``.ci/run`` in a fresh clone of commit 46a6327, with an empty HOME)
  passed 14 of 14 steps in 7 min 22 s. ``make lockstep-top`` and ``make
  bench-reference`` passed on the working tree of that commit.
