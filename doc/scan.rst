Yakima-CORR scan
================

Every flop of both levels is a scan flop. The floorplan swaps each one for its
scan twin (``sg13g2_sdfrbpq_1``) with SCE on ``scan_en`` and SCD on its own D.
After global placement, ``flow/scripts/scan_stitch.tcl`` cuts the flops into
chains by location, adds the lockup latches and, at the top, the capture flops,
and writes the chain list. The router runs it as the place stage's hook
``POST_GLOBAL_PLACE_TCL``, so detailed placement legalizes the new cells with
the rest and repair sees the shift paths.

Chains
------

Sixteen lanes run from the top's ``scan_in[15:0]`` through one segment of each
correlator in turn, come back along the buffered return lanes, and are taken
by a capture flop at the top's west edge that drives ``scan_out[i]``. The top's
four own chains run from ``scan_in[16..19]`` to ``scan_out[16..19]``.

The top has 5,800 flops, about twice the 3,000 that the plan assumed. Four
chains of them would be 1,450 flops long, over the limit of 1,000. The script therefore
gives each lane a tail of top flops after its capture flop, so that all 20
chains come out about equal. On the current placement:

===================== ===== ============ ================================================
chain                 count flops        elements
===================== ===== ============ ================================================
correlator segment    16    172 to 173   own flops, 1 or 2 lockup latches
lane                  16    843          4 segments, capture flop, 150 to 154 top flops
top chain             4     840          top flops, at most 1 lockup latch
===================== ===== ============ ================================================

The correlator has 2,758 flops (25 on ``ring_clk``) and gets 19 lockup latches,
16 at the segment ends and 3 at changes of clock. The top adds 16 capture
flops and 3 lockup latches. The limit is set by ``SCAN_MAX_LENGTH`` (1,000),
and the script stops with an error if a chain exceeds it.

Order within a chain
--------------------

The flops are sorted by y and cut into one band per chain, with the lowest band
for the chain that starts lowest. Each band is walked in passes across the
core. The number of passes is about sqrt(band height x flops / (3 x core
width)), which roughly minimizes the wire between neighbours, and is made odd
where the chain leaves on the other side (correlator segments, west to east)
and even where it comes back (top chains, west to west). The mean hop after
legalization is 26 um in the correlator and 23 um at the top.

Within a band the flops of each clock are kept together, so a chain changes
clock at most once. Each flop's clock is traced through buffers and clock gates
to the ``clk`` or ``ring_clk`` port. The script stops at any other root or at an
inverter, because either would break the latch phase below.

No group ends on the first stage of a synchronizer (``*stage_first*`` in
``reset_sync`` and ``sync_bit``, or ``SCAN_SYNC_FIRST``), because sign-off's
crossing check fails a chain that ends there. Such a flop is moved one place
up.

Lockup latches
--------------

The lockup latch is ``sg13g2_dllrq_1``. Its Liberty gives ``enable : "GATE_N'"``,
so it is transparent while GATE_N is low. GATE_N takes the clock net of the flop
before it, and no inverter is needed. The latch passes the new value while that
clock is low and holds it through the next high phase, so the following flop
may be clocked up to half a cycle late. RESET_B is tied high by a tie cell of
its own.

A latch sits at every change of clock and at the end of every correlator
segment, before ``scan_next[i]``. The top's own chains end on a flop, since
``scan_out`` goes to the tester.

The last latch of ``u_correlator_3`` opens on the falling edge, and its value
must then cross four return lanes. The capture flop at the top's west edge
(``scan_capture_i``, ``sg13g2_dfrbpq_1`` on ``clk``) gives that path the
second half of the cycle and a short path to the port.

Chain list
----------

The script writes ``build/<level>/scan_chains.txt`` (or ``SCAN_CHAINS_FILE``),
one line per chain::

    lane_3 scan_in[3] scan_next[3] 172 taps.sum_i[36]$_DFF_P_ ... latch:scan_lockup_3_0

The fields are the chain name, input port, output port and flop count,
followed by the elements from scan input to output. Lockup latches have the
prefix ``latch:``, and elements inside a block are written
``u_correlator_0/name``. The top reads the correlator's list through
``SCAN_BLOCK_CHAINS`` and writes whole lanes, whose count includes the capture
flop. It finds the blocks of a lane by following the lane from ``scan_in``
through the instances' ``scan_in`` and ``scan_next`` pins. Timing-driven
global placement may already have put buffers or inverter pairs on that way,
so both are followed, and the script stops if a lane reaches a block inverted.
The top's place stage lists the correlator's chain list among its inputs, so
a new correlator placement places the top again.

