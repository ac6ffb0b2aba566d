Release 2.0: power recovery, run run4
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit eb92a6f
with an empty build folder. The verdict lines::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL refiner (not signed off): 28 passed; failed: slack; open: mutants; not applicable: frozen, rebuilt, faults, record

``signoff run signoff/correlator.toml --release --out build/signoff/release-correlator``
on the same correlator database gave ``SIGNOFF PASS correlator: 30 passed``.
The top's release run was not made: its sign-off fails, and its mutant row
is open. Flat timing failed (below). Release 2.0 is not signed off, and the
release stays 1.1 at commit 3bb562e.

Before and after
----------------

Before is run folded-1 (``make signoff`` at commit a4c8664, release 1.1's
function rebuilt from the folded sources); after is run4.

============================== ============= ============= ============== ==============
figure                         correlator    correlator    top            top
                               folded-1      run4          folded-1       run4
============================== ============= ============= ============== ==============
power, mW                      22.81         14.67         128.33         74.62
clock tree, mW                 4.42          2.67          11.19          5.42
flops, mW                      12.51         6.66          22.59          7.18
combinational, mW              5.13          4.60          1.68           1.71
macros and blocks, mW          0.75          0.75          92.86          60.32
internal / switching, mW       16.25 / 6.56  9.61 / 5.06   30.12 / 6.96   11.93 / 3.98
setup, ns (slow)               +0.086        +0.073        +0.210         -0.031
hold, ns (fast)                +0.010        +0.012        +0.085         +0.078
logic cells                    17,442        16,958        25,687         25,302
utilization                    56.0%         53.1%         84.5%          84.5%
wire length, mm                1,110         1,096         2,487          2,554
static IR drop                 0.098%        0.074%        0.101%         see report
epoch, cycles                  132,826       132,826       132,826        132,826
============================== ============= ============= ============== ==============

The top's own power fell from 37.09 to 15.94 mW. The breakdown by unit and
register of run4 is in ``runs/power-run4-correlator.txt`` and
``runs/power-run4-refiner.txt``; folded-1's is in the Yakima-CORR power note.
Both power goals are met (20.5 and 110.0 mW).

What failed or went unchecked
-----------------------------

- The top's slack misses by 0.031 ns at the slow corner on command_valid:
  the ECO restores the port's buffer after that round's sizing.
- The top's mutant score is 25 of 30 with the locked testbench, under the
  bar of 26 (``signoff/pending``).
- Flat timing misses func setup by 0.085 ns (slow) and hold by 0.094 ns
  (fast). The partition budgets are met at all four positions. The paths
  were not read before this record.
- The correlator's broadcast feedthrough has +0.072 ns of setup and
  +0.036 ns of hold, against release 1.0's +0.086 and +0.010, so its setup
  margin is thinner than release 1.0's.
- The hand-off views were not rebuilt, and ``make check-handoff`` was not run
  on release 2.0.
- An earlier whole run, run3 at commit 3f52fbe, passed the correlator and
  failed the top on mutants and flat timing (broadcast minimum 0.294 ns at
  u_correlator_0); its ECO setup aim of 90 ps had cut the feedthrough's setup
  to +0.020 ns.
- CI (``make ci``) passed 13 of 13 steps in 7.5 minutes of steps at commit
  eb92a6f in a fresh clone with an empty HOME.
