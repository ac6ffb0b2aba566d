Release 1.0
===========

Release 1.0 is the design of the whole sign-off run signoff-2, at commit
8c5c89a. ``signoff run --release`` judged the same databases, each level
with a folder of its own (``--out build/signoff/release-correlator`` and
``release-refiner``). The correlator's release ran as soon as the
correlator's sign-off in that run had passed, while the top was being built,
and the top's once the whole run had passed.
Both ended::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS refiner: 31 passed; not applicable: frozen, rebuilt, faults

======================= ============ ========== ==========================================
level                   checks       time       notes
======================= ============ ========== ==========================================
correlator              30 passed    22 min     release bars, record against signoff-2
refiner                 31 passed    31 min     release bars, record against signoff-2,
                                                correlator a black box from its own report
======================= ============ ========== ==========================================

A release leaves out the kit's extra DRC rules at both levels, since each has
over 10,000 cells. ``signoff/pending`` is empty, so nothing is open.

After the top's release, the hand-off views were built from the same
databases, in the release run's own build folder, with ``make handoff`` (one
minute, no layout stage ran again) and read back with ``make
check-handoff``::

    62 passed, 0 failed

They are the GDS, abstract LEF, Liberty at slow, typical and fast, netlist,
SPEF of each corner and SDC of each mode, for the top and for the correlator
(runs/handoff-2.rst lists them with their sizes). None of them is committed.

Release 1.0 is commit 9269397, the one that adds this record. The
repository carries no tag for it.
