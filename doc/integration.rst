Yakima-CORR integration notes
=============================

The refiner is delivered as one hard block for the SoC's east edge, beside the
tracking array. Its outline is a rectangle about four times as long as it is
wide, with every signal pin on the west edge. It contains its four correlator
instances, so the SoC sees a single block with one set of views.

Hand-off views
--------------

=============================== ==============================================================
view                            contents
=============================== ==============================================================
GDS                             the top with its four correlator instances, merged
LEF                             the top's abstract; the correlator's abstract for reference
Liberty                         slow, typical and fast views of the top and of the correlator
netlist                         the top's routed netlist and the correlator's
SPEF                            each level's extracted parasitics, at the slow and fast RC
SDC                             functional and shift modes of each level
bus plan                        stations, layers, repeaters and measured latency of each bus
=============================== ==============================================================

The make targets that build them are listed in the README.

Clocks and resets
-----------------

- ``clk`` (7.5 ns) and ``ring_clk`` (40 ns) are asynchronous. Nothing needs a
  fixed phase between them.
- ``rst_n`` and ``ring_rst_n`` can be asserted asynchronously and in any order.
  Each is synchronized inside the block. The outcome of each reset alone is given
  in the Yakima-CORR interface document, section "Resets".
- In functional mode ``test_mode`` and ``scan_en`` must be tied or driven to 0.

Start-up
--------

After both resets have ended:

1. Load both shape tables through the ring with the fitter disabled (CONTROL
   bit 0 = 0): write SHAPE_ADDR once, then a SHAPE_LO and SHAPE_HI pair for each
   of the 256 entries of each table.
2. Set PIVOT and the multipath threshold, and set CONTROL bit 0 to enable the
   fitter.
3. Stream samples and post commands. Each command returns two result words.

Supplies
--------

The top's supply pins are its TopMetal2 straps, which run along the whole
outline. The SoC grid must connect to them from above. The block's own share of
the static IR-drop limit is 3% per rail, split 1% in the top and 2% in each
correlator.
