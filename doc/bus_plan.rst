Yakima-CORR bus plan
====================

The top's strip reaches the four correlator instances over wiring that runs
east through each instance's corridor and back. No feedthrough holds a
register. Every station of a bus is either in the top's strip or inside the
instance that uses it, and the same netlist serves all four positions, so a
latency that holds at one position holds at all of them. The budgets for each
hop are derived in the Yakima-CORR plan, section "Port budgets", and the pin
order of the corridor in section "Pins and corridor".

Buses
-----

The stations are the registers that a bus passes. The names are those of the
routed databases, where every register keeps its RTL name.

====================== ======= ============ ============================================================
bus                    bits    clock        stations
====================== ======= ============ ============================================================
broadcast              48      ``clk``      sample macro, read register at its pins, launch register
                                            (``u_broadcast_launch.launch_*``, top), input register
                                            (``bus_*``, instance)
return slots           4 x 56  ``clk``      surface macro, read register at its pins, return register
                                            (``surface.slot``, instance), fitter input register
                                            (``g_points[j].point_*``, top)
ring, forward          1 + 8   ``ring_clk`` node 0 (``u_ring_bridge.ring_next_*``, top), then the node
                                            register (``node.out_*``) of each instance
ring, return lane      1 + 8   ``ring_clk`` none in any instance, ``ring_out_*`` register at the top
scan lanes, forward    16      ``clk``      one chain segment of each lane in each instance, ending in a
                                            lockup latch (``scan_lockup_*``)
scan lanes, return     16      ``clk``      none in any instance, a rising-edge ``clk`` flop per lane at
                                            the top's west edge (``scan_capture_*``), driving ``scan_out``
clocks                 2       --           none
resets, test controls  4       --           none in a feedthrough, and a ``reset_sync`` for each reset
                                            in every level
====================== ======= ============ ============================================================

The clocks are ``clk`` and ``ring_clk``, the resets and test controls ``rst_n``,
``ring_rst_n``, ``scan_en`` and ``test_mode``. The raw resets are forwarded, so
that every level releases them through its own two-stage synchronizer.

The return slots shift by one slot at every hop: correlator ``j`` drives slot 0
of its ``return_out`` and its point reaches the top on slot ``j``. The fitter
reads the point flags and the tap (bits 48 to 54) of slot 0 only, so synthesis
left no fitter input register for those bits of slots 1 to 3. They still cross
the feedthroughs but end at ``u_correlator_0``. The ring's far end is closed by
the top, which wires ``ring_next`` of ``u_correlator_3`` to its
``ring_back_in``.

Positions
---------

The number of feedthroughs that a bus crosses grows with the position, and
the number of stations does not:

=================================================== ====== ====== ====== ======
path                                                pos. 0 pos. 1 pos. 2 pos. 3
=================================================== ====== ====== ====== ======
broadcast, feedthroughs up to the input register    0      1      2      3
return slot, feedthroughs up to the top             0      1      2      3
ring, node registers up to this node, node 0 too    2      3      4      5
ring return lane, feedthroughs from the far end     4      4      4      4
scan return lane, feedthroughs from the far end     4      4      4      4
clock and reset hops up to this instance            0      1      2      3
=================================================== ====== ====== ====== ======

Layers and repeaters
--------------------

We read the wiring back from the routed databases of both levels, the
correlator's and the top's final databases of the ECO variant. The figures
below were made at commit d8a72e7, with the correlator of run correlator-10
and the top as routed again after its scan chains were changed to end on
``clk`` flops. ``make bus-layers`` runs ``flow/scripts/bus_layers.tcl`` in the
router on each level. From every bus pin the script follows the nets through
buffers and inverters, which count as repeaters, to the first other cell or
port, and decodes each net's routed wire into segments. A segment's length is
added to its layer, and the small patches that the router adds are counted
apart. For every net the segments and patches must add up to the length that
the database gives for the whole wire. ``scripts/bus_plan.py`` then joins the
traces of both levels into the path of every bit and writes the tables below
to ``build/busplan/bus_tables.rst``.

