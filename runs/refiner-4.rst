Refiner 4: the top with port buffers and the reduced fitter
===========================================================

The top was synthesized again with the reduced fitter (16,216 cells where the
second rework had 22,257) and taken to a merged GDS with the four correlators
as the views of correlator-10. The strip followed the netlist, from 1,565.28
um to 1,558.56 um, with no change to the settings.

The scan stitch now buffers the own chains' ``scan_in[16]`` to ``scan_in[19]``
and every ``scan_out`` at their pins, as in the correlator. The first run
showed a second way to lose a port buffer: setup repair after the tree
remapped the AND gate behind the buffer of ``command_valid`` and left the port
on the gate::

    FAIL port buffers: 229 ports that switch, 1 without a buffer ['command_valid meets sg13g2_and2_2 remap14371/A']

The tree stage now buffers such a port again after its repair, and the second
run, from the tree, passed the rule on the routed DEF::

    port buffers: command_valid met 1 cells of logic after repair, buffered again
    PASS port buffers: 229 ports that switch, 0 without a buffer []

Its figures:

==================== ========== ========== ========== ========== ========== ==========
figure               synthesis  placement  tree       global     routed     ECO
                                                      route
==================== ========== ========== ========== ========== ========== ==========
instances            27,376     32,111     33,060     35,499     35,529     35,529
cell area, um2       467,600    599,900    614,300    629,000    629,200    629,200
utilization (check)  --         54.4%      55.1%      55.8%      55.8%      55.8%
setup WNS, slow      --         -5.78 ns   +0.98 ns   +0.70 ns   +0.92 ns   +0.82 ns
setup TNS, slow      --         -228.8 ns  0.00 ns    0.00 ns    0.00 ns    0.00 ns
hold WNS, slow       --         --         +0.20 ns   +0.27 ns   +0.24 ns   +0.33 ns
hold WNS, fast       --         --         +0.10 ns   +0.10 ns   +0.10 ns   +0.06 ns
overflow             --         --         --         0          --         --
router violations    --         --         --         --         0          0
antenna violations   --         --         --         0          0          0
==================== ========== ========== ========== ========== ========== ==========

Instances include the six macros and the four correlators. As in refiner-3,
the placement figure is not a timing result, since the clock into
``u_correlator_0`` has no tree yet. The ECO column is timed with sign-off's
extraction and found nothing to mend. Global route left 1,459 gcell edges over
the derated capacity, all with free tracks. The antenna script placed 1,096
diodes at the instances' inputs and 832 beside the gates that they drive, and
the router added 30 at global route and 30 while routing.

The floorplan check passed 36 of 36 on the placed DEF, and the shift test on
the placed netlists passed::

    scan: 20 chains, longest 839 flops, 18158 checks, 0 errors

A run of sign-off's slack and electrical checks passed electrical (19 of 19,
port buffers among them) and failed slack on two kinds of path::

    fail setup/func/slow_1p08V_125C: -5.1309 ns, u_correlator_3/scan_next[13] to scan_capture_13/D; 16 of 12138 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.53867 ns, u_ring_bridge.request$_DFFE_PP0P_/Q to u_ring_bridge.request_sync.stage_first$_DFF_PP1_/D; 51 of 12118 endpoints miss

The first is the return of the lanes into the capture flops, which the flow
leaves to shift mode but the top's functional constraints still time, as the
correlator's once did for ``scan_next``. The second group is shift-mode hold
between ``ring_clk`` and ``clk`` (the bridge's synchronizer and the fitter
SRAM's address, down to -0.25 ns at the fast corner), which the flow never
sees, since its mode leaves that crossing out. Both need the top's
constraints first.

Not checked here: the whole sign-off of the top, flat timing through the
instances and the stricter antenna deck on the merged GDS.
