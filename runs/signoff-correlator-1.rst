Sign-off of the routed correlator, first run
============================================

The whole sign-off ran on the routed correlator of run correlator-6 (commit
b5fccc4), with the constraints of commit 7798bdf, so the broadcast
feedthrough was held to its corrected bound but the layout had not been
repaired against it. It took 32 minutes, most of it DRC.

Passed: lock, design, size, placement, grid, antenna, bench, macros,
coverage, electrical, corners, clocks, exceptions, constrained, sdc, routing,
mutants, lvs and drc. Setup slack was +0.92 ns.

Failed, with the report's lines::

    ERROR rtl    final.v:97234: ERROR: Failed to detect width for identifier \feedthrough_broadcast_out_0!
    FAIL  parasitics  245 of 21843 loaded nets have no or partial parasitics: feedthrough_broadcast_out_0, ...
    FAIL  slack  output_hold/func/slow_1p08V_125C: -0.24349 ns, broadcast_in[30] to broadcast_out[30]; 48 of 113 endpoints miss
    FAIL  slack  hold/shift/slow_1p08V_125C: -0.42801 ns, bin_enable$_DFFE_PP1P_/Q to enable_sync.stage_first$_DFF_PP1_/SCD
    FAIL  gatesim  synth/test=single: BENCH FAIL result word 1 has reserved bits 63:54 set: 5b2ac0f31a7cd786
    ERROR record  runs/signoff.csv has no row for correlator

Causes and fixes:

- The feedthrough script gave each buffer and the net it drives the same
  name. The written Verilog then declares a wire and an instance of one name,
  which the netlist reader refuses, and the extraction misses those nets. The
  rtl, structure, crossings, equiv, power and ir checks all stopped on that
  netlist. The nets now carry a ``_net`` suffix.
- The output hold misses are the new minimum bound that keeps each broadcast
  bit behind the forwarded clock; this layout was made before it.
- The shift hold misses run into scan inputs that still take their own D,
  because the chains were not yet stitched in the flow.
- The gate-level runs start from random state, and the testbench took a
  result word before the first reset had acted. It now judges no handshake
  before then.
- The record row is written with ``--record`` once a run passes.
