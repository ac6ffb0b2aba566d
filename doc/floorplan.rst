Yakima-CORR floorplan
=====================

The refiner is laid out in two levels. The correlator is hardened once and
placed four times in one row east of the top's own strip. Every number below is
set in the level's flow settings and checked after placement by the floorplan
check. Sites are 0.48 um wide and rows 3.78 um high, so every edge below sits on
that grid.

Correlator outline
------------------

Synthesis at TAPS = 24 gives 18,600 cells (2,758 flops) with 286,500 um2 of
standard cells (276,800 um2 of logic, the rest buffers) and two
RM_IHPSG13_1P_256x48 macros of 596.48 x 118.78 um, 141,700 um2 together. We
measured the growth of the cell area on a first run in the older, wider outline:

========================= =========== ================
stage                     cells, um2  over synthesis
========================= =========== ================
synthesis                 286,500     1.00
placement                 339,700     1.19
after the tree            348,400     1.22
========================= =========== ================

Scan flops account for most of the step to placement (40,000 um2), and the tree
and its repair for the rest. Allowing a little more for routing, we sized the
core for 353,000 um2 of cells. At the planned 56% utilization,
(cells + macros) / core with fill excluded, the core needs 883,400 um2.

The height is fixed by the top's strip, which is the same height, and by the
macro rows along the north and south edges. Each macro takes 118.78 um plus a
10 um back halo and a 40 um halo on its pin edge, so the two rows use 337.6 um
and leave about 800 um of height for the logic and the pin band. The width
follows from the area:

============ ===================== ==========================================
item         size                  note
============ ===================== ==========================================
core         773.76 x 1,141.56 um  1,612 sites by 302 rows, 883,293 um2
die          779.52 x 1,149.12 um  core plus 2.88 um (x) and 3.78 um (y)
============ ===================== ==========================================

With scan stitched, the routed instance came to 350,600 um2 of cells and 55.7%
utilization. The floorplan snaps the core's lower edge to a whole row, so the
die margin in y is one row (3.78 um).

Synthesis buffers don't survive into the layout. Timing-driven global
placement removes all of them (1,143 in the correlator) and repair rebuilds
what the placed netlist needs, so the floorplan only resizes the netlist and
never removes buffers itself.

Surface macros
--------------

The macros have all their signal pins on the south edge. The north macro is
placed in R0 and the south macro in MX, so both face the logic between them.
Both are centred in x. The back edge of each is at least 10 um from the core
edge.

Keep-outs are hard placement blockages around each macro, 40 um on the pin edge
and 10 um on the other three. The 40 um leave room for the DOUT registers and
for the address and data wiring that leaves 264 Metal2 pins along 596 um. The
macro placer's own halo (MACRO_PLACE_HALO) is 10 um, so its soft blockages never
widen the back keep-out.

Pins and corridor
-----------------

All 602 signal pins lie on the west (330) and east (272) edges, between the two
macros' keep-outs. An east pin is at exactly the y and on the layer of the west
pin that it continues (``clk`` and ``clk_out``, ``broadcast_in[i]`` and
``broadcast_out[i]``, ``return_out`` slot j + 1 and ``return_in`` slot j, and so
on), so the feedthroughs are straight east-west wires. ``return_out`` slot 0 and
``position[1:0]`` have no east partner.

A row holds nine tracks of 0.42 um. Pins use tracks 2 to 6 only, alternating
Metal3, Metal5, Metal3, Metal5, Metal3. Tracks 0, 1, 7 and 8 next to the rails
stay free for the grid's via stacks. Five pins a row give 66 rows, a corridor of
about 250 um centred on the core's mid-height. From south to north the groups
are scan, ring, broadcast, return slot 0, the resets, clocks and test controls,
return slots 1 to 3, and ``position``. Within the control group the order is
``rst_n``, ``ring_rst_n``, ``clk``, ``scan_en``, ``ring_clk`` and ``test_mode``,
which puts both clocks on Metal5.

