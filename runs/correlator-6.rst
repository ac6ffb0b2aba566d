Correlator 6: routed, GDS and abstract
======================================

The sixth run took the correlator from the netlist to GDS in the 779.52 x
1,149.12 um outline, with the feedthrough buffers at their pins, no corridor
blockage and the forwarded clock's port net split after the tree. Slack is at
the slow corner with 5% derates and 225 ps of setup uncertainty, by placement
estimates up to the tree, global-route estimates at global route, and extracted
parasitics after routing. Hold is given at the slow and the fast corner.

==================== ========== ========== ========== ========== ==========
figure               synthesis  placement  tree       global     routed
                                                      route
==================== ========== ========== ========== ========== ==========
instances            18,600     20,636     21,317     21,493     21,493
cell area, um2       286,500    341,000    355,000    356,300    356,300
utilization (check)  --         54.6%      56.2%      56.4%      56.4%
setup WNS, all       --         +0.76 ns   -0.38 ns   -0.28 ns   -0.25 ns
setup TNS, all       --         0.00 ns    -16.3 ns   -13.0 ns   -11.0 ns
setup WNS, registers --         +0.92 ns   +0.90 ns   +0.93 ns   +0.91 ns
hold WNS, slow       --         --         +0.24 ns   +0.23 ns   +0.16 ns
hold WNS, fast       --         --         +0.10 ns   +0.09 ns   +0.06 ns
overflow             --         --         --         0          --
router violations    --         --         --         --         0
==================== ========== ========== ========== ========== ==========

Placement is timed with ideal clocks, and its hold is left to the tree. Global
route left one gcell edge a track over the derated capacity, with free tracks
on it, and no antenna violation. The router cleared its last violation in the
fifth pass::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Every failing endpoint is one of the 48 ``broadcast_out`` bounds. The
feedthrough itself takes 0.21 ns. The input delay of 4.5 ns counts from the
registers' mean clock arrival (1.24 ns) once the tree is built, while the
5.7 ns bound ignores clock latency, so the feedthrough is left 1.2 - 1.24 ns::

    Startpoint: broadcast_in[23] (input port clocked by clk)
    Endpoint: broadcast_out[23] (output port)
                              4.50    5.74 ^ input external delay
         1    0.13    0.12    0.17    5.92 ^ feedthrough_broadcast_out_23/X (sg13g2_buf_8)
                                     -0.25   slack (VIOLATED)

The bound needs the mean arrival added, as the input delay has it. Until then,
repair sizes these buffers up to sg13g2_buf_8 in vain, which is why the
broadcast feedthroughs came out faster than the forwarded clock.

=================================== =========== =========== ==========
feedthrough, routed                 slow        fast        budget
=================================== =========== =========== ==========
data, fastest (``broadcast_out``)   0.16 ns     0.07 ns
data, slowest (``scan_back_out``)   0.95 ns     0.40 ns     1.2 ns
``clk`` to ``clk_out``              0.22 ns                 0.5 ns
macros' clock ahead of registers    0.51 ns                 about 0.5
=================================== =========== =========== ==========

The tree was built with the router's own options for a 0.3 ns skew bound and
for pin latencies built as skew, which the tool layer supplies. A trial from
the same placement with the open flow's tree options alone reached global
route with 0.80 ns of tree skew, the macros 0.78 ns ahead, a mean register
latency of 1.39 ns instead of 1.24 ns, and a setup WNS of -0.40 ns, again all on
the ``broadcast_out`` bounds, which grow with the latency.

The ring and scan return lanes are bounded at 3 ns, so repair left them at
their first buffers. The forwarded clock is routed on Metal5 with the
``forwarded_clock`` rule (726 um of its 770 um), with short Metal4 jogs and
tapers at its pins.

The final database gave ``build/correlator/final.def`` and ``final.gds``, and
the abstract: ``correlator.lef`` and ``correlator_slow.lib``, ``_typ.lib`` and
``_fast.lib``, one session a corner. The views differ by corner as they should
(``return_out[0]`` from ``clk``: 1.52, 0.97 and 0.67 ns at the lightest load).

Not checked here: KLayout DRC and LVS, antennas in the GDS beyond the router's
check, the scan chains (not stitched yet), and timing at the typical corner.
