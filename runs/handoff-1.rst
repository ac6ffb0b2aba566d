Hand-off views, first build
===========================

``make handoff`` wrote the views that chip integration receives for both
levels into ``build/handoff``, from the final databases of correlator-10 and
refiner-4, at commit 0e709cf with the hand-off files not yet committed. The
databases and the correlator's views were taken as they stood (``make -o`` on
them), so no layout stage ran. The build took 30 s on three jobs, and
``make check-handoff`` took 24 s.

How each view is written
------------------------

- GDS, netlist and SPEF are copies of what the flow wrote: the merged
  ``final.gds``, the open flow's ``6_final.v`` of the ECO variant (without
  fill, tap and antenna cells) and the ECO's ``6_final_{slow,typ,fast}.spef``.
- The correlator's LEF and Liberty are the ones its ABSTRACT rules write.
- The top's Liberty is written in one session per corner by
  ``flow/scripts/timing_view.tcl``, with the kit's SRAM views, the
  correlator's view and the top's parasitics of that corner. The constraints
  are read in the functional mode, through ``flow/scripts/handoff_view_sdc.tcl``,
  which leaves out the driving cells. The slow session also writes the LEF.
- Each mode's SDC is written by ``flow/scripts/handoff_sdc.tcl``, which reads
  the constraints in that mode with both corners loaded and writes them flat
  with ``write_sdc``. It drops the library name from ``set_driving_cell``,
  because a session of the fast corner has no slow library to find it in.

We first wrote the top's views in the flow's own mode, as the correlator's
are. Its exceptions for the shift paths end in ``-to`` or ``-through``, which
the timing model leaves out, and the typical view then had a minimum period of
10.6 ns on ``clk``. The functional views give 6.68 ns at the slow corner.

Files
-----

=============================== ============ =============================== ============
correlator                      bytes        refiner                         bytes
=============================== ============ =============================== ============
``correlator.gds``              28,473,690   ``refiner.gds``                 82,453,858
``correlator.lef``              290,816      ``refiner.lef``                 107,565
``correlator.v``                2,463,434    ``refiner.v``                   4,631,127
``correlator_slow.lib``         1,440,199    ``refiner_slow.lib``            751,939
``correlator_typ.lib``          1,427,455    ``refiner_typ.lib``             760,751
``correlator_fast.lib``         1,435,521    ``refiner_fast.lib``            755,317
``correlator_slow.spef``        30,211,358   ``refiner_slow.spef``           58,809,821
``correlator_typ.spef``         30,211,357   ``refiner_typ.spef``            58,809,820
``correlator_fast.spef``        30,211,358   ``refiner_fast.spef``           58,809,821
``correlator_func.sdc``         184,805      ``refiner_func.sdc``            101,554
``correlator_shift.sdc``        183,829      ``refiner_shift.sdc``           508,076
=============================== ============ =============================== ============

Checks
------

``scripts/check_handoff.py`` reads the views as an integrator would. For each
level it compares the LEF's pins with the netlist's ports, the GDS's labels on
the top cell and the Liberty's pins. It links the LEF and Liberty of each
corner as one cell in a netlist of its own and reports the period check, and
it times the level's netlist with its SPEF and each mode's SDC, with the
correlator read from its hand-off views at the top. The port budgets are
compared with the Liberty arcs at the slow corner for setup and the fast
corner for hold.

The run gave 62 passes and 2 failures::

    pass correlator pins: 602 names in LEF and netlist
    pass correlator labels: 604 names in LEF and GDS
    pass correlator func netlist read (fast): linked with parasitics; setup +0.837 ns, hold +0.015 ns, ...
    pass refiner pins: 231 names in LEF and netlist
    pass refiner view read (slow): linked; 1 period checks, worst u_refiner/clk 6.68 ns against 7.50 ns
    pass refiner func netlist read (slow): linked with parasitics; setup +0.194 ns, hold +0.332 ns, ...
    FAIL refiner shift netlist read (slow): linked with parasitics; setup +11.159 ns, hold -0.104 ns, ...
    FAIL refiner shift netlist read (fast): linked with parasitics; setup +16.795 ns, hold -0.087 ns, ...

Both failures are the shift-mode hold miss at ``scan_out[18]``, whose chain
ends on the ``ring_clk`` register ``u_ring_bridge.request_pointer[1]``. It is
the miss that flat-1 found and ``signoff/pending`` lists. The top's next
routing changes its scan chains, and this check will show whether it remains.
The correlator's netlist gives the figures of correlator-10 (+0.061 ns setup,
+0.015 ns hold), and the top's fast hold is that of refiner-4 (+0.063 ns).

