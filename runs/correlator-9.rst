Correlator 9: routed with scan, ECO and views
=============================================

The ninth run took the correlator from synthesis to GDS with the corrected
broadcast bounds, the chains stitched in the flow and all three shift-path
exceptions of correlator-7. Routing left two broadcast feedthroughs late by up
to 29 ps, which an ECO on the routed database mended. The final database, its
DEF and GDS and the four views come from the ECO. The run was repeated once
from placement, after a change to the stitching script that touches only the
top, and gave the same figures.

==================== ========== ========== ========== ========== ========== ==========
figure               synthesis  placement  tree       global     routed     ECO
                                                      route
==================== ========== ========== ========== ========== ========== ==========
instances            18,589     20,463     20,907     21,252     21,252     21,252
cell area, um2       286,500    339,200    346,700    350,400    350,400    350,600
utilization (check)  --         54.4%      55.3%      55.7%      55.7%      55.7%
setup WNS, slow      --         +0.66 ns   +0.00 ns   +0.02 ns   -0.03 ns   +0.02 ns
setup TNS, slow      --         0.00 ns    0.00 ns    0.00 ns    -0.03 ns   0.00 ns
hold WNS, slow       --         --         +0.25 ns   +0.22 ns   +0.15 ns   +0.15 ns
hold WNS, fast       --         --         +0.10 ns   +0.06 ns   +0.06 ns   +0.06 ns
overflow             --         --         --         0          --         --
router violations    --         --         --         --         0          0
antenna violations   --         --         --         0          0          0
==================== ========== ========== ========== ========== ========== ==========

Instances include the two macros, and the cell area leaves them and the fill
out. Global route left 7 gcell edges one track over the derated capacity, all
with free tracks, and put in 4 diodes. Placement is timed with ideal clocks,
and its hold is left to the tree.

Every end that came close is a ``broadcast_out`` bound. The maximum now adds
the registers' mean arrival (1.16 ns, midway between early and late) and comes
to 6.86 ns. The input delay counts from the late arrival of a reference
register (1.23 ns), so the feedthrough may take 1.13 ns at the slow corner. The
minimum of 0.85 ns makes hold repair hold each bit at least 0.42 ns at the fast
corner, with the 0.1 ns hold margin, and that costs about 1.1 ns at the slow
corner. Two bits ended a little over::

    broadcast_out[41] (output)              6.86    6.88   -0.03 (VIOLATED)
    broadcast_out[8] (output)               6.86    6.86    0.00 (VIOLATED)

The ECO (``make eco-correlator``) stepped 17 buffers and delay cells on the
late paths to the next faster cell, keeping the hold of each end at the fast
corner, and routed the 109 touched nets again with no violation::

    eco before: setup WNS -0.029 ns, TNS -0.03 ns at slow, hold WNS 0.154 ns at slow, 0.062 ns at fast
    eco resized: setup WNS 0.031 ns, TNS 0.00 ns at slow, hold WNS 0.154 ns at slow, 0.062 ns at fast

Extracted again, the worst end kept 20 ps. A first ECO with the router's own
setup repair, limited to sizing, gave its repair back as worse than it began,
and one that stopped at zero slack ended 6 ps short after extraction, hence
the aim of 30 ps.

=================================== =========== =========== ==========
after the ECO                       slow        fast        budget
=================================== =========== =========== ==========
data, fastest (``return_out``)      0.30 ns     0.13 ns
data, slowest (``broadcast_out``)   1.11 ns     0.48 ns     1.13 ns
``scan_en`` to ``scan_en_out``      0.48 ns                 7.5 ns
edge at ``scan_en_out``             0.07 ns                 was 0.94 ns
``clk`` to ``clk_out``              0.22 ns                 0.5 ns
macros' clock ahead of registers    0.62 ns                 about 0.5
=================================== =========== =========== ==========

The floorplan check passed 23 of 23 on the placed DEF, the chain checks and
the new supply rail check among them. Each new check was seen to fail on a bad
input: a chain list with one lane dropped, one end latch removed, one count of
1,200 and two synchronizer first stages moved to the ends of their segments
failed all five chain checks, and a copy of the DEF without the via stacks of
the top VSS rail failed the rail check on two stretches::

    FAIL chain count: 15 lanes and 0 own chains, expected 16 and 0 (SCAN_LANES 16)
    FAIL lockup latches: 17 latches, 3 faults ['lane_3: ends without a latch before scan_next[3]', ...
    FAIL supply rails joined: 373 rail stretches, 2 without a via stack ['VSS 690.24 to 776.64 um at 1145.34', ...

The shift test on the placed netlist (``make scan-correlator``) passed::

    scan: 16 chains, longest 173 flops, 7635 checks, 0 errors

Not checked here: KLayout DRC and LVS, antennas in the GDS beyond the router's
check, shift timing in shift mode, and the typical corner. In the functional
mode the constraints still bound ``scan_next`` by 3.75 ns, which the end
latches miss by 0.8 ns, since they open on the falling edge.