The corridor has no placement blockage of its own. A partial blockage over it
(60% density) was tried and dropped, because global placement ignores a partial
blockage while the detailed placer enforces it: cells moved 30 um on average
and up to 200 um, and the worst path lost 1.7 ns between the two steps.

Feedthroughs
------------

Every feedthrough output is driven by a buffer of its own whose input sits on
the input port's net, so that no output hangs behind the inner fan-out's buffer
tree. The buffer is placed next to the input pin (west for the eastbound
buses, east for ``return_in`` and the return lanes), and repair adds repeaters
along the way. Where the input also has inner loads, they move behind a second
buffer at the pin, so the port net carries two loads. The 247 pairs are built
after global placement, before repair, and the floorplan check traces each
output back to its input through single-load buffers.

``scan_en_out`` has only the static 7.5 ns bound, against which repair had
shrunk its single driver to sg13g2_buf_1 and left a 0.94 ns edge at the port.
It is driven instead by a chain of three sg13g2_buf_8, a third of the width
apart and marked dont_touch, so that repair keeps them. The routed chain takes
0.48 ns at the slow corner and leaves with a 0.07 ns edge.

The forwarded clocks ``clk_out`` and ``ring_clk_out`` are driven by one
sg13g2_buf_16 each, fixed on a site next to the input pin, across the whole
width on Metal4 and Metal5 with a non-default rule of double width and
spacing (``forwarded_clock``). Global routing keeps clock nets that reach no
register on Metal4 and Metal5. Repair never touches clock nets, so the drivers
are sized by hand. The tree builder hangs every load of a clock port under its
tree, the forwarded clock's driver included. After the tree is built the
driver goes back onto the port's net, and the tree's root and the clock gate
on that net move behind a buffer at the pin. The port then drives two short
loads, which took ``clk`` to ``clk_out`` from 0.37 ns to 0.22 ns at the slow
corner.

Clock tree
----------

Leaf clusters hold eight sinks, for the library's fanout limit. The surface
macros' clock pins get a latency of -0.5 ns before the tree is built. At the
top, the tree builder takes ``u_correlator_0/clk`` as a sink whose insertion
delay is the view's clock tree path (1.10 ns at the slow corner, lightest
load), so that the instance's registers are clocked with the top's own. The
router's own tree options, which bound the skew to 0.3 ns and build pin
latencies as skew, are set in the tool layer (see ``tools/``). With them the
routed instance clocks the macros 0.51 ns before the mean register. Without
them the same placement got 0.80 ns of skew and a lead of 0.78 ns.

Power grid
----------

============= ========================== ================================
layer         shape                      purpose
============= ========================== ================================
Metal1        0.44 um rails              cell supply, every row
Metal5        2.2 um straps, 15 um pitch over the macros, crossing their Metal4 pins
TopMetal1     2.2 um straps, 75.6 um     block supply pins
              pitch, offset 13.6 um
============= ========================== ================================

The macros' supply pins run upright on Metal4: VDD! on the lower third,
VDDARRAY! on the upper two thirds and VSS! over the full height. The Metal5
straps cross all three and join TopMetal1. The Metal1 rails reach TopMetal1 by
via stacks. No TopMetal2 is used in the instance.

Signals route on Metal2 to Metal5. Global routing derates Metal2 by 0.65,
Metal3 by 0.5 and Metal4 and Metal5 by 0.15. Tracks are made at 0.48 um in x and
0.42 um in y on Metal1 to Metal5, on the cells' own grid.

Abstract
--------

The instance's LEF and its slow, typical and fast timing views are written from
the routed database and its extracted parasitics. Each corner's view is written
in a session of its own, with only that corner's libraries loaded, and from the
constraints read with ``TIMING_VIEW`` set, so that no driving cell on the
clock port is folded into the arcs.

Top outline
-----------

