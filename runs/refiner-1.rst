Refiner 1: the strip from the netlist
=====================================

The top was placed on its real netlist, with the four correlators as their
abstracts: first with views written from the correlator's tree database, then
again with the views of the routed correlator. The strip is now sized from the
netlist each time the floorplan runs. The fitter is still at about 23,000 cells
and is being cut to about 8,000, so the strip will narrow with it.

===================== ================ ================
figure                views from tree  routed views
===================== ================ ================
cells, synthesis      32,326           31,646
flops                 6,023            6,160
cell area, synthesis  562,000 um2      559,800 um2
strip width           1,650.24 um      1,645.92 um
instances, placed     39,536           38,709
cell area, placed     679,000 um2      679,700 um2
utilization (check)   55.4%            55.6%
setup WNS, slow       -0.58 ns         +0.05 ns
setup TNS, slow       -0.58 ns         0.00 ns
setup WNS, registers  +0.41 ns         +0.39 ns
floorplan check       28 of 28         29 of 29
===================== ================ ================

Slack is with ideal clocks after detailed placement, at the slow corner, with
the correlators timed by their slow views. Hold is not repaired before the
tree and reads -0.24 ns. The netlist changed between the two runs, as the
fitter is being reworked.

The first run's only failing path ran from ``scan_en`` through the
``scan_en`` feedthroughs of the first three instances to
``u_correlator_3/scan_en``. The views from the tree still had that
feedthrough at 1.15 ns; the routed instance has it at 0.71 ns::

    u_correlator_3/scan_en (correlator)     3.90    4.49   -0.58 (VIOLATED)

With the routed views the same endpoint meets by 0.05 ns, and the worst
register path (the broadcast launch register ``read_word[1][34]``) by 0.39 ns.
Each instance's ``scan_en`` feedthrough still takes 1.16 ns in the top, with a
0.94 ns edge at ``scan_en_out``, since repair sees only its 7.5 ns static
bound.
The cell area grew by 1.21 from synthesis to placement, so after the tree the
strip should come to about 57%. The grid joins each instance's TopMetal1 to
the TopMetal2 straps with 150 vias on VDD and 165 on VSS, and left one short
Metal1 channel at the east end uncovered::

    [WARNING PDN-0178] Remaining channel (4893.1200, 1145.1200) - (4910.8800, 1156.9000) on Metal1 for nets: VSS

Not run: the top's clock tree and routing, the antenna cells at the instances'
inputs, and scan.