The worst setup of the top's functional timing (+0.19 ns) lies on ``scan_in``
into ``u_correlator_0``. The correlator's views are written in the flow's mode
and a timing model can't pass the top's ``scan_en`` value on, so these paths
stay in the functional timing and in the top's views.

Port budgets
~~~~~~~~~~~~

Margins count from the mean clock arrival at the level's registers, as the
Yakima-CORR plan does in section "Port budgets". The top's budgets are those
of its constraints. Delay arcs are derated by 5% as the timer derates them,
and tables are read at each port's slew and a 20 fF load. The tolerance is
10 ps, because slews 20% lower moved no margin by more than that.

===================== =========== ============ ============ ===================== =========== ============ ============
correlator group      budget, ns  setup slow   hold fast    refiner group         budget, ns  setup slow   hold fast
===================== =========== ============ ============ ===================== =========== ============ ============
broadcast_in          4.5         +1.290       +0.134       samples               3.0         +1.402       +0.183
return_out            5.7         +0.828       +0.107       commands              3.4         +1.248       +0.230
ring_in               16          +21.862      +0.146       result_ready          3.4         +1.628       +0.160
ring_next             16          +22.433      +0.233       outputs               3.75        +1.473       +0.126
scan_in               3.4         +2.956       +0.138       ring_in               16          +20.508      +0.271
scan_in, ring_clk     16          +23.245      +0.098       ring_out              16          +21.950      +0.317
scan_next (shift)     16          +2.581       +20.047      scan_in               3.4         +0.390       +0.142
broadcast through     1.2, 0.3    +0.131       +0.032       scan_in, ring_clk     16          +21.481      +0.321
return through        1.2         +0.177                    scan_out              3.75        +1.830       +0.118
ring_back through     3.0         +1.882                    scan_out, ring_clk    16          +22.361      +0.339
scan_back through     3.0         +1.932
clk to clk_out        0.5         +0.311
===================== =========== ============ ============ ===================== =========== ============ ============

For the correlator we also timed the ports in its own netlist. The level's
constraints count each port from one reference register, at its early or
late arrival and with pessimism removal, where the budgets count from the
mean. The two agree within 0.08 ns:

===================== ============ ============ ============ ============
group                 view, slow   own, slow    view, fast   own, fast
===================== ============ ============ ============ ============
broadcast_in          +1.290       +1.268       +0.134       +0.091
return_out            +0.828       +0.752       +0.107       +0.115
ring_in               +21.862      +21.876      +0.146       +0.116
ring_next             +22.433      +22.392      +0.233       +0.263
scan_in               +2.956       +2.938       +0.138       +0.089
broadcast through     +0.131       +0.061       +0.032       +0.015
ring_back through     +1.882       +1.876
===================== ============ ============ ============ ============

Bad inputs
~~~~~~~~~~

Each of these made the check exit 1:

- A copy of the correlator's LEF without ``broadcast_in[5]`` failed the pins,
  labels and Liberty comparisons (``not in LEF: broadcast_in[5]``).
- ``--budget correlator.broadcast_in=5.9`` failed the broadcast setup by
  0.110 ns.
- A copy of the functional SDC that named a port ``no_such_port`` failed the
  three netlist reads, because the timer only warns about a name it can't
  find.
- A folder without ``correlator_fast.lib`` failed at the file list.

Estimates and open points
-------------------------

- The kit ships slow, typical and fast Liberty for all three SRAMs
  (revision 1.0.4), and their ratios to the typical values differ from table
  to table, so no figure here rests on a typical-only or scaled SRAM model.
  The SRAM views are the kit's black-box models, and the fast one is at
  -55 C where the standard cells are at -40 C.
- The timing model leaves out exceptions that end in ``-to`` or ``-through``
  and warns that the model may then be too tight.
- Writing the top's views with the driving cells changed no delay or
  constraint value at either corner, so leaving them out costs nothing but is
  not shown to matter with this timer.
- The netlist has no antenna cells, so the SPEF names their pins without an
  instance (STA-1647), and the top's setup read 6 ps better than with them.
- The GDS is compared with the LEF by label names only. Pin shapes, layers
  and the SPEF's corner factors were not checked against anything.
- The top is being routed again with new scan chains, and ``make handoff``
  must then be run again. It rebuilds from the newer final database.
