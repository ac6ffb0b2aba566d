Yakima-CORR bus plan
====================

The top's strip reaches the four correlator instances over wiring that runs
east through each instance's corridor and back. No feedthrough holds a
register. Every station of a bus is either in the top's strip or inside the
instance that uses it, and the same netlist serves all four positions, so a
latency that holds at one position holds at all of them. The budgets for each
hop are derived in the plan (Yakima-CORR plan, section "Port budgets"), and the pin order of the
corridor in the Yakima-CORR plan, section "Pins and corridor".

Buses
-----

====================== ======= ============ ============================================================
bus                    bits    clock        stations (registers)
====================== ======= ============ ============================================================
broadcast              48      ``clk``      sample macro, read register at its pins, launch register at
                                            the strip's east edge (top), input register (instance)
return slots           4 x 56  ``clk``      surface macro, read register at its pins, return register at
                                            the west edge (instance), fitter input register at the
                                            strip's east edge (top)
ring, forward          1 + 8   ``ring_clk`` node 0 in the top, then one node register in each instance
ring, return lane      1 + 8   ``ring_clk`` none in any instance, ``ring_out`` register at the top
scan lanes, forward    16      ``clk``      one chain segment of each lane in each instance, ending in a
                                            lockup latch
scan lanes, return     16      ``clk``      none in any instance, a rising-edge ``clk`` flop per lane at
                                            the top's west edge, driving ``scan_out``
clocks                 2       --           none
resets, test controls  4       --           none in a feedthrough, and a ``reset_sync`` for each reset
                                            in every level
====================== ======= ============ ============================================================

The clocks are ``clk`` and ``ring_clk``, the resets and test controls ``rst_n``,
``ring_rst_n``, ``scan_en`` and ``test_mode``. The raw resets are forwarded, so
that every level releases them through its own two-stage synchronizer.

The return slots shift by one slot at every hop: correlator ``j`` drives slot 0
of its ``return_out`` and its point reaches the top on slot ``j``. The ring's
far end is closed by the top, which wires ``ring_next`` of ``u_correlator_3`` to
its ``ring_back_in``.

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

The layers are the same at every position. The repeaters on a path are those
of the feedthroughs that it crosses, one set per feedthrough, so the broadcast
to ``u_correlator_3`` and the return slot from it pass three sets.

Latency
-------

Broadcast latency counts the ``clk`` edges from the edge at which a sample macro
takes the read address of a beat to the edge at which that beat is in the
correlator's input register. Surface latency counts from the edge at which a
surface macro takes the read address of a sweep point to the edge at which the
point is in the fitter input register at the top. The plan (Yakima-CORR plan,
section "Buses and latencies") sets both to 3, equal at all four positions and
at most 7.

We measured them with ``make latency``, which runs a probe testbench on the RTL
of this revision in the four-state simulator (seed 1). It writes one block of
1,024 known beats for a one-pass job with the fitter enabled, and times every
beat at every correlator, even and odd beats apart, and every point of the
fitter's three sweeps of that pass (72 points per correlator). It also times
the ring frame that enables the fitter and the release of both synchronized
resets against the top's own. The run fails if a latency varies, differs
between positions or exceeds 7.

=========================== ====== ====== ====== ====== ============
path                        pos. 0 pos. 1 pos. 2 pos. 3 unit
=========================== ====== ====== ====== ====== ============
broadcast, even beats       3      3      3      3      ``clk``
broadcast, odd beats        3      3      3      3      ``clk``
surface                     3      3      3      3      ``clk``
ring node                   1      1      1      1      ``ring_clk``
``clk`` reset release lag   0      0      0      0      ``clk``
ring reset release lag      0      0      0      0      ``ring_clk``
=========================== ====== ====== ====== ====== ============

The ring's return lane adds one ``ring_clk`` cycle, the ``ring_out`` register,
from the far end to the port. The latency probe runs on the RTL, where the
scan lanes are not stitched; their shift through every chain is tested on the
stitched netlists instead (``make scan-correlator``, ``make scan-refiner``). The clocks and resets
cross no register, so their hops cost delay but no cycles.

To see the check fail, we ran it once on a copy of the correlator with a
register in the broadcast feedthrough. The broadcast latency then read 3, 4, 5
and 6 at positions 0 to 3 and the run failed.

Layers and repeaters
--------------------

The layers are those the flow asks for; the router's own choice per net was
not read back:

- Every feedthrough is a straight east-west wire in the corridor, on Metal3 or
  Metal5 by the track of its pin, with the east pin at the same y and on the
  same layer as the west pin.
- Each data feedthrough (broadcast, return slots 1 to 3, both return lanes,
  resets and test controls) is buffered near the instance's west edge, and the
  instance's own loads of an input sit behind a buffer of their own.
- The forwarded clocks get a strong buffer at the west edge, and their span is
  routed on Metal4 and Metal5 with double width and spacing.
- In the top, signals route on Metal1 to Metal5 in the strip and the channels,
  and never over an instance; the routed top was checked for that on every
  wire segment (run refiner-3).

The repeaters of each feedthrough were counted in the final netlist of the
correlator's passing sign-off (signoff-correlator-3), by tracing each east
port back through buffers to its west port. One netlist serves all four
positions, so a path at position ``k`` crosses ``k`` such feedthroughs:

======================================== ============== ==========================================
feedthrough                              repeaters      note
======================================== ============== ==========================================
``broadcast_in`` to ``broadcast_out``    3 to 6, mean   the minimum delay that keeps data behind
                                         3.6            the forwarded clock adds the extra ones
``return_in`` to ``return_out``          1              slots 1 to 3
``ring_back_in`` to ``ring_back_out``    1
``scan_back_in`` to ``scan_back_out``    1
``clk``, ``ring_clk`` to their ``_out``  1              a strong driver at the west edge
``rst_n``, ``ring_rst_n``, ``test_mode`` 1
``scan_en`` to ``scan_en_out``           3              a chain of sg13g2_buf_8 across the block
======================================== ============== ==========================================

Flat timing of both levels (run flat-1) meets setup and hold in func mode
across the far hop, so the plan's fallback of register stations is not needed
and both latencies stay 3.
