Yakima-CORR bus plan
====================

The top's strip reaches the four correlator instances over wiring that runs
east through each instance's corridor and back. No feedthrough holds a
register. Every station of a bus is either in the top's strip or inside the
instance that uses it, and the same netlist serves all four positions, so a
latency that holds at one position holds at all of them. The budgets for each
hop are derived in the Yakima-CORR plan, section "Port budgets", and the pin
order of the corridor in section "Pins and corridor".

From release 5.0 ``clk`` runs at 6.667 ns, and the hop budgets of the two
``clk`` buses are these:

=============== ============================== ======================================
bus             at the correlator's ports      feedthrough
=============== ============================== ======================================
broadcast       input delay 4.5 ns             1.2 ns
return slots    output delay 4.3 ns            0.70 ns, 0.75 ns with its channel
=============== ============================== ======================================

The broadcast's budgets are in ns and are those of releases 1.0 to 4.1. At
7.5 ns the return slots had an output delay of 5.7 ns and the broadcast's
1.2 ns feedthrough bound, which at 6.667 ns would leave the instance too
little of the cycle, so they were derived again from the measured hop.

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

The wiring is read back from the routed databases of both levels, the
correlator's and the top's final databases of the ECO variant. The figures
below come from the databases of the whole sign-off run run7 at commit 1d1c95c
(runs/release-3.0.rst), with the 740.16 um instance, built at 7.5 ns. ``make bus-layers`` runs ``flow/scripts/bus_layers.tcl``
in the router on each level. From every bus pin the script follows the nets
through buffers and inverters, which count as repeaters, to the first other
cell or port, and decodes each net's routed wire into segments. A segment's
length is added to its layer, and the small patches that the router adds are
counted apart. For every net the segments and patches must add up to the
length that the database gives for the whole wire. ``scripts/bus_plan.py``
then joins the traces of both levels into the path of every bit and writes the
tables below to ``build/busplan/bus_tables.rst``.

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
broadcast        0    47   28  146  118 409  703   1 to 4 (1.5)
broadcast        1    47   55  260  165 1127 1613  4 to 8 (5.2)
broadcast        2    47   83  374  212 1845 2522  7 to 12 (8.9)
broadcast        3    47   110 489  260 2563 3432  10 to 17 (12.6)
return slot      0    56   31  108  20  43   202   2 to 4 (3.1)
return slot      1    49   45  325  89  542  1004  2
return slot      2    49   60  565  128 1134 1892  3
return slot      3    49   73  844  238 1569 2730  4
ring             0    9    38  172  36  37   284   1
ring             1    9    42  176  57  596  873   2
ring             2    9    42  176  57  596  873   2
ring             3    9    42  176  57  596  873   2
ring return lane 0    9    18  403  25  556  1004  1 to 3 (1.6)
ring return lane 1    9    3   296  12  482  795   1
ring return lane 2    9    3   296  12  482  795   1
ring return lane 3    9    16  403  43  1052 1517  2
scan lanes       0    16   53  537  470 1102 2164  3 to 5 (4.2)
scan lanes       1    16   54  74   353 20   504   2 to 4 (2.9)
scan lanes       2    16   54  74   353 20   504   2 to 4 (2.9)
scan lanes       3    16   54  74   353 20   504   2 to 4 (2.9)
scan return lane 0    16   13  918  283 1416 2634  2 to 3 (2.9)
scan return lane 1    16   2   288  10  487  790   1
scan return lane 2    16   2   288  10  487  790   1
scan return lane 3    16   47  303  193 477  1023  2
clk              0    1    11  7    80  1586 1685  4
clk              1    1    11  7    111 2378 2512  5
clk              2    1    11  7    142 3170 3339  6
clk              3    1    11  7    173 3962 4166  7
ring_clk         0    1    1   3    230 1693 1933  4
ring_clk         1    1    1   3    248 2488 2749  5
ring_clk         2    1    1   3    266 3283 3564  6
ring_clk         3    1    1   3    283 4078 4380  7
rst_n            0    1    67  437  172 1238 1921  13
rst_n            1    1    68  516  177 1934 2703  14
rst_n            2    1    70  596  182 2629 3485  15
rst_n            3    1    71  676  186 3324 4267  16
ring_rst_n       0    1    73  957  220 678  1935  16
ring_rst_n       1    1    78  1175 244 1237 2741  17
ring_rst_n       2    1    84  1393 268 1795 3547  18
ring_rst_n       3    1    89  1610 292 2354 4354  19
scan_en          0    1    103 1150 221 748  2224  4
scan_en          1    1    110 1512 291 1211 3128  7
scan_en          2    1    117 1874 361 1674 4033  10
scan_en          3    1    123 2237 431 2137 4938  13
test_mode        0    1    211 1056 625 609  2503  4
test_mode        1    1    220 1400 643 1056 3323  5
test_mode        2    1    229 1745 662 1502 4144  6
test_mode        3    1    239 2089 680 1949 4964  7
================ ==== ==== === ==== === ==== ===== ===============

