Refiner stand-in through placement
==================================

The stand-in has the refiner's ports, the four sample macros
(RM_IHPSG13_1P_256x64), the two shape macros (RM_IHPSG13_1P_256x32), launch and
fitter input registers, a multiply-accumulate as filler logic, and four
instances of the correlator's abstract (LEF and slow and fast timing views
written from the placed correlator stand-in). It has about 11,900 instances and
288 flops, far below the top's planned 13,000 cells.

The run fixed the top's outline at 4,584.48 x 1,160.46 um: the instance's new
height (see the correlator record) needs a core of 305 rows. The strip rows, the
instance row, the routing blockages over the instances and the west-edge pins
all pass the floorplan check (28 of 28).

====================== =================
figure                 value
====================== =================
instances              11,881
utilization (check)    44.3% of strip, channels and end strip
WNS, slow corner       -3.00 ns
TNS, slow corner       -332.4 ns
====================== =================

The worst path runs from a shape macro's read port into the stand-in's
multiply-accumulate, which is not pipelined, so the slack says nothing about the
real top. The grid printed one warning, where a TopMetal1 strap ends at the
edge of a sample macro's keep-out::

    [WARNING PDN-0110] No via inserted between TopMetal1 and TopMetal2 at (9.4800, 781.8300) - (11.6800, 782.2800) on VSS

Not checked: the abstract's timing views were written with both corners
loaded in one session, so the fast view is not yet fit for hold at the top.
Clock tree, routing and antennas at the instances' inputs are later work.
