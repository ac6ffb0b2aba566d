Layout runs
===========

Runs that decided something about the floorplan. Each has a record of its own
in this folder. All ran through placement on 8 threads, from stand-in netlists
with the real ports, because the RTL did not synthesize yet.

====================== ============ ======= ====== ====== ========= ========= ===============================
run                    level        cells   flops  util.  WNS ns    TNS ns    decided
====================== ============ ======= ====== ====== ========= ========= ===============================
correlator-standin-1   correlator   17,017  2,345  --     -4.61     -201.0    synthesis buffers must stay
correlator-standin-2   correlator   17,017  2,345  45.0%  -3.61     -95.8     core snapped to rows
correlator-standin-3   correlator   17,079  2,345  46.0%  -3.71     -129.1    outline 855.84 x 1,149.12 um
refiner-standin-1      refiner      11,881  288    44.3%  -3.00     -332.4    top outline and strip rows
====================== ============ ======= ====== ====== ========= ========= ===============================

Utilization is (cells + macros) / core as the floorplan check computes it; at
the top the correlator instances count as neither. Slack is at the slow corner
with ideal clocks, after detailed placement.
