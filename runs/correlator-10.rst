Correlator 10: port buffers and a wider broadcast margin
========================================================

The second sign-off (see signoff-correlator-2) failed the correlator of run
correlator-9 on two layout items, besides two constraint misses that the
constraints now cover::

    FAIL  electrical  port_buffers: 19 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5], scan_in[6], scan_next[0], ...
    FAIL  slack  output_setup/func/slow_1p08V_125C: -0.011874 ns, broadcast_in[34] to broadcast_out[34]; 6 of 308 endpoints miss

This run took the correlator from synthesis to GDS and views again with both
mended. The netlist is that of correlator-9.

Port buffers
------------

The scan stitch tied each free ``scan_in`` to the scan input of the chain's
first flop and each ``scan_next`` to the Q of the segment's end latch. Repair
later put a buffer or delay cell in front of 13 of the inputs, but three
inputs and all 16 outputs still met a flop or latch. The
stitch now puts a buffer at the pin of every chain port (``sg13g2_buf_2`` on
inputs, ``sg13g2_buf_4`` on outputs) and keeps it out of repair. At the top
this covers the own chains' ``scan_in`` and every ``scan_out``.

At the top, setup repair after the tree remapped the gate behind the port
buffer of ``command_valid`` and took the buffer away. The tree stage now lists
the ports that meet only buffers before its repair and buffers again any that
lost its buffer. In the correlator it found none.

The floorplan check has a new rule for every port of the level: an input may
reach only buffers, inverters, delay cells and diodes, and an output must be
driven by one of the first three and drive nothing else. Ports under case
analysis are left out, and clock ports until the tree is built. On the routed
DEF of correlator-9 the rule failed on exactly the 19 ports that sign-off
named, and on the previous routed top on 36 ports::

    FAIL port buffers: 600 ports that switch, 19 without a buffer ['scan_in[4] meets sg13g2_sdfrbpq_1 node.reg_addr\[1\]$_DFFE_PP_/SCD', ...

Broadcast margin
----------------

The flow's timing after routing differed from sign-off's in two ways. Sign-off
takes the capacitance of the kit's extraction times 1.12 at the slow corner
and 0.88 at the fast one, and it extracts with the technology LEF's cut
resistances, where the platform's RC settings leave a tenth of them in the
database (2 ohm for Via1 against 20). The ECO now extracts with the kit's rules
and the LEF's cut resistances and times each corner from its own scaled copy.
On the layout of correlator-9 this gave -15 ps where sign-off had -12 ps and
the flow's old timing +20 ps. The views and the stage timing read the same
corner files.

The broadcast bits sit between the maximum at the slow corner and the
minimum at the fast one, with about 0.1 ns between them. A first ECO at an aim
of 60 ps stepped single cells and found none that fit, because a delay cell
one step faster costs more fast hold than most bits have (on one bit
``sg13g2_dlygate4sd3_1`` to ``sd2_1`` gave 0.32 ns of setup for 0.12 ns of
hold). The ECO now also tries that step together with another cell of the
path changed to any cell of the list, and keeps the move with the least hold
lost for each ps gained. Two further lessons came from trial runs:

- Hold repair after the sizing padded the ends that met hold narrowly and
  took back most of the gain. It now runs only when hold fails.
- The new route of the widened cells took back about 30 ps, so the sizing
  aims at 90 ps and leaves 10 ps of hold, and routes and extracts again until
  the 60 ps hold, for at most three rounds.

One round was enough::

    eco before: setup WNS -0.073 ns, TNS -0.69 ns at slow, hold WNS 0.189 ns at slow, 0.054 ns at fast
    eco round 1 resized: setup WNS 0.094 ns, TNS 0.00 ns at slow, hold WNS 0.189 ns at slow, 0.011 ns at fast
    eco round 1 routed: setup WNS 0.063 ns, TNS 0.00 ns at slow, hold WNS 0.187 ns at slow, 0.015 ns at fast

It resized 213 cells and routed 485 nets again with no violation.

Figures
-------

==================== ========== ========== ========== ========== ========== ==========
figure               synthesis  placement  tree       global     routed     ECO
                                                      route
==================== ========== ========== ========== ========== ========== ==========
instances            18,589     20,492     21,206     21,475     21,475     21,475
cell area, um2       286,500    339,500    351,800    353,900    353,900    355,900
utilization (check)  --         54.5%      55.9%      56.1%      56.1%      56.3%
setup WNS, slow      --         +0.66 ns   +0.01 ns   +0.01 ns   -0.03 ns   +0.06 ns
setup TNS, slow      --         0.00 ns    0.00 ns    0.00 ns    -0.05 ns   0.00 ns
hold WNS, slow       --         --         +0.23 ns   +0.22 ns   +0.11 ns   +0.19 ns
hold WNS, fast       --         --         +0.10 ns   +0.06 ns   +0.05 ns   +0.015 ns
overflow             --         --         --         0          --         --
router violations    --         --         --         --         0          0
antenna violations   --         --         --         0          0          0
==================== ========== ========== ========== ========== ========== ==========

The routed column is the flow's own extraction, the ECO column the sign-off
extraction. Global route left 4 gcell edges one track over the derated
capacity, all with free tracks, and put in one diode.

Before and after
----------------

A run of sign-off's slack and electrical checks on the new layout passed all
58 items:

================================== ================ ================
sign-off item                      correlator-9     correlator-10
================================== ================ ================
port buffers                       19 ports missing 0
broadcast setup, slow              -0.012 ns        +0.066 ns
broadcast hold, fast               +0.046 ns        +0.014 ns
setup, registers, slow             -2.33 ns         +0.84 ns
hold, registers, fast              +0.075 ns        +0.064 ns
flow's own broadcast setup         +0.02 ns         +0.06 ns
================================== ================ ================

The register setup of correlator-9 is the ``scan_in`` crossing into
``ring_clk``, which the constraints now bound.

The floorplan check passed 24 of 24 on the placed DEF, and the port rule also
on the routed DEF. The shift test on the placed netlist passed::

    scan: 16 chains, longest 173 flops, 7635 checks, 0 errors

The run was repeated from the tree with the port restore in place and gave
the same database, so the ECO, DEF, GDS and views were kept.

Not checked here: the whole sign-off (DRC, LVS, antennas in the GDS, the
equivalence of the placed netlist with the new buffers), and the typical
corner in the flow. The broadcast hold at the fast corner is 14 ps, which
leaves little for a later change of the feedthrough.