Repeater counts are given as the range over the bits with the mean in
parentheses. Bit 42 of the broadcast has no input register and is left out
of its rows. The paths are made of the pieces below. The channels between
instances are averaged over all hops, and the bits column counts each hop
apart:

================ ============================================ ==== === ==== === ==== ===== ============ ====================================================================================
bus              piece                                        bits M2  M3   M4  M5   total repeaters    cells, all bits
================ ============================================ ==== === ==== === ==== ===== ============ ====================================================================================
broadcast        top, launch register to u_correlator_0       48   10  32   11  72   126   0 to 2 (0.1) inv_8 3, inv_4 2, inv_2 1
broadcast        correlator, pin to input register            47   18  114  107 335  575   1 to 2 (1.4) buf_1 63, buf_4 1, buf_2 1
broadcast        correlator, feedthrough                      48   28  96   47  704  877   3 to 5 (3.7) dlygate4sd2_1 58, buf_16 56, buf_1 18, dlygate4sd1_1 18, buf_4 16, buf_2 11, buf_8 2
broadcast        top, channel between instances               144  0   19   --  12   31    0            --
return slot      correlator, return register to pin           56   18  41   12  9    81    1            buf_1 56
return slot      top, u_correlator_0 to fitter input register 203  8   39   38  29   115   0 to 3 (0.6) buf_1 112, dlygate4sd1_1 5, buf_2 2
return slot      top, channel between instances               294  16  24   29  7    78    0            --
return slot      correlator, feedthrough                      147  2   234  17  510  764   1            buf_2 113, buf_4 25, buf_1 9
ring             top, node 0 to u_correlator_0                9    10  134  5   33   183   0            --
ring             correlator, pin to node                      9    28  38   31  4    101   1            buf_1 9
ring             correlator, node register to pin             9    13  118  26  582  740   1            buf_1 9
ring             top, channel between instances               27   0   21   0   10   31    0            --
ring return lane top, channel between instances               27   2   19   0   14   36    0            --
ring return lane correlator, feedthrough                      9    1   277  12  468  759   1            buf_1 9
ring return lane top, u_correlator_0 to ring_out register     9    14  107  13  75   209   0 to 2 (0.6) inv_1 4, buf_1 1
ring return lane correlator, node register to pin             9    13  118  26  582  740   1            buf_1 9
ring return lane top, loop at u_correlator_3                  9    2   8    6   2    18    0            --
scan lanes       top, scan_in port to u_correlator_0          16   40  506  291 1094 1932  2 to 4 (2.4) buf_2 25, inv_8 12, buf_1 1
scan lanes       correlator, pin to first flop                16   13  31   179 8    232   1 to 3 (1.9) buf_2 16, buf_1 9, dlygate4sd1_1 5
scan lanes       correlator, end latch to pin                 16   41  23   174 0    240   1            buf_4 16
scan lanes       top, channel between instances               48   0   19   --  12   31    0            --
scan return lane top, channel between instances               48   1   19   0   13   34    0            --
scan return lane correlator, feedthrough                      16   1   269  10  474  756   1            buf_1 16
scan return lane top, u_correlator_0 to capture flop          16   11  629  272 929  1844  1 to 2 (1.9) buf_2 16, buf_1 14
scan return lane correlator, end latch to pin                 16   41  23   174 0    240   1            buf_4 16
scan return lane top, loop at u_correlator_3                  16   5   11   8   3    27    0            --
clk              top, port to u_correlator_0                  1    11  7    80  1586 1685  4            inv_8 3, inv_16 1
clk              correlator, feedthrough                      1    --  --   31  761  795   1            buf_16 1
clk              top, channel between instances               3    --  0    --  31   32    0            --
ring_clk         top, port to u_correlator_0                  1    1   3    230 1693 1933  4            inv_16 2, inv_8 2
ring_clk         correlator, feedthrough                      1    --  --   18  764  784   1            buf_16 1
ring_clk         top, channel between instances               3    --  0    --  31   32    0            --
rst_n            top, port to u_correlator_0                  1    63  418  133 1171 1789  12           buf_2 3, buf_4 3, buf_1 2, buf_16 2, inv_2 1, inv_1 1
rst_n            correlator, pin to synchronizer              1    4   18   39  68   132   1            buf_1 1
rst_n            correlator, feedthrough                      1    1   49   5   695  751   1            buf_1 1
rst_n            top, channel between instances               3    0   31   --  --   31    0            --
ring_rst_n       top, port to u_correlator_0                  1    61  914  112 678  1770  15           buf_8 7, buf_2 6, buf_4 1, buf_1 1
ring_rst_n       correlator, pin to synchronizer              1    12  43   108 --   165   1            buf_2 1
ring_rst_n       correlator, feedthrough                      1    5   187  24  559  775   1            buf_1 1
ring_rst_n       top, channel between instances               3    0   31   --  --   31    0            --
scan_en          top, port to u_correlator_0                  1    103 1150 221 748  2224  4            inv_4 2, buf_2 1, buf_4 1
scan_en          correlator, feedthrough                      1    7   331  70  463  873   3            buf_8 3
scan_en          top, channel between instances               3    --  31   --  --   31    0            --
test_mode        top, port to u_correlator_0                  1    211 1056 625 609  2503  4            buf_1 1, buf_2 1, inv_2 1, inv_4 1
test_mode        correlator, feedthrough                      1    9   314  18  447  789   1            buf_4 1
test_mode        top, channel between instances               3    0   31   --  --   31    0            --
================ ============================================ ==== === ==== === ==== ===== ============ ====================================================================================

