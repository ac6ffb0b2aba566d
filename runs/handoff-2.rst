Hand-off views from the whole run
=================================

``make handoff`` wrote the views of both levels again, this time from the
final databases of the whole sign-off run at commit 8c5c89a
(runs/signoff-2.rst). The views were built in a fresh clone at commit
631ef87, whose layouts are bit-identical to those of 8c5c89a, because the
commits between change only a sign-off configuration entry and checks. No
layout stage ran, and the build took 58 s.

At 631ef87 ``make check-handoff`` stopped before it read anything, with
``scripts/check_handoff.py: Permission denied``, because its rule named no
interpreter. Commit 7218f11 mends the rule. The check then ran with the
scripts of commit fbbeaff, which also drops the library name from every
``set_driving_cell`` that ``write_sdc`` writes, ``-min`` and ``-max`` forms
included. ``make handoff`` therefore wrote the four SDC files again with that
script. The other views are those of 631ef87.

Files
-----

=============================== ============ =============================== ============
correlator                      bytes        refiner                         bytes
=============================== ============ =============================== ============
``correlator.gds``              29,007,604   ``refiner.gds``                 82,768,556
``correlator.lef``              288,830      ``refiner.lef``                 105,954
``correlator.v``                2,444,446    ``refiner.v``                   4,702,176
``correlator_slow.lib``         1,438,799    ``refiner_slow.lib``            748,827
``correlator_typ.lib``          1,422,500    ``refiner_typ.lib``             757,172
``correlator_fast.lib``         1,433,959    ``refiner_fast.lib``            752,556
``correlator_slow.spef``        30,358,325   ``refiner_slow.spef``           57,966,900
``correlator_typ.spef``         30,358,324   ``refiner_typ.spef``            57,966,899
``correlator_fast.spef``        30,358,325   ``refiner_fast.spef``           57,966,900
``correlator_func.sdc``         209,483      ``refiner_func.sdc``            108,146
``correlator_shift.sdc``        208,507      ``refiner_shift.sdc``           514,668
=============================== ============ =============================== ============

The views are written as handoff-1 describes. The top's abstract now has 45
TopMetal2 pin shapes on each supply net, because its straps run to both die
edges (4,829.28 um), and none of the four SDC files holds a library name.

Checks
------

The check passed 62 of 62::

    pass correlator pins: 602 names in LEF and netlist
    pass correlator labels: 604 names in LEF and GDS
    pass correlator view read (slow): linked; 1 period checks, worst u_correlator/clk 7.35 ns against 7.50 ns
    pass correlator func netlist read (slow): linked with parasitics; setup +0.080 ns, hold +0.191 ns, ...
    pass correlator func netlist read (fast): linked with parasitics; setup +0.892 ns, hold +0.011 ns, ...
    pass refiner pins: 231 names in LEF and netlist
    pass refiner labels: 233 names in LEF and GDS
    pass refiner view read (slow): linked; 1 period checks, worst u_refiner/clk 7.16 ns against 7.50 ns
    pass refiner func netlist read (slow): linked with parasitics; setup +0.336 ns, hold +0.304 ns, ...
    pass refiner shift netlist read (slow): linked with parasitics; setup +11.019 ns, hold +0.304 ns, ...
    pass refiner shift netlist read (fast): linked with parasitics; setup +16.670 ns, hold +0.068 ns, ...
    62 passed, 0 failed

The shift hold miss of handoff-1 at ``scan_out[18]`` is gone, since no chain
of the top ends on a ``ring_clk`` flop any more, and the top's ``scan_out,
ring_clk`` group was removed for that reason. The correlator's ``scan_in``
budget now follows the plan's 5.5 ns, where handoff-1 used 3.4 ns. The
correlator's netlist gives sign-off's figures within 6 ps (+0.086 ns setup,
+0.010 ns hold), and the top's fast hold is sign-off's +0.067 ns within 1 ps.
The top's functional setup reads 77 ps below sign-off's +0.413 ns, and we
have not found why.

Against handoff-1 the top's functional setup from its netlist improved from
+0.194 to +0.336 ns, but the minimum period of its Liberty view at the slow
corner rose from 6.68 to 7.16 ns, which leaves 0.34 ns below the 7.5 ns
clock. The correlator's view gives 7.35 ns.

Port budgets
~~~~~~~~~~~~

Margins count as in handoff-1, from the mean clock arrival at the level's
registers, with setup at the slow corner and hold at the fast corner (ns):

===================== =========== ============ ============ ===================== =========== ============ ============
correlator group      budget, ns  setup slow   hold fast    refiner group         budget, ns  setup slow   hold fast
===================== =========== ============ ============ ===================== =========== ============ ============
broadcast_in          4.5         +1.175       +0.147       samples               3.0         +1.310       +0.158
return_out            5.7         +0.595       +0.098       commands              3.4         +0.829       +0.184
ring_in               16          +21.926      +0.122       result_ready          3.4         +1.299       +0.165
ring_next             16          +22.467      +0.247       outputs               3.75        +1.213       +0.143
scan_in               5.5         +0.871       +0.147       ring_in               16          +20.986      +0.323
scan_in, ring_clk     16          +23.238      +0.092       ring_out              16          +21.405      +0.297
scan_next (shift)     16          +2.716       +20.067      scan_in               3.4         +1.156       +0.164
broadcast through     1.2, 0.3    +0.153       +0.037       scan_in, ring_clk     16          +22.283      +0.282
return through        1.2         +0.345                    scan_out              3.75        +1.246       +0.136
ring_back through     3.0         +2.000
scan_back through     3.0         +1.932
clk to clk_out        0.5         +0.307
===================== =========== ============ ============ ===================== =========== ============ ============

The smallest margins are the broadcast feedthrough's minimum delay
(+0.037 ns at ``broadcast_in[19]``) and the correlator's ``return_out``
setup (+0.595 ns at ``return_out[46]``). The top's ``commands`` setup fell
from +1.248 to +0.829 ns, at ``command_valid``.

Bad inputs
~~~~~~~~~~

The bad inputs of handoff-1 were not repeated but one. A folder of links to
these views without ``correlator_fast.lib`` made the check exit 1 with
``FAIL correlator files: missing or empty: correlator_fast.lib``, and 12 of
31 items failed.

Estimates and open points
-------------------------

- The SRAM views are the kit's black-box models, and the fast one is at
  -55 C where the standard cells are at -40 C.
- The timing model leaves out the exceptions that end in ``-to`` or
  ``-through`` and warns that the model may then be too tight.
- The Liberty views are written without the driving cells.
- The netlist has no antenna cells, so the SPEF names their pins without an
  instance (STA-1647).
- The GDS is compared with the LEF by label names only. Pin shapes, layers
  and the SPEF's corner factors were not checked against anything.
- The top's Liberty view has 0.34 ns of margin on its minimum period at the
  slow corner, against 0.82 ns in handoff-1.
