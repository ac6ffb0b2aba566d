Hand-off check at 6.667 ns on release 4.1's views
=================================================

Once the clock period and the correlator's port budgets came from
``constraints/budgets.tcl``, ``scripts/check_handoff.py`` ran on the
views that the whole run run11 wrote for release 4.1 at 7.5 ns, with the
outline, pin-row and spare references as ``make check-handoff`` gives them.
The check must reject views that were closed at the old period, and it did:
65 checks passed and 3 failed, exit 1::

    FAIL correlator view read (slow): linked; 1 period checks, worst u_correlator/clk 7.17 ns against 6.67 ns
    FAIL refiner view read (slow): linked; 1 period checks, worst u_refiner/clk 7.03 ns against 6.67 ns
    FAIL refiner budget result_ready setup (slow): 1 arcs against 3.40 ns, worst margin -0.063 ns at result_ready (arc 1.159 ns)

The two minimum periods are those of the views' slowest register paths at
7.5 ns. ``result_ready`` was one of the classes that the plan read at the
first placement at 6.667 ns. The layouts built at 6.667 ns met it without a
register stage: the trial's top view gave it an arc of 0.556 ns and a margin
of +0.669 ns (Yakima-CORR plan, section "RTL freeze"). The return
feedthrough's slowest arc, 0.423 ns, passed its new bound of 0.70 ns, and the
broadcast's kept its 1.20 ns bound. Outlines, pins and spares were
unchanged, so those rows passed.
