Block exponent in result word 0
===============================

Release 1.1 puts the block exponent of a job's last fit into result word 0,
bits 57:54. It is a functional ECO on the top of release 1.0: the
correlator, the floorplan, the pins and the clock tree stay as signed off,
and the frozen sources still build release 1.0.

Contents
--------

================ ==============================================================
file             what it holds
================ ==============================================================
``change.patch`` the change to the RTL, the model, the testbench, the cases and
                 the specification, applied with ``patch -p1`` to a copy of
                 ``rtl tb model tests/cases doc designs`` in
                 ``build/exponent/source``
``relocate.py``  writes the copy's design description with paths from the
                 project's root, and points the bench at the copy's cases
``cones.tcl``    reads the patched netlist and describes the fan-in cones of
                 the new and changed registers
``eco.tcl``      the ECO on release 1.0's final top
``mutants.py``   mutants of the new logic, each of which a bench run must catch
``eco.mk``       the make rules, included by the Makefile
================ ==============================================================

The cases in the patch are written by the patched model (``python3 -m
model.cases`` in the copy), and ``make exponent-cases`` checks that they
agree.

The ECO
-------

``make exponent-eco`` synthesizes the patched RTL with the level's own
synthesis script and then runs two sessions of the router.

The first reads the patched netlist. A register that the start database
lacks is new; the registers named in ``EXPONENT_CHANGED`` keep their names
and take new logic. The fan-in cone of each is walked back to registers,
macros and ports. Synthesis buffers are passed through, since the start's
repair buffers its own nets, and ties are made again at each pin.

The second reads release 1.0's final database and:

- times the start with sign-off's extraction, as the flow times it;
- takes out the fill and starts an incremental global route;
- makes the new registers as scan flops, and the cones' cells and nets;
- gives each changed register its new D and removes the cells that then
  drive nothing;
- stitches each new register into the chain of its partner, the start
  register on the same clock whose name is nearest, right after it;
- locks and holds every start cell, places each new cell at the centre of
  what it connects to, and legalizes;
- joins each new register to the nearest leaf of its clock tree with room
  under the fanout limit of 8 within 40 um, or to a twin of the nearest leaf
  driver placed beside it;
- destroys the wires of every net that the change touched, routes them
  again, extracts, and repairs in rounds until no figure is worse than the
  start's;
- places the fill again and writes the database, which the open flow's
  report and GDS steps finish as the flow variant ``exponent``.

Estimate
--------

The description of the cones, before the first ECO run of the make target,
gave 20 new registers, 4 changed ones and 73 cone cells. The targets in
``signoff/refiner_exponent.toml`` were set from it:

- cells added: 20 registers, 73 cone cells, 20 ties, up to 20 clock leaves
  and about 20 repair buffers, and, as we expected then, about two fill
  cells for each new cell (at most 450);
- cells removed: the old logic of result_data[57:54] and about two fill
  cells for each new cell (at most 400);
- cells resized and moved: none, since start cells are locked and held;
- nets rerouted: about 200 touched nets and as many again around them (at
  most 500).

The frozen check does not count fill, so the bounds on cells added and
removed are looser than the count of logic cells alone would give.
