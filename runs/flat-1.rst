Flat timing of both levels, first run
=====================================

``make flat-timing`` read the final netlists and extracted parasitics of the
correlator's passing sign-off (signoff-correlator-3) and of the top's first
whole sign-off (signoff-refiner-1), linked the four correlators into the top,
and timed each mode and corner in a session of its own with the constraints
of commit 3ebb84f::

    pass flat func fast: setup 2.420 ns (TNS 0.000), hold 0.059 ns (TNS 0.000)
    pass flat func slow: setup 0.153 ns (TNS 0.000), hold 0.083 ns (TNS 0.000)
    fail flat shift fast: setup 16.722 ns (TNS 0.000), hold -0.086 ns (TNS -0.086)
    pass flat shift slow: setup 11.053 ns (TNS 0.000), hold 0.083 ns (TNS 0.000)

The functional mode meets both checks across the instances' edges, so the
broadcast and the return bus close in one cycle at the far correlator and the
plan's fallback of register stations is not needed.

The one miss is a shift-mode hold at ``scan_out[18]``: a top chain ends on a
``ring_clk`` register (``u_ring_bridge.request_pointer[1]``), and the port's
budget counts from the mean ``clk`` arrival, which the flat view puts 0.5 ns
after the ring clock's. The fix is for the stitching to end no top chain on a
``ring_clk`` register, or a capture flop on ``clk`` at that output as on the
returning lanes; it is listed in ``signoff/pending`` until then.
