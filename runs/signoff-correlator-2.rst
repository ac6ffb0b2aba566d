Sign-off of the routed correlator, second run
=============================================

The whole sign-off ran on the correlator of run correlator-9 (commit
ce02f10: scan stitched in the flow, the ECO on the routed database, feedthrough
nets renamed) with the constraints of commit e94ebde. It took 31 minutes.

26 checks passed, among them rtl, equiv, structure, crossings, gatesim,
parasitics, power, ir, drc and lvs, which the first run could not judge.
Figures from the run: 18,587 cells after synthesis, utilization 55.7%,
power 22.5 mW on the workload, IR drop 0.086% (1.0 mV), clock skew 0.13 ns,
port skew 0.07 ns, lines 100% and branches 99.3% covered, 86.7% of the mutants
and 75% of the control mutants caught, no DRC or router violation.

Failed::

    FAIL  electrical  port_buffers: 19 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5], scan_in[6], scan_next[0], ...
    FAIL  slack  output_setup/func/slow_1p08V_125C: -0.011874 ns, broadcast_in[34] to broadcast_out[34]; 6 of 308 endpoints miss
    FAIL  slack  setup/func/slow_1p08V_125C: -2.3329 ns, scan_in[6] to node.out_data[2]$_DFF_P_/SCD
    FAIL  slack  hold/shift/slow_1p08V_125C: -0.26328 ns, bin_enable$_DFFE_PP1P_/Q to enable_sync.stage_first$_DFF_PP1_/D
    ERROR record  runs/signoff.csv has no row for correlator

Causes and fixes:

- Scan stitching wired ports straight to scan flops and lockup latches; the
  stitch now puts a buffer at each scan port.
- The broadcast feedthrough met by 20 ps in the flow's own extraction and
  missed by 12 ps in sign-off's; the ECO now aims 60 ps past zero.
- A lane that begins on a ``ring_clk`` flop makes ``scan_in`` a crossing into
  the ring domain in func mode, which the constraints did not bound; it now
  has one clk period (commit 311ba3a).
- In shift every flop takes its scan input, so the hold of a synchronizer's
  foreign D does not apply there; it is left out in shift mode only.
