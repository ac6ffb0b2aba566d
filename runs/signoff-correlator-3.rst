Sign-off of the routed correlator, third run: pass
==================================================

The whole sign-off ran with ``--record`` on the correlator of run
correlator-10 (commit 0cacc87: a buffer at every scan port, the ECO aimed
60 ps past sign-off's extraction) with the constraints of commit 42dc2d2. It
took 35 minutes and ended::

    SIGNOFF PASS correlator: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

======================== ================== ===========================================
figure                   value              against
======================== ================== ===========================================
setup slack, func slow   +0.066 ns          0 (7.5 ns, 225 ps uncertainty, 5% derates)
hold slack, func fast    +0.014 ns          0 (50 ps uncertainty)
utilization              56.3%              56%
cells after synthesis    17,442 logic       16,000 planned
IR drop                  0.098% (1.17 mV)   2% of the rail, the correlator's share
power on the workload    23.3 mW
clock skew, port skew    0.111 ns, 0.061 ns
lines, branches covered  100%, 99.3%        90%
mutants caught           90%, control 85%   85%, 70%
DRC, router violations   0, 0
======================== ================== ===========================================

The run's figures are in ``runs/signoff.csv``. The setup and hold margins on
the broadcast feedthrough are small (66 ps and 14 ps), so any later change to
the feedthrough will need the ECO again.