Cell names are given without the ``sg13g2_`` prefix, each with its count over
all bits of the piece. What the tables show:

- The feedthroughs cross the instance's 740 um mostly on Metal5, with part
  of the way on Metal3 (277 of 759 um for the ring's return lane). The
  forwarded clocks run on Metal5 across the instance but for 18 to 31 um on
  Metal4.
- A broadcast feedthrough carries 3 to 5 repeaters, mean 3.7: the
  sg13g2_buf_16 that drives ``broadcast_out``, and the delay cells and buffers
  of hold repair, which keep the data behind the forwarded clock. Every other
  data feedthrough has one buffer, ``scan_en`` its chain of three
  sg13g2_buf_8, and each clock its sg13g2_buf_16.
- A channel between instances takes 31 to 36 um of wire per bit, close to its
  30 um width, and holds no repeater. The return slots take 78 um, because a
  point moves up one slot at each hop: ``return_in[i]`` of the instance to
  the west lies 42 to 48 um north of ``return_out[i]``, so every return net
  jogs north in the channel.
- The launch registers sit 24 to 477 um west of ``u_correlator_0`` (median
  73 um), so the top's part of the broadcast is 126 um per bit. The fitter
  input registers sit 24 to 232 um from the instance (median 66 um). Both are
  measured in the final DEF from each register's placed origin to the
  instance's west edge.
- The top's paths from its ports (clocks, resets, test controls and the scan
  inputs) cross the strip, about 1,600 um. Before ``u_correlator_0``,
  ``clk`` passes four inverters of the top's tree and ``ring_clk`` four more,
  and ``rst_n`` runs through a chain of 12 buffers and inverters that repair
  built.
- Against release 1.0's layouts (commit 8c5c89a), a broadcast feedthrough
  is 877 um of wire against 937 um, and a path to ``u_correlator_3`` is
  3,432 um against 3,414 um, since the longer pin-to-register wire inside the
  instance (575 um against 401 um) takes back what the narrower instance
  saves.

Feedthrough repeaters
---------------------

The tables above describe release 3.0's layouts. From release 4.0 every data
feedthrough of the correlator follows one rule, which the floorplan check
holds at every bit:

