Hand-off views of release 2.0
=============================

``make handoff`` wrote the views of both levels from the final databases of
the whole run run5 (commit e40ffbc, runs/release-2.0.rst), in the same clone
and build folder, after the run. ``make check-handoff`` then read them back
as an integrator would, and compared the outline and every pin of each
level's LEF with release 1.0's (``tests/fixtures/release-1.0``). It passed
64 checks and failed none. Some of its lines, with the clone's paths cut::

    pass correlator files: 11 views
    pass correlator outline and pins: 603 lines equal to tests/fixtures/release-1.0/correlator_geometry.txt
    pass correlator view read (slow): linked; 1 period checks, worst u_correlator/clk 7.30 ns against 7.50 ns
    pass correlator func netlist read (slow): linked with parasitics; setup +0.096 ns, hold +0.194 ns, ...
    pass correlator func netlist read (fast): linked with parasitics; setup +1.015 ns, hold +0.013 ns, ...
    pass correlator budget broadcast max (slow): 48 arcs against 1.20 ns, worst margin +0.191 ns ...
    pass correlator budget broadcast min (fast): 48 arcs against 0.30 ns, worst margin +0.045 ns ...
    pass refiner files: 11 views
    pass refiner outline and pins: 232 lines equal to tests/fixtures/release-1.0/refiner_geometry.txt
    pass refiner view read (slow): linked; 1 period checks, worst u_refiner/clk 7.17 ns against 7.50 ns
    pass refiner func netlist read (slow): linked with parasitics; setup +0.329 ns, hold +0.336 ns, ...
    pass refiner func netlist read (fast): linked with parasitics; setup +2.447 ns, hold +0.053 ns, ...
    pass refiner budget commands setup (slow): 60 arcs against 3.40 ns, worst margin +0.955 ns at command_valid
    pass refiner budget outputs setup (slow): 67 arcs against 3.75 ns, worst margin +0.581 ns at command_ready
    pass refiner budget scan_out hold (fast): 20 arcs against 3.75 ns, worst margin +0.146 ns at scan_out[5]
    64 passed, 0 failed

Against handoff-2 (release 1.0), the top's Liberty view at the slow corner
has a minimum period of 7.17 ns on ``clk`` (7.16 ns before), and the
correlator's 7.30 ns. The correlator's broadcast feedthrough keeps +0.191 ns
against its 1.20 ns bound and +0.045 ns against its 0.30 ns minimum, as the
view's arcs read against the bare bounds. Sign-off's margins on the same
paths are +0.112 and +0.017 ns (runs/release-2.0.rst).

Files
-----

=============================== ============ =============================== ============
correlator                      bytes        refiner                         bytes
=============================== ============ =============================== ============
``correlator.gds``              29,661,732   ``refiner.gds``                 83,665,702
``correlator.lef``              290,214      ``refiner.lef``                 117,856
``correlator.v``                2,328,974    ``refiner.v``                   4,654,172
``correlator_slow.lib``         1,488,141    ``refiner_slow.lib``            707,302
``correlator_typ.lib``          1,527,787    ``refiner_typ.lib``             714,742
``correlator_fast.lib``         1,548,709    ``refiner_fast.lib``            718,728
``correlator_slow.spef``        30,103,254   ``refiner_slow.spef``           58,845,811
``correlator_typ.spef``         30,103,253   ``refiner_typ.spef``            58,845,810
``correlator_fast.spef``        30,103,254   ``refiner_fast.spef``           58,845,811
``correlator_func.sdc``         206,799      ``refiner_func.sdc``            100,990
``correlator_shift.sdc``        205,823      ``refiner_shift.sdc``           514,423
=============================== ============ =============================== ============
