Yakima-CORR floorplan
=====================

The refiner is laid out in two levels. The correlator is hardened once and
placed four times in one row east of the top's own strip. Every number below is
set in the level's flow settings and checked after placement by the floorplan
check. Sites are 0.48 um wide and rows 3.78 um high, so every edge below sits on
that grid.

Correlator outline
------------------

The routed instance carries about 400,000 um2 of cells (3,700 flops) and two
RM_IHPSG13_1P_256x48 macros of 596.48 x 118.78 um, 141,700 um2 together. At the
planned 56% utilization, (cells + macros) / core, the core needs 967,300 um2.

The height follows from the macro rows and the pin band. Each macro takes
118.78 um plus a 10 um back halo and a 40 um halo on its pin edge, so the two
rows use 337.6 um and leave about 800 um of height for the logic and the
feedthrough corridor. We use:

============ ===================== ========================
item         size                  note
============ ===================== ========================
core         850.08 x 1,141.56 um  1,771 sites by 302 rows
die          855.84 x 1,149.12 um  core plus 2.88 um (x) and 3.78 um (y)
utilization  55.8%                 at 400,000 um2 of cells
============ ===================== ========================

The floorplan snaps the core's lower edge to a whole row, so the die margin in y
is one row (3.78 um). A core starting at 2.52 um was moved to 3.78 um and lost a
row, which is why the die is 1,149.12 um high.

Surface macros
--------------

The macros have all their signal pins on the south edge. The north macro is
placed in R0 and the south macro in MX, so both face the logic between them.
Both are centred in x. The back edge of each is at least 10 um from the core
edge.

Keep-outs are hard placement blockages around each macro, 40 um on the pin edge
and 10 um on the other three. The 40 um leave room for the DOUT registers and for
the address and data wiring that leaves 264 Metal2 pins along 596 um. The macro
placer's own halo (MACRO_PLACE_HALO) is 10 um, so its soft blockages never widen
the back keep-out.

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
are scan, ring, broadcast, return slot 0, the clocks, resets and test controls,
return slots 1 to 3, and ``position``.

The corridor has a partial placement blockage (60% density) one row wider than
the pins on each side, so that the feedthroughs' repeaters and the input and
return registers find room at the edges.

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

Top outline
-----------

The top's strip is at the west end. It is 1,010.4 um wide (2,105 sites), which
holds a 784.48 um sample macro with its 10 um west halo and leaves about 215 um
to the east of the samples for the broadcast launch and fitter input registers,
in line with the instances' corridor.

The instance is 1,149.12 um high, so the top's core is 305 rows (1,152.90 um)
and its die 1,160.46 um. Along x:

=================== ========= ===============================
item                width um  note
=================== ========= ===============================
margin              4.80      10 sites
strip               1,010.40
channel             30.24     63 sites, one before each instance
correlator          855.84    four times, all R0
end strip           20.16     ties and loop-backs
margin              4.80
total               4,584.48
=================== ========= ===============================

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

The top's signals route on Metal1 to Metal5 in the strip, the channels and the
end strip. Routing blockages on Metal1 to Metal5 cover each instance, so no top
wire crosses one.

Scan
----

Flops are swapped for their scan twins right after the floorplan, because the
kit's scan replacement crashes once the grid is built. Until the chains are
stitched, SCD takes the flop's own D. Stitching by location after global
placement will make 16 lanes through each correlator (segments of about 230
flops, each ending in a lockup latch sg13g2_dllrq_1 with RESET_B tied high) and
four chains at the top. Within a segment flops are grouped by clock, with a
lockup latch at each change of clock, and no chain ends on a synchronizer's
first stage.
