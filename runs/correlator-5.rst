Correlator 5: the forwarded clock's port net
============================================

The fifth run was the first to route. It met every register path (+0.88 ns at
global route) and failed only the ``broadcast_out`` bounds, but the forwarded
clock took 0.37 ns from ``clk`` to ``clk_out`` at the slow corner, against
0.16 ns for the fastest broadcast feedthrough. The buffer itself took 0.20 ns.
The rest was the port's own net, which the SDC's sg13g2_buf_4 drove to the
tree's root buffer 300 um away and to a clock gate 630 um away::

    clk arrival 0.000000 slew 0.158361
    clk_out_driver/A arrival 0.144032 slew 0.203424
    clk_out_driver/X arrival 0.348764 slew 0.061629

After the tree is built, the root and the gate now move behind an
sg13g2_buf_16 at the pin (``clk_tree_root``), so the port drives two loads
within a few microns.

========================== ========== ==========
figure, global route       run 5      run 6
========================== ========== ==========
``clk`` to ``clk_out``     0.365 ns   0.217 ns
fastest data feedthrough   0.161 ns   0.163 ns
register latency, mean     1.23 ns    1.24 ns
setup WNS, registers       +0.88 ns   +0.91 ns
========================== ========== ==========

The clock is still 0.05 ns slower than the fastest broadcast feedthrough,
which repair sped up against the ``broadcast_out`` bound (see the routed
record). In the timing views, written without a driving cell, ``clk_out`` is
faster than ``broadcast_out`` at all three corners (0.110 against 0.113 ns at
the slow corner, lightest load).
