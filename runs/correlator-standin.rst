Correlator stand-in through placement
=====================================

The stand-in has the correlator's ports, both RM_IHPSG13_1P_256x48 macros, a
32-tap array with its holding bank, the surface read-modify-write and the
feedthroughs, about 15,500 cells and 2,345 flops after synthesis. It is smaller
than the planned 400,000 um2, so utilization reads about 46% where the real
instance should reach 56%.

Synthesis buffers
-----------------

The first run removed the netlist's buffers at the floorplan
(REMOVE_ABC_BUFFERS), as is usual for the open synthesis script. Our netlist is
already sized for the clock, and without its buffers the worst path lost about
a nanosecond. We dropped the setting and the floorplan now only resizes.

Core snapped to rows
--------------------

The floorplan moved the core's lower edge from 2.52 um to 3.78 um and the core
lost a row::

    [WARNING IFP-0028] Core area lower left (2.880, 2.520) snapped to (2.880, 3.780).
    [INFO IFP-0102] Core area:                       967204.022 um^2

The die is now 1,149.12 um high, with the core from 3.78 um to 1,145.34 um, 302
rows. The top's core was raised to 305 rows to hold it.

Results
-------

====================== ========= ========= =========
figure                 run 1     run 2     run 3
====================== ========= ========= =========
instances              17,017    17,017    17,079
utilization (check)    --        45.0%     46.0%
WNS, slow corner       -4.61 ns  -3.61 ns  -3.71 ns
TNS, slow corner       -201.0 ns -95.8 ns  -129.1 ns
floorplan check        --        16 of 16  16 of 16
====================== ========= ========= =========

The worst paths are the stand-in's own unpipelined logic (the tap adders and
the read-modify-write adder), so the slack says nothing about the real
correlator yet. In run 3 the south macro's back edge was also moved onto the
0.42 um grid upwards, so that its back halo is at least 10 um (it was 9.66 um).

The picture shows the cells gathered around both macros and few in the
corridor. The stand-in has little logic at the pins, so the corridor stays
empty. Whether the real input and return registers sit at the west edge must be
checked again on the RTL.

Not checked: clock tree, routing, antennas and the scan chains, which are not
stitched yet.
