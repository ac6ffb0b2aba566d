Refiner 3: the top routed to a merged GDS
=========================================

The top was taken through the clock tree, routing, fill and GDS for the first
time, with the four correlators as the views of correlator-9 and the chains
stitched in the flow. Five runs decided something. The last gave the database,
DEF and GDS in ``build/refiner``, and its figures are given below.

The first run routed with no violation and met timing, but its chain list
was wrong. Timing-driven global placement had already put inverter pairs on
ten of the lanes between the instances, and the stitching script, which
followed only buffers, lost those lanes' correlator segments. Three lanes came
out with no segment and seven with one, so the top flops were also shared out
unevenly (lanes of 576 and 693 flops). The chains in the layout were whole,
only their list was short. The script now follows buffers and inverters,
counts the inversions and stops if a lane reaches a block inverted.

The fitter was reworked twice during these runs, and the strip followed the
netlist with no change to the settings, from 1,642.56 um to 1,521.60 um. That
run ended at 58.0% utilization, since the growth of 1.23 measured on the
correlator leaves out the top's 1,979 antenna cells and its larger share of
hold and tree cells. The top's own growth from synthesis to the routed layout,
1.31, is now the setting. It gave 1,582.56 um, and 1,565.28 um with the second
fitter netlist, and both runs ended at 56.0%:

==================== ========== ========== ========== ========== ==========
figure               synthesis  placement  tree       global     routed
                                                      route
==================== ========== ========== ========== ========== ==========
instances            27,349     32,185     33,338     35,542     35,567
cell area, um2       485,700    605,000    622,300    635,500    635,700
utilization (check)  --         54.4%      55.3%      55.9%      56.0%
setup WNS, slow      --         -4.62 ns   +1.14 ns   +0.42 ns   +0.87 ns
setup TNS, slow      --         -161.2 ns  0.00 ns    0.00 ns    0.00 ns
hold WNS, slow       --         --         +0.17 ns   +0.30 ns   +0.24 ns
hold WNS, fast       --         --         +0.10 ns   +0.10 ns   +0.09 ns
overflow             --         --         --         0          --
router violations    --         --         --         --         0
antenna violations   --         --         --         0          0
==================== ========== ========== ========== ========== ==========

Instances include the six macros and the four correlators, which count as
neither cells nor core in the utilization. The placement figure is not a
timing result: before the tree the clock net into ``u_correlator_0`` has no
buffer, and its 65 ns edge goes into the view's arcs to ``scan_next`` and into
the SRAMs' clock pins. After routing, the worst register path runs inside the
fitter (``u_fitter.operand_delay[1][36]`` to ``u_fitter.u_lane0``, +0.87 ns).
Global route left 1,670 gcell edges over the derated capacity, all with free
tracks, and none over the real tracks. The ECO found nothing to mend.

The tree took ``u_correlator_0/clk`` as a sink with the view's clock tree path
as insertion delay. The pin is clocked at 0.54 ns and the top's registers at
1.72 ns on average, with the instance's own tree of about 1.1 to 1.2 ns in
between. The forwarded clock reaches ``u_correlator_3/clk`` at 1.06 ns.
``scan_en`` reaches ``u_correlator_3`` after 2.05 ns against a budget of
3.62 ns, where refiner-1 had it at 4.49 ns, since the routed views carry the
new ``scan_en_out`` chain.

Before global routing, the antenna script placed 1,096 sg13g2_antennanp at the
instances' input pins and 845 beside the gates that their outputs drive, and
the router added 13 diodes of its own. No top wire lies over an instance: none
of the 593,835 wire segments of the final DEF reaches into an instance's
outline. The merged GDS holds the four correlator instances, each with its own
GDS, and the six strip SRAMs, and KLayout's merge found no missing or orphan
cell.

The floorplan check passed 35 of 35 on the placed DEF, and the shift test on
the placed netlists (``make scan-refiner``) passed::

    scan: 20 chains, longest 843 flops, 18239 checks, 0 errors

Every Metal1 rail of the top has a via stack up to the straps, which the
floorplan check now checks. Which TopMetal1 straps fall into the end strip
(4,809.12 to 4,829.28 um here) depends on the strip's width. Where the pitch
leaves one supply without a strap there, the grid adds one at the core's edge
over the full height (VSS at 4,825.94 um in this run, and both supplies at
1,582.56 um). The Metal1 channel that refiner-1 reported with the views from
the tree did not come back in any of these runs, nor in a floorplan at the
1,650.24 um of that run.

Not checked here: KLayout DRC, LVS and the stricter antenna deck on the merged
GDS, flat timing through the instances, and shift timing in shift mode.
