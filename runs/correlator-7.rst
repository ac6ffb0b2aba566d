Correlator 7: scan stitched in the flow
=======================================

The seventh run took the correlator from synthesis to GDS with the corrected
broadcast bounds and, for the first time, with the chains stitched by the
place stage's hook after global placement. The eighth repeated it from
placement with the changes below. Both are recorded here.

Stitching itself went as planned. The hook cut the 2,758 flops into 16 lanes of
172 or 173 flops with 19 lockup latches, the detailed placer legalized the
latches, and the floorplan check passed all its chain checks::

    scan stitch: 2758 flops in 16 chains, longest 173, 19 lockup latches

Setup, however, failed by up to 2.4 ns on three kinds of shift path, which the
flow times at the functional 7.5 ns:

- A segment's end latch opens on the falling edge, so it reaches
  ``scan_next`` half a cycle after the output delay of 3.75 ns allows::

      Startpoint: scan_lockup_15_0 (negative level-sensitive latch clocked by clk)
      Endpoint: scan_next[15] (output port clocked by clk)
                                -0.95   slack (VIOLATED)

- The latch between the ``clk`` and ``ring_clk`` groups of a segment meets
  ``ring_clk`` at an edge that bears no relation to its own.
- Lane 4 starts on ``ring_clk`` flops, behind ``scan_in[4]``, which is timed on
  ``clk``::

      Startpoint: scan_in[4] (input port clocked by clk)
      Endpoint: node.reg_addr[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
                                -2.27   slack (VIOLATED)

None of these is a path of shift mode, where both clocks run at 40 ns in
phase. The flow now reads ``flow/scripts/scan_exceptions.tcl`` after the
constraints at placement, after the tree and in the stage timing, and takes
them out of setup. Their hold is still repaired. The first two kinds were
taken out for the eighth run, and the third after it.

The seventh run's stage timing also read the constraints before the
parasitics. The broadcast bounds take the registers' mean clock arrival, which
then came out 0.4 ns early, and the report showed the broadcast feedthroughs
0.37 ns short of a bound of 6.59 ns where the flow itself had used 6.93 ns.
The timing script now reads the parasitics first.

``scan_en_out`` is driven by three sg13g2_buf_8 across the block in place of
one buffer. The first try marked each net dont_touch before its load was
connected, which the database refuses, so the chain is now marked once it is
complete.

==================== ============ ============ ============ ============
figure               run 7        run 8        run 8        run 8
                     routed       tree         global       routed
                                               route
==================== ============ ============ ============ ============
setup WNS, slow      -2.38 ns     -2.27 ns     -2.29 ns     -2.27 ns
setup TNS, slow      -34.8 ns     -6.80 ns     -6.85 ns     -7.17 ns
hold WNS, slow       +0.14 ns     +0.25 ns     +0.23 ns     +0.14 ns
hold WNS, fast       +0.06 ns     +0.10 ns     +0.06 ns     +0.07 ns
==================== ============ ============ ============ ============

Both runs routed with no violation and no antenna. Not checked here: the shift
timing in shift mode, which sign-off runs.
