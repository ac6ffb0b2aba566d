Correlator 4: the corridor blockage
===================================

With the forwarded clock reduced to one sg13g2_buf_16, fixed at its pin, the
detailed placer refused the layout::

    [WARNING DPL-0004] Placed in rows check failed (2).
     clk_out_driver
     ring_clk_out_driver
    [ERROR DPL-0033] detailed placement checks failed during check placement

Both drivers lay under the corridor's partial blockage (60% density). With the driver
left movable, the run placed, but slack fell from +0.76 ns after repair to
-0.91 ns after detailed placement, again on ``taps.masked_q[63]``::

    total displacement     625788.6 u
    average displacement       30.2 u
    max displacement          200.5 u

Global placement doesn't see a partial blockage, while the detailed placer
enforces it, so every cell that global placement put in the corridor above
60% was pushed out, up to 200 um. The first run shows the same 30 um. On the
same database with the blockage removed, detailed placement moved cells 2.3 um
on average and 48.6 um at most.

We dropped the corridor blockage. The feedthroughs now need only their own
buffers and a few repeaters, which find room without it. The next run moved
cells 2.6 um on average and met at placement.
