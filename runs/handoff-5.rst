Hand-off views of release 4.0
=============================

``make handoff`` wrote the views of both levels from the final databases of
the whole run run9 (commit 812c0eb, runs/release-4.0.rst), in the same clone
and build folder, after the run. ``make check-handoff`` then read them back
as an integrator would. It compared each level's LEF with release 3.0's
outline and pins and each signal pin's layer and rows with release 1.0's, and
each netlist with the level's list of spare cells. It passed 68 checks and
failed none. Some of its lines, with the clone's paths cut::

    pass correlator files: 11 views
    pass correlator spares: 194 recorded, 194 in the netlist, 0 missing or of another master
    pass correlator outline and pins: 603 lines equal to tests/fixtures/release-3.0/correlator_geometry.txt
    pass correlator pin rows: 602 pins at the layers and rows of tests/fixtures/release-1.0/correlator_geometry.txt
    pass correlator view read (slow): linked; 1 period checks, worst u_correlator/clk 7.17 ns against 7.50 ns
    pass correlator budget broadcast max (slow): 48 arcs against 1.20 ns, worst margin +0.142 ns ...
    pass correlator budget return max (slow): 168 arcs against 1.20 ns, worst margin +0.777 ns ... (arc 0.423 ns)
    pass correlator budget broadcast min (fast): 48 arcs against 0.30 ns, worst margin +0.047 ns ...
    pass refiner files: 11 views
    pass refiner spares: 731 recorded, 731 in the netlist, 0 missing or of another master
    pass refiner outline and pins: 232 lines equal to tests/fixtures/release-3.0/refiner_geometry.txt
    pass refiner pin rows: 231 pins at the layers and rows of tests/fixtures/release-1.0/refiner_geometry.txt
    pass refiner view read (slow): linked; 1 period checks, worst u_refiner/clk 7.03 ns against 7.50 ns
    pass refiner func netlist read (slow): linked with parasitics; setup +0.467 ns, hold +0.317 ns, ...
    pass refiner budget commands setup (slow): 60 arcs against 3.40 ns, worst margin +1.065 ns at command_valid
    pass refiner budget scan_out hold (fast): 20 arcs against 3.75 ns, worst margin +0.139 ns at scan_out[3]
    68 passed, 0 failed

Against handoff-4 (release 3.0), the outlines and pins are unchanged, and the
spares row is new. It counts the spares with logic; the hand-off netlist
leaves out every antenna diode, the 16 and 61 spare ones too, which are in
the GDS. The top's Liberty view at the slow corner has a minimum period of
7.03 ns on ``clk`` (7.37 ns before), from the wider setup margin, and the
correlator's 7.17 ns (7.21 ns). The return feedthrough's slowest arc in the
view is 0.423 ns against its 1.2 ns bound (0.905 ns before). The broadcast
feedthrough keeps +0.142 ns against its 1.20 ns bound and +0.047 ns against
its 0.30 ns minimum as the view's arcs read against the bare bounds (+0.179
and +0.040 ns before).

Files
-----

=============================== ============ =============================== ============
correlator                      bytes        refiner                         bytes
=============================== ============ =============================== ============
``correlator.gds``              28,483,722   ``refiner.gds``                 83,794,888
``correlator.lef``              295,319      ``refiner.lef``                 114,172
``correlator.v``                2,359,221    ``refiner.v``                   4,781,009
``correlator_slow.lib``         1,523,925    ``refiner_slow.lib``            715,490
``correlator_typ.lib``          1,568,534    ``refiner_typ.lib``             726,746
``correlator_fast.lib``         1,574,343    ``refiner_fast.lib``            748,361
``correlator_slow.spef``        29,416,465   ``refiner_slow.spef``           61,197,920
``correlator_typ.spef``         29,416,464   ``refiner_typ.spef``            61,197,919
``correlator_fast.spef``        29,416,465   ``refiner_fast.spef``           61,197,920
``correlator_func.sdc``         207,335      ``refiner_func.sdc``            108,640
``correlator_shift.sdc``        206,359      ``refiner_shift.sdc``           522,073
=============================== ============ =============================== ============
