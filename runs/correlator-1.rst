Correlator 1: growth from synthesis
===================================

The first run on the real netlist (TAPS = 24, 18,600 cells, 2,758 flops) kept
the stand-in's outline of 855.84 x 1,149.12 um and its flow, through the clock
tree. It measured how much the cell area grows, so that the outline could be
set for 56% after routing.

========================= =========== =========== ============
figure                    synthesis   placement   clock tree
========================= =========== =========== ============
instances                 18,600      20,498      21,011
cell area, um2            286,500     339,700     348,400
utilization (check)       --          49.6%       50.5%
WNS, slow corner          --          -0.11 ns    -1.00 ns
TNS, slow corner          --          -0.40 ns    -34.66 ns
========================= =========== =========== ============

Scan flops add 40,000 um2 at the floorplan (``scan swap: 2758 flops``), and
the tree and its repair most of the rest. Global placement removed every
synthesis buffer before it placed::

    [INFO RSZ-0026] Removed 1143 buffers.

After the tree the 48 failing endpoints were all ``broadcast_out``. The tree
reached the registers between 0.66 and 1.43 ns, 0.77 ns of skew, and
``clk_out`` left 1.80 ns after ``clk``, because the tree builder had hung the
forwarded clock's buffer at one of its leaves.

The floorplan check's new feedthrough test fails on this layout, as it should:
``rst_n_out``, ``ring_rst_n_out`` and ``scan_en_out`` hang off the inner nets.

The growth to the tree is 1.22. We allowed 353,000 um2 of cells after routing
and set the outline to 779.52 x 1,149.12 um (1,612 sites). Not checked: routing,
which this run did not reach.
