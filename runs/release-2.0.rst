Release 2.0: power recovery, run run5
=====================================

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

Release 2.0 is therefore not signed off, and the release stays 1.1 at commit
3bb562e. Every other check of the top's release run passed, the record of
figures included.

Before and after
----------------

Before is run folded-1 (``make signoff`` at commit a4c8664, release 1.1's
function rebuilt from the folded sources); after is run5. Setup is at the
slow corner, hold at the fast corner, power on the workload at the typical
corner. The top's power includes its four correlators, and the top's cells
and utilization are its own.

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
utilization                    56.0%         53.1%         84.5%          84.3%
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

- The top's release run fails on its mutant check, and on nothing else. At
  a release the sign-off command counts no extra bench, and the testbench
  and its cases are locked for release 2.0, so the score is the locked
  testbench's 25 of 30 (bar 26). The survivors are bit 0 of
  ``correction_q`` stuck at 0 (survivor 0), the inverted rounding term of
  ``fitter_rounder.sv`` line 51 (11), ``enable_sync``'s first stage never
  reset (22), ``ring_out_valid`` never reset (23) and bit 0 of a surface read
  register stuck at 1 (28). The extra bench catches 11 and 28. Survivor 0
  changes no output, since every window sum of odd products is even.
  Survivor 22 changed no port in a scratch probe, which is not a proof.
  Survivor 23 differs only while ``ring_rst_n`` is low, when the testbench's
  ring monitor does not read the port, so only a change of the locked
  testbench could catch it.
- Both equivalence checks pass, but some compare points rest on 20,000
  random cycles rather than a proof, as the sign-off command notes: 6 of
  8,044 in the correlator (``taps.sum_i``) and 8 of 19,802 at the top
  (``u_fitter.u_front.metric``).
- The kit's extra DRC rules are not run at the top (over 10,000 cells), and
  density is not checked.
- Candidate H of the power note (smaller leaf drivers in the clock tree) was
  not tried: the tree is the flow's, and its power fell with the gates.
- The cause of run4's flat timing misses was not read (see above).
- CI (``.ci/run`` in a fresh clone of commit 92710a3, which adds this
  record to e40ffbc, with an empty HOME) passed 14 of 14 steps in 336 s of
  steps. ``make lockstep-top`` passed at the same commit.
