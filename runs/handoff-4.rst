Hand-off views of release 3.0
=============================

``make handoff`` wrote the views of both levels from the final databases of
the whole run run7 (commit 1d1c95c, runs/release-3.0.rst), in the same clone
and build folder, after the run. ``make check-handoff``, at commit 6bb060d,
then read them back as an integrator would. It compared each level's LEF with
release 3.0's outline and pins (``tests/fixtures/release-3.0``, written from
these LEFs) and each signal pin's layer and rows with release 1.0's
(``tests/fixtures/release-1.0``). It passed 66 checks and failed none. Some
of its lines, with the clone's paths cut::

    pass correlator files: 11 views
    pass correlator outline and pins: 603 lines equal to tests/fixtures/release-3.0/correlator_geometry.txt
    pass correlator pin rows: 602 pins at the layers and rows of tests/fixtures/release-1.0/correlator_geometry.txt
    pass correlator view read (slow): linked; 1 period checks, worst u_correlator/clk 7.21 ns against 7.50 ns
    pass correlator func netlist read (slow): linked with parasitics; setup +0.096 ns, hold +0.185 ns, ...
    pass correlator func netlist read (fast): linked with parasitics; setup +0.877 ns, hold +0.009 ns, ...
    pass correlator budget broadcast max (slow): 48 arcs against 1.20 ns, worst margin +0.179 ns ...
    pass correlator budget broadcast min (fast): 48 arcs against 0.30 ns, worst margin +0.040 ns ...
    pass refiner files: 11 views
    pass refiner outline and pins: 232 lines equal to tests/fixtures/release-3.0/refiner_geometry.txt
    pass refiner pin rows: 231 pins at the layers and rows of tests/fixtures/release-1.0/refiner_geometry.txt
    pass refiner view read (slow): linked; 1 period checks, worst u_refiner/clk 7.37 ns against 7.50 ns
    pass refiner func netlist read (slow): linked with parasitics; setup +0.125 ns, hold +0.317 ns, ...
    pass refiner func netlist read (fast): linked with parasitics; setup +2.412 ns, hold +0.089 ns, ...
    pass refiner budget commands setup (slow): 60 arcs against 3.40 ns, worst margin +0.695 ns at command_valid
    pass refiner budget outputs setup (slow): 67 arcs against 3.75 ns, worst margin +0.762 ns at command_ready
    pass refiner budget scan_out hold (fast): 20 arcs against 3.75 ns, worst margin +0.150 ns at scan_out[3]
    66 passed, 0 failed

Against handoff-3 (release 2.0), the outlines changed and the pins did not:
the correlator is 740.16 um wide (779.52 before), with its east pins at
x = 739.16 to 740.16 um, and the top is 4,671.84 um wide (4,829.28 before),
with every pin where it was. The top's Liberty view at the slow corner has a
minimum period of 7.37 ns on ``clk`` (7.17 ns before), from the thinner setup
margin of the broadcast launch (runs/release-3.0.rst), and the correlator's
7.21 ns (7.30 ns). The correlator's broadcast feedthrough keeps +0.179 ns
against its 1.20 ns bound and +0.040 ns against its 0.30 ns minimum, as the
view's arcs read against the bare bounds (+0.191 and +0.045 ns before).

Files
-----

=============================== ============ =============================== ============
correlator                      bytes        refiner                         bytes
=============================== ============ =============================== ============
``correlator.gds``              28,660,138   ``refiner.gds``                 83,161,484
``correlator.lef``              287,364      ``refiner.lef``                 114,092
``correlator.v``                2,332,608    ``refiner.v``                   4,687,295
``correlator_slow.lib``         1,452,298    ``refiner_slow.lib``            704,053
``correlator_typ.lib``          1,445,772    ``refiner_typ.lib``             712,338
``correlator_fast.lib``         1,472,109    ``refiner_fast.lib``            715,178
``correlator_slow.spef``        29,519,611   ``refiner_slow.spef``           59,784,851
``correlator_typ.spef``         29,519,610   ``refiner_typ.spef``            59,784,850
``correlator_fast.spef``        29,519,611   ``refiner_fast.spef``           59,784,851
``correlator_func.sdc``         213,703      ``refiner_func.sdc``            105,934
``correlator_shift.sdc``        212,727      ``refiner_shift.sdc``           519,367
=============================== ============ =============================== ============