The top's strip is at the west end, and its width is derived from the top's
netlist each time the floorplan runs. The cells' area in the netlist is grown
by the top's measured factor (1.31, from synthesis to the routed layout, with
scan, the tree, repair and the antenna cells), the six macros are added, and
the sum is divided by 56%, which gives the area of the strip, the channels and
the end strip together. The instances count as neither cells nor core. The
strip never gets narrower than 1,010.4 um, which holds a 784.48 um sample
macro with its west halo and about 215 um for the broadcast launch and fitter
input registers.

The present netlist, 27,349 cells with the reworked fitter, has 485,700 um2 of
cells and 471,700 um2 of macros, and gives:

=================== ========= ===============================
item                width um  note
=================== ========= ===============================
margin              4.80      10 sites
strip               1,565.28  3,261 sites
channel             30.24     63 sites, one before each instance
correlator          779.52    four times, all R0
end strip           20.16     ties and loop-backs
margin              4.80
total               4,834.08
=================== ========= ===============================

The instance is 1,149.12 um high, so the top's core is 305 rows (1,152.90 um)
and its die 1,160.46 um. The routed top came to 635,700 um2 of cells and 56.0%.
When the fitter is cut further, the strip narrows with the netlist and no
setting changes.

Strip rows
----------

From north to south: sample macro 0 (R0) and sample macro 1 (MX) around shared
band 0, the main band, the two shape macros (RM_IHPSG13_1P_256x32, 416.64 um
wide, side by side in MX) facing the main band, sample macro 2 (R0) back to back
with the shapes, and sample macro 3 (MX) below shared band 1.

Five macro rows take 593.9 um, the two outer back halos 20 um and the back to
back pair another 20 um. Of the 513 um left, each shared band takes 120 um
(40 um of logic between two 40 um keep-outs), and the main band takes the rest,
about 279 um between the shapes' pin edge and sample macro 1's back. The
interface pins are on the west edge in the main band, grouped by interface in
the order clocks, samples, commands, results, ring and scan.

Top grid and routing
--------------------

The top has its own Metal1 rails, TopMetal1 straps as in the instance, and
Metal5 straps over its six macros. TopMetal2 straps (5 um wide, 75.6 um pitch)
run along the whole outline and are the top's supply pins. Over the instances
the top adds no straps of its own. The instances' TopMetal1 straps are joined to
TopMetal2 by vias only.

The top's signals route on Metal2 to Metal5 in the strip, the channels and the
end strip. Routing blockages on Metal1 to Metal5 cover each instance, so no top
wire crosses one.

Which TopMetal1 straps fall into the end strip depends on the strip's width,
and so on the netlist. The grid adds a strap of each supply at the core's east
edge where the pitch leaves none, and the floorplan check fails any stretch of
Metal1 rail that has no via stack up to the straps. The uncovered Metal1 VSS
channel at the east end, reported once with the views from the tree, has not
come back with the routed views, neither at the present strip width nor at
the 1,650.24 um of that run.

The correlator's abstract carries no antenna areas, so the router can't see
the gates behind an instance pin nor the diffusion that drives an instance
output. Before global routing, ``block_antennas.tcl`` puts an
sg13g2_antennanp outside each instance input pin, in the channel on the side
of its driver, and one beside every gate that an instance output drives. The
cells are then legalized with the rest.

The top's GDS is merged with the correlator's routed GDS
(``build/correlator/final.gds``), which holds the instance's own SRAMs, so the
top's final GDS is complete.

ECO
---

The few ends that the extracted wires leave late are mended on the routed
database, not by a new run. ``eco_timing.tcl`` reads the final database with
its parasitics, steps each buffer or delay cell on a late path to the next
faster cell while the end gains setup at the slow corner and keeps its hold at
the fast one, aims 30 ps past zero, and routes the touched nets again. The
result is written as the fill database of the flow variant ``eco``, whose
report and GDS steps then write the final database, DEF and GDS. The views and
``final.def`` come from that variant.

Scan
----

Flops are swapped for their scan twins right after the floorplan, because the
kit's scan replacement crashes once the grid is built. The chains are
stitched by location after global placement, as 16 lanes through each
correlator and four chains at the top, and the detailed placer legalizes the
lockup latches. The chains are described in the Yakima-CORR scan note.
