Partition port budgets
======================

The correlator is hardened once and placed four times in a row east of the
top's strip, so one set of port budgets must hold at every position. Both
buses of the Yakima-CORR plan (section "Buses and latencies") cross up to three
instances on feedthroughs that hold no register, and each is closed in a
single ``clk`` cycle. We split that cycle into a part outside the instance,
which becomes an input or output delay, a part inside the instance, which its
own layout must meet, and a bound on each feedthrough.

The top and the instances run from ``clk`` at 7.5 ns with 0.225 ns of setup
uncertainty and 5% derates. Every delay below is for the slow corner and
counts from the mean clock arrival at the registers of the level that
constrains it.

Figures we assume
-----------------

=============================================== ========= ==================================
item                                            ns        note
=============================================== ========= ==================================
clock to output of a register                   0.45
launch register to the instance's west edge     0.20      top strip and the first channel
channel between two instances (30 um)           0.05
setup of a capturing register                   0.15
port to input register, register to port        0.30      registers stand at the west edge
data feedthrough, west edge to east edge        1.20      bound, about 0.8 expected
forwarded clock, ``clk`` to ``clk_out``         0 to 0.50 never slower than the data
=============================================== ========= ==================================

The feedthrough crosses about 850 um on Metal3 and Metal5 with repeaters in
the corridor. The forwarded clock is buffered more strongly along the same
corridor, so it crosses faster than the data. That order matters for hold:
the clock of instance ``k`` lags the top by ``k`` clock hops, and the data
must lag it by at least as much.

Broadcast
---------

The launch register at the strip's east edge drives ``u_correlator_0``, and
each feedthrough passes the bus on. Instance ``k`` sees the bus at
0.65 + k (1.20 + 0.05) ns after the top's clock, while its own clock lags by
``k`` clock hops. We take no credit for that lag, so ``u_correlator_3`` sees
the latest arrival:

    0.65 + 3 x 1.25 = 4.40 ns, rounded up to 4.5 ns

Every instance therefore gets an input delay of 4.5 ns on ``broadcast_in``.
That leaves 7.5 - 0.225 - 4.5 = 2.78 ns for the path to the input register,
which needs about 0.45 ns. The feedthrough ``broadcast_in`` to
``broadcast_out`` is bounded by ``set_max_delay`` at 4.5 + 1.2 = 5.7 ns,
because the timer counts the input delay into a path that starts at a port.

Return slots
------------

The return register of ``u_correlator_3`` launches its own slot with a clock
that lags the top by three hops, and the slot then crosses three
feedthroughs westward to the fitter input register at the top's strip:

============================================== =========
item                                           ns
============================================== =========
three channels and three feedthroughs          3.75
first channel and the strip to the register    0.20
setup                                          0.15
three clock hops lost against the top          1.50
total outside ``return_out``                   5.60
============================================== =========

Every instance gets an output delay of 5.7 ns on ``return_out``, which leaves
1.58 ns for clock to output and the path to the west edge. The feedthrough
``return_in`` to ``return_out`` is bounded at 5.7 + 1.2 = 6.9 ns, because the
output delay is taken off the bound.

If flat timing shows that the far hop can't close in a cycle, the plan's
fallback of one register station per feedthrough applies, and these budgets
are derived again.

Ring and scan lanes
-------------------

The ring runs on ``ring_clk`` at 40 ns and the scan lanes shift at 40 ns, so
their budgets are loose. ``ring_in_valid`` and ``ring_in_data`` get 16 ns of
input delay and ``ring_next_valid`` and ``ring_next_data`` 16 ns of output
delay, as the ring ports of the top. Each return lane (``ring_back_in`` to
``ring_back_out``, ``scan_back_in`` to ``scan_back_out``) is a buffered
feedthrough bounded at 3 ns. The longest use of a lane runs from the ring
node of ``u_correlator_3`` through the loop back and four lanes to the top's
``ring_out`` register:

    4 x 3.0 + 0.5 (wires) + 0.15 (setup) + 1.5 (three clock hops) = 14.2 ns

This fits in the 16 ns outside ``ring_next``.

In shift every port of the instance gets 16 ns, as at the top. In functional
mode the scan ports take the top's tightest interface budget (3.4 ns in,
3.75 ns out), although ``scan_en`` at 0 blocks their paths.

Resets and static inputs
------------------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously, reach only the reset
synchronizers and their own feedthroughs, and are bounded by one ``clk``
period (7.5 ns, 40 ns in shift) with no hold check. ``position`` is tied by
the top and gets the same bound. The crossing from ``ring_clk`` to ``clk``
(the bin enable) is bounded at 7.5 ns.

Summary
-------

======================================= ============ ================= =============
port or path                            clock        delay, ns         kind
======================================= ============ ================= =============
``broadcast_in``                        ``clk``      0 to 4.5          input delay
``broadcast_in`` to ``broadcast_out``                5.7               maximum delay
``return_out``                          ``clk``      0 to 5.7          output delay
``return_in`` to ``return_out``                      6.9               maximum delay
``ring_in_valid``, ``ring_in_data``     ``ring_clk`` 0 to 16           input delay
``ring_next_valid``, ``ring_next_data`` ``ring_clk`` 0 to 16           output delay
``ring_back_in`` to ``ring_back_out``                3.0               maximum delay
``scan_in`` (func, shift)               ``clk``      3.4, 16           input delay
``scan_next`` (func, shift)             ``clk``      3.75, 16          output delay
``scan_back_in`` to ``scan_back_out``                3.0               maximum delay
``rst_n``, ``ring_rst_n``, ``position``              7.5 (40 in shift) maximum delay
======================================= ============ ================= =============

Every input is driven by sg13g2_buf_4 and every output drives 20 fF.