A path starts at the last station before the instance and ends at the
station in it. Inside the correlator it uses the instance's own nets, which
are the same at every position, so a path to position ``k`` takes the top's
wires, ``k`` feedthroughs of the correlator and the channels between them.
A net is counted whole on every path through it, branches to other loads
included. The figures are the mean per bit, in um. The totals include the
patches, and no bus wire runs on Metal1 beyond its pin vias.

The clocks end at the instance's pin, so the table holds the forwarded clock
and not the tree behind the pin. The resets end at the first stage of the
instance's synchronizer, and ``scan_en`` and ``test_mode`` at the pin. The
ring ends at the node's input logic. The return lanes are given per hop: the
row of position ``k`` runs from the station or pin east of instance ``k``
through its feedthrough, the row of position 3 starts at the node register or
end latch of ``u_correlator_3``, and the row of position 0 ends at the top's
register.

================ ==== ==== === ==== === ==== ===== ===============
bus              pos. bits M2  M3   M4  M5   total repeaters
================ ==== ==== === ==== === ==== ===== ===============
broadcast        0    47   23  243  144 723  1135  1 to 3 (1.2)
broadcast        1    47   52  357  196 1499 2108  4 to 7 (4.8)
broadcast        2    47   88  475  285 2276 3130  7 to 13 (8.3)
broadcast        3    47   120 593  375 3052 4149  10 to 19 (11.9)
return slot      0    56   27  81   20  101  230   1 to 3 (2.2)
return slot      1    49   43  230  152 738  1166  2
return slot      2    49   59  374  79  1448 1963  3
return slot      3    49   84  557  292 2055 2994  4
ring             0    9    33  177  24  109  344   1
ring             1    9    51  272  47  516  887   2
ring             2    9    90  275  59  516  943   2
ring             3    9    85  271  64  519  942   2
ring return lane 0    9    38  475  56  604  1175  1 to 2 (1.1)
ring return lane 1    9    24  448  63  371  908   1
ring return lane 2    9    57  449  38  370  916   1
ring return lane 3    9    56  647  90  861  1657  2
scan lanes       0    16   54  324  423 1299 2102  2 to 4 (3.8)
scan lanes       1    16   104 56   349 24   534   2 to 3 (2.8)
scan lanes       2    16   108 58   394 24   586   2 to 3 (2.8)
scan lanes       3    16   112 56   388 24   583   2 to 3 (2.8)
scan return lane 0    16   29  830  342 1550 2753  2 to 3 (2.3)
scan return lane 1    16   31  220  43  595  891   1
scan return lane 2    16   23  219  54  596  894   1
scan return lane 3    16   81  231  248 584  1146  2
clk              0    1    3   6    155 1633 1801  4
clk              1    1    3   12   193 2464 2680  5
clk              2    1    3   18   250 3295 3577  6
clk              3    1    3   24   307 4126 4474  7
ring_clk         0    1    5   6    280 2042 2338  5
ring_clk         1    1    8   8    312 2871 3206  6
ring_clk         2    1    10  9    364 3699 4092  7
ring_clk         3    1    12  11   415 4528 4978  8
rst_n            0    1    66  384  118 1257 1832  13
rst_n            1    1    101 443  125 2010 2685  14
rst_n            2    1    109 502  177 2762 3558  15
rst_n            3    1    117 561  229 3514 4431  16
ring_rst_n       0    1    39  646  204 1017 1909  8
ring_rst_n       1    1    78  1002 213 1506 2803  9
ring_rst_n       2    1    136 1358 222 1994 3717  10
ring_rst_n       3    1    194 1714 231 2483 4630  11
scan_en          0    1    20  97   223 1503 1847  4
scan_en          1    1    54  365  238 2057 2720  7
scan_en          2    1    61  634  298 2612 3613  10
scan_en          3    1    67  903  357 3166 4506  13
test_mode        0    1    39  283  750 1604 2679  3
test_mode        1    1    69  349  754 2354 3529  4
test_mode        2    1    119 414  759 3103 4399  5
test_mode        3    1    168 479  764 3853 5269  6
================ ==== ==== === ==== === ==== ===== ===============