Chain check
-----------

The floorplan check (``scripts/check_floorplan.py``) reads the chain list
beside the placed DEF and fails the layout unless:

- the correlator has 16 lanes, and the top 16 lanes and ``SCAN_LANES`` (4)
  chains of its own,
- every chain is at most ``SCAN_MAX_LENGTH`` flops long, and its count equals
  its flops,
- no synchronizer first stage is the last flop before a lockup latch or the
  port,
- every change of clock has a lockup latch, the latch opens on the clock of the
  flop before it, and every correlator segment ends on a latch,
- every scan flop of the level is in exactly one chain.

Clocks are traced in the DEF through buffers and clock gates to a port. A
chain list with one lane missing, one segment end latch removed, one count set
to 1,200 and two synchronizer first stages moved to the end of their segments
failed all five checks.

Settings
--------

================== ============ ==================================================
variable           level        meaning
================== ============ ==================================================
SCAN_LANES         both         own chains of the level (16 correlator, 4 top)
SCAN_BLOCK_CHAINS  top          the correlator's chain list
SCAN_CHAINS_FILE   both         where the chain list goes
SCAN_MAX_LENGTH    both         longest chain allowed, 1,000 by default
SCAN_SYNC_FIRST    both         name pattern of synchronizer first stages
================== ============ ==================================================

Shift simulation
----------------

The shift test runs a stitched netlist in the four-state simulator with the
kit's cell models and no specify blocks::

    tests/scan/run.sh correlator build/correlator/scan_chains.txt CORRELATOR_NETLIST
    tests/scan/run.sh refiner build/refiner/scan_chains.txt REFINER_NETLIST CORRELATOR_NETLIST

The command line is ``SIM_SCAN_COMMAND`` in ``tools/sim.mk``. A netlist of a
placed layout is written by ``flow/scripts/write_netlist.tcl`` (``ODB_FILE``,
``NETLIST_FILE``). ``make scan-correlator`` and ``make scan-refiner`` write the
netlists of the placed databases and run the test, the top with the
correlator's placed netlist. The testbench
holds ``test_mode`` and ``scan_en`` at 1 and both resets high, runs both clocks
at 40 ns in phase, and holds every other input at 0. It shifts a pseudo-random
pattern into every chain for the longest chain's length plus 64 cycles. Inputs
change while the clocks are high, and outputs are strobed while they are low,
when every lockup latch is open. The test checks:

- each chain's output, which must be the bit shifted in exactly its length
  (from the chain list) earlier,
- at the end, every flop of the chain list, which must hold the bit that its
  position gives, so the list matches the netlist,
- every lockup latch, which must pass the flop before it,
- in the correlator, each return lane, which must pass ``scan_back_in`` to
  ``scan_back_out``.

Any error, a missing file, a failed compile or a missing result line makes the
script exit 1.

================================= ======= ========== ========
netlist                           chains  checks     errors
================================= ======= ========== ========
correlator, placed by the flow    16      7,635      0
top, placed by the flow           20      18,239     0
correlator, one SCD pair swapped  16      7,635      103
================================= ======= ========== ========

The broken netlist exchanged the SCD nets of flops 40 and 41 of lane 3, and
the test failed from the first compared bit of that lane. The correlator runs
in about 3 s and the top in 10 s.

Shift paths in the flow
-----------------------

The flow times the shift paths at the functional 7.5 ns, so that repair sees
them, and mends their hold. Three kinds of path can't be judged at that clock
and have no setup check in the flow (``flow/scripts/scan_exceptions.tcl``):

- paths through a lockup latch, because a segment's end latch opens half a
  cycle before ``scan_next`` is due and a latch between ``clk`` and
  ``ring_clk`` meets ``ring_clk`` at an unrelated edge,
- the top's capture flops, which the far block's end latch reaches through
  four return lanes,
- ``scan_in`` into a chain that starts on ``ring_clk`` flops.

Their setup is for sign-off's shift mode, where both clocks run at 40 ns in
phase.

Open points
-----------

- Shift timing has only been looked at in the correlator before the clock tree
  (ideal clocks, slow corner). The end latch reaches ``scan_next`` with 3.0 ns
  of slack, and the scan inputs have 0.20 ns of hold. Flat shift timing of the
  return lanes into the capture flops has not been run.
- In the functional mode the constraints still give ``scan_next`` an output
  delay of 3.75 ns, which the end latch misses by 0.8 ns because it opens on
  the falling edge.
