Correlator 2: feedthrough buffers
=================================

The second run used the new outline and gave every feedthrough a buffer of its
own on the input port's net, all of them placed at the west edge. The forwarded
clocks got a pair of sg13g2_buf_8, one at each edge.

Three faults showed. The east inputs (``return_in``, the return lanes) reached
their buffers across the whole instance, and global routing found antenna
violations on those nets::

    Net: return_in[102]
      Pin:   feedthrough_return_out_158/A (sg13g2_buf_2)
          Cumulative area ratio:  208.01
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
    [INFO GRT-0012] Found 59 antenna violations.

The tree builder moved the forwarded clock's first buffer under its own tree
again, so ``clk_out`` left 1.72 ns after ``clk``. And placement ended at
-1.21 ns, on the tap array's masking adder (``taps.masked_q[63]``), since the
flow repaired no setup before the tree.

We now place each feedthrough buffer next to its input pin, put the forwarded
clock's buffer back onto the port's net after the tree, and repair setup once
at placement with ideal clocks.

========================== ========== ==========
figure                     run 2      run 3
========================== ========== ==========
WNS at placement           -1.21 ns   0.00 ns
antenna violations         59         0
``clk`` to ``clk_out``     1.72 ns    0.54 ns
========================== ========== ==========

Run 3 then met at placement and left only the ``broadcast_out`` endpoints
failing at global route (-0.56 ns), with no overflow beyond the derated
capacity.