Repeater counts are given as the range over the bits with the mean in
parentheses. Bit 42 of the broadcast has no input register and is left out
of its rows. The paths are made of the pieces below. The channels between
instances are averaged over all hops, and the bits column counts each hop
apart:

================ ============================================ ==== == === === ==== ===== ============ ======================================================
bus              piece                                        bits M2 M3  M4  M5   total repeaters    cells, all bits
================ ============================================ ==== == === === ==== ===== ============ ======================================================
broadcast        top, launch register to u_correlator_0       48   11 109 83  507  711   0 to 1 (0.1) buf_2 2, buf_1 1
broadcast        correlator, pin to input register            47   11 135 59  208  413   1 to 3 (1.1) buf_1 52, dlygate4sd1_1 1, dlygate4sd2_1 1
broadcast        correlator, feedthrough                      48   24 94  43  764  927   3 to 6 (3.6) buf_16 55, dlygate4sd2_1 54, buf_8 18, buf_4 15,
                                                                                                      buf_1 12, dlygate4sd3_1 8, dlygate4sd1_1 7, buf_2 2
broadcast        top, channel between instances               144  8  21  33  13   76    0            --
return slot      correlator, return register to pin           56   15 37  7   71   131   1            buf_1 47, buf_2 9
return slot      top, u_correlator_0 to fitter input register 203  6  31  66  28   131   0 to 2 (0.3) buf_1 70
return slot      top, channel between instances               294  20 23  35  11   90    0            --
return slot      correlator, feedthrough                      147  1  142 5   638  788   1            buf_2 131, buf_4 10, buf_1 6
ring             top, node 0 to u_correlator_0                9    6  139 5   105  256   0            --
ring             correlator, pin to node                      9    27 38  18  4    88    1            buf_1 9
ring             correlator, node register to pin             9    12 213 20  501  748   1            buf_1 9
ring             top, channel between instances               27   37 22  18  11   88    0            --
ring return lane top, channel between instances               27   35 22  25  14   96    0            --
ring return lane correlator, feedthrough                      9    4  426 22  356  810   1            buf_1 9
ring return lane top, u_correlator_0 to ring_out register     9    2  28  16  234  280   0 to 1 (0.1) buf_1 1
ring return lane correlator, node register to pin             9    12 213 20  501  748   1            buf_1 9
ring return lane top, loop at u_correlator_3                  9    40 8   47  3    98    0            --
scan lanes       top, scan_in port to u_correlator_0          16   13 310 261 1288 1874  1 to 2 (1.9) buf_1 16, buf_2 15
scan lanes       correlator, pin to first flop                16   41 14  161 12   228   1 to 2 (1.8) buf_2 17, buf_1 8, dlygate4sd1_1 4
scan lanes       correlator, end latch to pin                 16   50 22  180 0    254   1            buf_4 16
scan lanes       top, channel between instances               48   18 21  35  12   86    0            --
scan return lane top, channel between instances               48   24 20  38  14   96    0            --
scan return lane correlator, feedthrough                      16   2  200 8   581  792   1            buf_1 16
scan return lane top, u_correlator_0 to capture flop          16   7  610 300 955  1873  1 to 2 (1.3) buf_2 16, buf_1 5
scan return lane correlator, end latch to pin                 16   50 22  180 0    254   1            buf_4 16
scan return lane top, loop at u_correlator_3                  16   30 9   59  2    100   0            --
clk              top, port to u_correlator_0                  1    3  6   155 1633 1801  4            inv_16 2, inv_4 1, inv_8 1
clk              correlator, feedthrough                      1    -- 6   13  800  821   1            buf_16 1
clk              top, channel between instances               3    -- 0   38  31   70    0            --
ring_clk         top, port to u_correlator_0                  1    5  6   280 2042 2338  5            buf_8 2, buf_16 1, inv_16 1, inv_8 1
ring_clk         correlator, feedthrough                      1    2  1   6   797  809   1            buf_16 1
ring_clk         top, channel between instances               3    -- 0   39  31   71    0            --
rst_n            top, port to u_correlator_0                  1    47 322 118 1257 1750  12           buf_8 4, inv_1 2, buf_2 2, buf_4 2, buf_1 2
rst_n            correlator, pin to synchronizer              1    19 62  --  --   82    1            buf_1 1
rst_n            correlator, feedthrough                      1    8  28  7   752  795   1            buf_1 1
rst_n            top, channel between instances               3    9  31  30  --   71    0            --
ring_rst_n       top, port to u_correlator_0                  1    22 588 119 1008 1741  7            buf_16 3, inv_8 2, buf_4 1, buf_8 1
ring_rst_n       correlator, pin to synchronizer              1    16 57  85  9    169   1            buf_1 1
ring_rst_n       correlator, feedthrough                      1    15 325 9   489  839   1            buf_1 1
ring_rst_n       top, channel between instances               3    37 31  --  --   68    0            --
scan_en          top, port to u_correlator_0                  1    20 97  223 1503 1847  4            buf_1 1, inv_1 1, inv_8 1, buf_4 1
scan_en          correlator, feedthrough                      1    7  238 15  554  816   3            buf_8 3
scan_en          top, channel between instances               3    9  31  30  --   70    0            --
test_mode        top, port to u_correlator_0                  1    39 283 750 1604 2679  3            buf_2 1, inv_1 1, inv_4 1
test_mode        correlator, feedthrough                      1    4  34  5   749  793   1            buf_4 1
test_mode        top, channel between instances               3    39 31  --  --   70    0            --
================ ============================================ ==== == === === ==== ===== ============ ======================================================

