Flat timing of both levels, second run: every budget at every position
=======================================================================

``make flat-timing`` read the final netlists and the sign-off extraction of
both levels from the whole run signoff-2 (commit 8c5c89a; the first attempt
at 631ef87 built identical databases), linked the four correlators into the
top and timed each mode and corner in a session of its own. It now reports
the ten worst paths of every group and, for each correlator port group, the
worst arrival or required time at each of the four positions against the
plan's budget. The four sessions took 66 s in all::

    pass flat func fast: setup 2.612 ns (TNS 0.000), hold 0.067 ns (TNS 0.000)
    pass flat func slow: setup 0.244 ns (TNS 0.000), hold 0.188 ns (TNS 0.000)
    pass flat shift fast: setup 16.590 ns (TNS 0.000), hold 0.067 ns (TNS 0.000)
    pass flat shift slow: setup 10.897 ns (TNS 0.000), hold 0.188 ns (TNS 0.000)
    pass budgets func fast: 21 of 21 rows met
    pass budgets func slow: 21 of 21 rows met
    pass budgets shift fast: 21 of 21 rows met
    pass budgets shift slow: 21 of 21 rows met
    8 passed, 0 failed

Partition budgets
-----------------

Every figure is an outside delay as the correlator's own constraints state
it, so it can be set against the Yakima-CORR plan, section "Port budgets". An
input counts from the mean clock arrival at the instance's own registers. For
an output, the flat required time at the pin is stated as the part of the
period, less the setup uncertainty, that it leaves outside the instance. The
early side (``min``) uses the earliest arrival and the hold uncertainty in
the same way and must not fall below its budget. The timer reads a
feedthrough's output pin at the next instance's first cell, so a
feedthrough's figure holds the channel after it and is judged against
1.20 + 0.05 ns. The worst of the four positions, with the position in
parentheses (ns):

================= ===== ============== ========= ========= ========== ==========
group             check limit          func slow func fast shift slow shift fast
================= ===== ============== ========= ========= ========== ==========
broadcast_in      max   4.500 / 16.000 3.453 (3) 1.345 (3) 3.453 (3)  1.345 (3)
broadcast_in      min   0.000          0.312 (0) 0.103 (0) 0.312 (0)  0.103 (0)
broadcast_through max   1.250          1.109 (2) 0.482 (2) 1.109 (2)  0.482 (2)
broadcast_through min   0.300          0.749 (0) 0.302 (0) 0.749 (0)  0.302 (0)
return_out        max   5.700 / 16.000 4.043 (3) 1.538 (3) 4.043 (3)  1.538 (3)
return_out        min   0.000          0.143 (0) 0.076 (0) 0.143 (0)  0.076 (0)
return_through    max   1.250          1.047 (0) 0.317 (0) 1.047 (0)  0.317 (0)
ring_in           max   16.000         1.149 (3) 0.385 (3) 1.149 (3)  0.385 (3)
ring_in           min   0.000          0.489 (0) 0.164 (3) 0.489 (0)  0.164 (3)
ring_next         max   16.000         6.610 (3) 2.388 (3) 6.610 (3)  2.388 (3)
ring_next         min   0.000          0.433 (0) 0.130 (0) 0.433 (0)  0.130 (0)
ring_back_through max   3.000          1.197 (0) 0.361 (0) 1.197 (0)  0.361 (0)
scan_in           max   5.500 / 22.000 5.106 (0) 4.079 (3) 20.945 (3) 20.329 (3)
scan_in           min   0.000          0.470 (0) 0.200 (0) 0.470 (0)  0.200 (0)
scan_next         max   3.750 / 16.000 0.669 (0) 0.220 (0) 7.713 (3)  2.737 (3)
scan_next         min   0.000          0.238 (0) 0.073 (0) 0.238 (0)  0.073 (0)
scan_back_through max   3.000          1.285 (0) 0.389 (0) 1.285 (0)  0.389 (0)
clk_out           max   0.500          0.170 (2) 0.075 (2) 0.170 (2)  0.075 (2)
clk_out           min   0.000          0.121 (0) 0.049 (0) 0.121 (0)  0.049 (0)
ring_clk_out      max   --             0.169 (2) 0.076 (2) 0.169 (2)  0.076 (2)
rst_n             max   7.500 / 40.000 4.970 (3) 1.798 (3) 4.970 (3)  1.798 (3)
ring_rst_n        max   7.500 / 40.000 3.954 (3) 1.441 (3) 3.954 (3)  1.441 (3)
================= ===== ============== ========= ========= ========== ==========

The first pass of this table, on the layouts before this run, found five
misses, and each was mended at its cause:

============================ =================== ============================================
miss                         before              cause and fix
============================ =================== ============================================
``broadcast_in`` at position 4.643 ns, func slow the top's repair saw the views' spare cycle
3                                                and left the launch registers and a
                                                 sg13g2_buf_1 on the first hop (1.42 ns);
                                                 the flow now holds that hop to 0.70 ns
                                                 (3.453 ns)
``broadcast_through`` at     1.327 ns, slow      the slow edge of that sg13g2_buf_1 (1.109 ns
position 0                                       at the worst position now)
``scan_in``, every position  5.634 / 21.1 ns     the budget counted from a rising edge while
                             against 3.4 / 16    each lane leaves an end latch that opens on
                                                 the falling edge; the budget is now 5.5 and
                                                 22 ns, and the flow no longer takes the
                                                 correlators for ring_clk registers when it
                                                 leaves shift paths out, so the lanes into
                                                 ``u_correlator_0`` are repaired
``broadcast_through`` min at 0.291 ns, fast      the correlator assumed a sg13g2_buf_4 on
position 0                                       its early side, and in place a
                                                 sg13g2_buf_16 drives it; the early side now
                                                 assumes that driver (0.302 ns)
============================ =================== ============================================

The thinnest margins are the broadcast feedthrough's minimum at
``u_correlator_0`` (2 ps at the fast corner), where the correlator alone keeps
10 ps, and ``scan_in`` at ``u_correlator_0`` in func (0.39 ns).

Open and unchecked
------------------

- The plan gives ``ring_clk_out`` no budget, so it is reported only, and
  ``u_correlator_3``'s ``clk_out`` drives nothing. ``position``, ``scan_en``
  and ``test_mode`` are constants and are left out.
- A reset row compares the arrival at the pin with one period. The whole path
  from the top's port is in the flat slack.
- The checks were seen to fail on a cut report, a missing report, a path
  block without its slack, a budget table cut short, a limit edited without
  its verdict, and the return lanes' bound set 1 ns tighter.