==================================== ================= ============================== =========================
feedthrough                          repeaters         cell and place                 kept by
==================================== ================= ============================== =========================
return slots, ring and scan return   exactly 1         sg13g2_buf_4 at the input pin  dont_touch, and fixed in
lanes, ``rst_n``, ``ring_rst_n``,                      (within 60 um), driving the    place before the tree
``test_mode``                                          whole width (740 um)           from release 5.0
``scan_en``                          3                 sg13g2_buf_8, a third of the   dont_touch
                                                       width apart
broadcast                            an input stage,   sg13g2_buf_2 at the input pin, dont_touch but the hold
                                     the hold cells    the hold cells, and an         cells, which repair
                                     and a driver      sg13g2_buf_16 driving the      places
                                                       width
==================================== ================= ============================== =========================

No wire of a feedthrough runs more than the instance's width without a
repeater, and the channels between instances hold none. With sg13g2_buf_4 the
slowest return arc is 0.43 ns at the slow corner (trial t4), against 0.91 ns
behind the sg13g2_buf_1 that repair had left on nine bits in release 3.0. It
is 0.423 ns in release 4.1's view and 0.408 ns in the release 5.0 trial
(run12), against the 0.70 ns bound of release 5.0. In that trial flat timing
read the return feedthrough row at 0.60 to 0.65 ns at the slow corner,
against 0.75 ns for the hop with its channel.

The repeaters are fixed in place once legalized, before the clock tree is
built. At 6.667 ns the tree step had moved 128 return repeaters up to 201 um
towards their output pins, which the floorplan check failed.

Latency
-------

Broadcast latency counts the ``clk`` edges from the edge at which a sample macro
takes the read address of a beat to the edge at which that beat is in the
correlator's input register. Surface latency counts from the edge at which a
surface macro takes the read address of a sweep point to the edge at which the
point is in the fitter input register at the top. The Yakima-CORR plan,
section "Buses and latencies", sets both to 3, equal at all four positions
and at most 7. Latencies count cycles, so the faster grade of release 5.0
keeps them: 3 and 3 at every position, for even and odd beats alike, since
its RTL adds no station to either bus.

The probe testbench (``tests/latency``) writes one block of 1,024 known beats
for a one-pass job with the fitter enabled, and times every beat at every
correlator, even and odd beats apart, and every point of the fitter's sweeps
of that pass. It also times the ring frame that enables the fitter and the
release of both synchronized resets against the top's own. The run fails if
a latency varies, differs between positions or exceeds 7, or if a
correlator sees fewer than 512 beats of each kind or 24 points.

It runs in the four-state simulator (seed 1) on the RTL and on the
netlists that the sign-off command wrote from the layouts:

- ``make latency`` on the RTL.
- ``make latency-netlist`` on ``build/signoff/refiner/layout/final.v`` with
  ``build/signoff/correlator/layout/final.v``, with the kit's cell models
  without specify blocks and its behavioural SRAM models. Both netlists are
  those of the whole sign-off run at commit 8c5c89a.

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
timing, which in the whole run meets setup and hold in both modes and every
partition budget at all four positions. The plan's fallback of register
stations is therefore not needed.

The RTL run times 72 points at each correlator, those of the peak, store and
Doppler sweeps. The netlist runs time 48, because the netlist's fitter never
requests the Doppler sweep. It starts from X in the registers that have no
reset, and the X reaches the end of the first iteration, which starts that
sweep. Run once by hand from a random two-state start (seed 1), the netlists
of the two earlier layouts of the top gave all 72 points, each at 3 cycles.
The netlists of the whole run have not been run that way.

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

- The farthest launch register sits 688 um west of the instance, although
  the median is 49 um. Flat timing met at 7.5 ns, with an outside delay of
  0.855 ns against 4.5 ns on ``broadcast_in`` of ``u_correlator_0`` at the
  slow corner. In the release 5.0 trial (run12) flat timing met every
  partition budget at all four positions at 6.667 ns.
- The netlist probe covers the Doppler sweep only from a random start, which
  the make target does not run, and which has not been run on the netlists
  of the whole run.
- Wire per net is counted whole, so a path through a net with other loads
  (the top's reset and clock nets) is counted with those branches.