Cell names are given without the ``sg13g2_`` prefix, each with its count over
all bits of the piece. What the tables show:

- The feedthroughs cross the instance's 780 um mostly on Metal5, with part
  of the way on Metal3 (426 of 810 um for the ring's return lane). The
  forwarded clocks stay on Metal5 across the whole instance.
- A broadcast feedthrough carries 3 to 6 repeaters, mean 3.6: the
  sg13g2_buf_16 that drives ``broadcast_out``, and the delay cells and buffers
  of hold repair, which keep the data behind the forwarded clock. Every other
  data feedthrough has one buffer, ``scan_en`` its chain of three
  sg13g2_buf_8, and each clock its sg13g2_buf_16.
- A channel between instances takes 68 to 96 um of wire per bit, although
  it is 30 um wide. Each of these nets also runs to the antenna diode that the
  top places beside the instance's input pin. The channels hold no repeater.
- The launch registers are not at the strip's east edge, as the plan
  intends, but 142 to 1,101 um west of ``u_correlator_0`` (median 728 um), so
  the top's part of the broadcast is 711 um per bit. The fitter input
  registers sit 21 to 223 um from the instance (median 59 um).
- The top's paths from its ports (clocks, resets, test controls and the scan
  inputs) cross the strip, about 1,600 um. Before ``u_correlator_0``,
  ``clk`` passes four inverters of the top's tree and ``ring_clk`` two
  inverters and three buffers, and ``rst_n`` runs through a chain of 12
  buffers and inverters that repair built.

Latency
-------

Broadcast latency counts the ``clk`` edges from the edge at which a sample macro
takes the read address of a beat to the edge at which that beat is in the
correlator's input register. Surface latency counts from the edge at which a
surface macro takes the read address of a sweep point to the edge at which the
point is in the fitter input register at the top. The Yakima-CORR plan,
section "Buses and latencies", sets both to 3, equal at all four positions
and at most 7.

The probe testbench (``tests/latency``) writes one block of 1,024 known beats
for a one-pass job with the fitter enabled, and times every beat at every
correlator, even and odd beats apart, and every point of the fitter's sweeps
of that pass. It also times the ring frame that enables the fitter and the
release of both synchronized resets against the top's own. The run fails if
a latency varies, differs between positions or exceeds 7, or if a
correlator sees fewer than 512 beats of each kind or 24 points.

