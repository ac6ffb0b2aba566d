Flat timing of release 2.0, run run6
====================================

``make flat-timing`` read the final netlists and the sign-off extraction of
both levels from the whole run run6 (commit 46a6327, runs/release-2.0.rst),
linked the four correlators into the top and timed each mode and corner in a
session of its own. The four sessions took 23 s in all::

    pass flat func fast: setup 2.490 ns (TNS 0.000), hold 0.052 ns (TNS 0.000)
    pass flat func slow: setup 0.301 ns (TNS 0.000), hold 0.182 ns (TNS 0.000)
    pass flat shift fast: setup 16.909 ns (TNS 0.000), hold 0.052 ns (TNS 0.000)
    pass flat shift slow: setup 11.847 ns (TNS 0.000), hold 0.182 ns (TNS 0.000)
    pass budgets func fast: 21 of 21 rows met
    pass budgets func slow: 21 of 21 rows met
    pass budgets shift fast: 21 of 21 rows met
    pass budgets shift slow: 21 of 21 rows met
    8 passed, 0 failed

Run6 built the same DEF at both levels as run5 (equal SHA-256), so these
figures equal run5's. Run4's flat misses were never read; its layouts are
lost, and the two paths below are the worst of the layouts that replace them.

Worst func setup path, slow corner
----------------------------------

Inside ``u_correlator_1``: from the first-window flag ``dump_first``, which
selects a zero base, through the 24-bit adder that adds a window sum to a
surface word, to a write-data register of the surface SRAM
(``surface_control.sv``). The path lies wholly inside one instance, whose
clock arrives 2.169 ns after the port at the launch and 1.925 ns at the
capture. The correlator's own sign-off gives +0.099 ns as its worst setup.
Cut from
``build/flat/func_slow.rpt`` (42 cells, the middle of the carry chain left
out)::

    Startpoint: u_correlator_1/surface.dump_first$_DFFE_PP_
    Endpoint: u_correlator_1/surface.macro_wdata[23]$_DFF_P_
    Path Group: clk
    Path Type: max
                                2.169    2.169   clock network delay (propagated)
         2    0.009    0.086    0.352    2.521 ^ u_correlator_1/surface.dump_first$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
         6    0.126    0.399    0.321    2.931 ^ u_correlator_1/_15532_/Y (sg13g2_inv_2)
         8    0.026    0.145    0.276    3.528 v u_correlator_1/rebuffer3678/X (sg13g2_buf_1)
       ...
         1    0.003    0.065    0.161    8.691 v u_correlator_1/_15627_/Y (sg13g2_xnor2_1)
                                         8.691   data arrival time
                                7.500    7.500   clock clk (rise edge)
                                1.925    9.425   clock network delay (propagated)
                               -0.225    9.200   clock uncertainty
                                0.136    9.336   clock reconvergence pessimism
                               -0.343    8.992   library setup time
                                         0.301   slack (MET)

Worst func hold path, fast corner
---------------------------------

At the top: a sample writer's beat register to the data input of the first
sample SRAM, through the hold repair's delay cell. Cut from
``build/flat/func_fast.rpt``::

    Startpoint: u_sample_writer.even_beat[1]$_DFFE_PP_
    Endpoint: g_sample_sram[0].u_sram.macro
    Path Group: clk
    Path Type: min
       0.864    0.864   clock network delay (propagated)
       0.188    1.052 ^ u_sample_writer.even_beat[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
       0.162    1.215 ^ rebuffer7850/X (sg13g2_dlygate4sd1_1)
       0.074    1.289 ^ hold13489/X (sg13g2_buf_1)
       0.000    1.289 ^ g_sample_sram[0].u_sram.macro/A_DIN[1] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                1.289   data arrival time
       0.857    0.857   clock network delay (propagated)
       0.050    0.907   clock uncertainty
      -0.058    0.849   clock reconvergence pessimism
       0.388    1.237   library hold time
                0.052   slack (MET)

The top's own sign-off gives +0.052 ns as its worst hold too. The SRAM's
hold time, 0.388 ns at the fast corner, is most of the required time.

Partition budgets
-----------------

The figures are outside delays at each instance in ns, as runs/flat-2.rst
explains; the narrowest is the broadcast feedthrough's minimum at
``u_correlator_0`` in func at the fast corner, 0.306 against 0.300 ns
(+0.006 ns; +0.002 ns in release 1.0). Func, fast corner, from the run's log::

    group              check   limit u_correlator_0 u_correlator_1 u_correlator_2 u_correlator_3  verdict
    broadcast_in       max     4.500          0.326          0.666          1.044          1.423  pass
    broadcast_in       min     0.000          0.143          0.376          0.622          0.868  pass
    broadcast_through  max     1.250          0.480          0.493          0.493             --  pass
    broadcast_through  min     0.300          0.306          0.326          0.326             --  pass
    return_out         max     5.700          0.203          0.539          0.872          1.250  pass
    return_out         min     0.000          0.042          0.309          0.594          0.866  pass
    scan_in            max     5.500          4.018          4.005          4.014          4.022  pass
    scan_next          min     0.000          0.052          0.053          0.060          1.695  pass

Func, slow corner, the rows nearest their limits::

    broadcast_in       max     4.500          0.823          1.674          2.555          3.496  pass
    broadcast_through  max     1.250          1.107          1.159          1.159             --  pass
    return_out         max     5.700          0.516          1.261          2.012          2.828  pass
    scan_in            max     5.500          5.064          4.571          4.584          4.597  pass
    scan_next          max     3.750          0.609          0.606          0.595             --  pass