We ran it in the four-state simulator (seed 1) on the RTL and on the
netlists that the sign-off command wrote from the layouts:

- ``make latency`` on the RTL.
- ``make latency-netlist`` on ``build/signoff/refiner/layout/final.v`` with
  ``build/signoff/correlator/layout/final.v``, with the kit's cell models
  without specify blocks and its behavioural SRAM models. The correlator's
  netlist is that of run signoff-correlator-3. The top's was first that of
  run signoff-refiner-1 (layout refiner-4), and then that of the top routed
  again, which the sign-off command has so far checked for timing only
  (slack, electrical, clocks and constraints). Both gave the figures below.

The netlist probes are written from the netlists' register and macro names
by ``tests/latency/netlist_probes.py``. The 21 fitter input bits that
synthesis removed (bits 48 to 54 of slots 1 to 3) are stood in for by a bench
flop on the same ``return_out`` pin of ``u_correlator_0``, so that the probe
can still match their points.

=========================== ====== ====== ====== ====== ============ ============
path                        pos. 0 pos. 1 pos. 2 pos. 3 unit         run
=========================== ====== ====== ====== ====== ============ ============
broadcast, even beats       3      3      3      3      ``clk``      both
broadcast, odd beats        3      3      3      3      ``clk``      both
surface                     3      3      3      3      ``clk``      both
ring node                   1      1      1      1      ``ring_clk`` both
``clk`` reset release lag   0      0      0      0      ``clk``      both
ring reset release lag      0      0      0      0      ``ring_clk`` both
=========================== ====== ====== ====== ====== ============ ============

Both runs pass. The ring's return lane adds one ``ring_clk`` cycle, the
``ring_out`` register, from the far end to the port. The clocks and resets
cross no register, so their hops cost delay but no cycles. The netlists run
without delays, so the probe checks the cycles and the timing is left to flat
timing (run flat-1), which meets setup and hold in functional mode across the
far hop. The plan's fallback of register stations is therefore not needed.

The RTL run times 72 points at each correlator, those of the peak, store and
Doppler sweeps. The netlist runs time 48, because the netlist's fitter never
requests the Doppler sweep. It starts from X in the registers that have no
reset, and the X reaches the end of the first iteration, which starts that
sweep. Run once by hand from a random two-state start (seed 1), both pairs of
netlists gave all 72 points, each at 3 cycles.

The scan lanes are not stitched in the RTL and the probe does not shift them.
Their shift through every chain is tested on the stitched netlists instead
(``make scan-correlator``, ``make scan-refiner``).

Checks
------

Each part of ``make bus-plan`` fails on a bad input:

- The layer script stops if a bus pin is not found, if a net on the way has no
  wire, or if a net's segments and patches don't add up to the database's
  length. A request for ``broadcast_in[48]`` stopped with "bus pin
  broadcast_in[48] not found", and the correlator's placed database, which has
  no wires, with "bus net broadcast_in[0] has no wire". The target then
  leaves no traces of that level behind.
- The join stops if a trace ends anywhere but where the bus should go. With
  one end of the ``broadcast_in[5]`` feedthrough changed to a register, it
  stopped with "broadcast_in[5] reaches ... not broadcast_out[5] port".
- The netlist probe stops if a register or macro that it reads is missing
  from a netlist. With the D inputs of ``bus_samples[0]`` and
  ``bus_samples[1]`` exchanged in a copy of the correlator's netlist, every
  correlator held unknown beats and the run failed.

Open points
-----------

- The launch registers sit up to 1,101 um west of the instance. Flat timing
  meets, but the broadcast's first hop is longer than the plan assumed (0.2 ns
  from the launch register to the instance's west edge).
- The netlist probe covers the Doppler sweep only from a random start, which
  the make target does not run.
- Wire per net is counted whole, so a path through a net with other loads
  (the top's reset and clock nets) is counted with those branches.
