Yakima-CORR design review
=========================

The plan was reviewed twice against the requirements by readers who had no part
in it. Each reader worked concrete cases through the plan and reported only
faults with a failing case. The table keeps each finding, its severity, the fix
now in the plan or the specification, and the testbench run or flow run that
covers it. Runs are named by the testbench's ``+test`` value (Yakima-CORR
testbench, section "Runs").

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Taps dumped in staggered slots mix two jobs at a pass boundary: a tap
       dumped in slot 60 holds 4 beats of job A and 60 of job B.
     - blocks function
     - All tap windows close together every 64 beats from the pass start into a
       holding bank of 2 x TAPS x 14 bits, drained by read-modify-write during
       the next window.
     - ``two_jobs``: back-to-back jobs of very different strength, PRN and
       Doppler, results compared bit for bit with the reference model; the
       correlator's unit bench compares every surface point.
   * - R2
     - 3,200 scan flops at 63.5 um2 fill 91% of the area given to 16,000 cells,
       so an outline sized from cell count was 30 to 45% too small.
     - floorplan respin
     - Area derived from flops plus logic plus 15% growth; outline about
       4,550 x 1,140 um.
     - First synthesis and placement, recorded in the runs table.
   * - R3
     - Six stacked macro rows of 118.78 um leave 217 um for four pin bands that
       need 240 um at a 40 um halo.
     - floorplan respin
     - Shape macros side by side in one row; five macro rows and three pin
       bands, halos 40 um on pin edges and 10 um on backs.
     - Top placement with no overflow; layout picture in the runs records.
   * - R4
     - Real amplitudes can't fit a complex surface: a direct path at 135 degrees
       makes the normal matrix singular, and an echo in quadrature is invisible.
     - blocks function
     - Six unknowns: complex amplitudes of both paths and their delays.
     - ``multipath``: direct path at 135 degrees, and an echo at 90 degrees
       relative phase with the multipath flag checked.
   * - R5
     - The fitter does not get a whole pass, and a backward code step costs a
       1,022-chip seek.
     - RTL respin
     - Seek generator kept six chips behind the previous start; fit window from
       about frame cycle 130 to the deadline at 896.
     - ``workload``: every result bit-exact, FIGURE epoch_cycles.
   * - R6
     - At a pass's first beat the replica window still holds the previous job's
       last bits of code.
     - minor
     - The TAPS - 1 (23) preceding replica bits are sent with the configuration and loaded
       at the first beat.
     - ``two_jobs`` and the correlator's unit bench (first window of a pass).
   * - R7
     - Ports accept transfers while their logic is in reset; the ring has no
       ready.
     - blocks requirement
     - Readies low in reset and in the first cycle after the synchronized reset
       ends; ``ring_in_ready`` added.
     - ``reset_clk`` and ``reset_ring``: each reset alone in mid-traffic, with an
       access in the first cycle after the reset ends.
   * - R8
     - A lone job, or no job, breaks the schedule; a block with no job is never
       released.
     - blocks requirement
     - Idle pass opposite a lone job; a block with no job is released at once;
       jobs alternate between slots, so at most 64 passes a slot.
     - ``scheduler``: one job, three jobs, a block with none.
   * - R9
     - Two commands for one channel in one block collide on its surface.
     - RTL respin
     - A newer command replaces the channel's waiting job for the same block;
       at most 16 jobs a block.
     - ``scheduler``: two commands for one channel before the block completes.
   * - R10
     - Ring writes meet a running fitter or a domain in reset.
     - RTL respin
     - Decided in the ``clk`` domain (see the second review, case 4); refused
       writes are marked in the frame's status byte.
     - ``ring``: shape write refused while the fitter is enabled, and during
       ``rst_n``.
   * - R11
     - A Gold code generator can't make the memory or Weil codes of Galileo E1
       and GPS L1C.
     - scope
     - No fix inside 14 macros: Gold codes with BPSK or BOC(1,1) modulation;
       memory and Weil codes are out of scope, stated in the interface document.
     - ``multipath``: a BOC(1,1) job on a Gold code.
   * - R12
     - One 64-bit read serving two beats gives odd beats a latency of 4; the
       fallback's return latency depends on position.
     - minor
     - The replay reads once a beat; the fallback also delays the own return
       slot by 3 - position.
     - ``make latency``: 3 cycles for even and odd beats and for the surface at
       all four correlators (Yakima-CORR bus plan).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A command for the next block replaced a channel's job that was still
       waiting on the current block, so one accepted command never returned a
       result.
     - blocks function
     - Queue entries are bound to a block when it completes, and a later
       command replaces only an unbound entry.
     - ``scheduler``: a command for the next block while the channel's job on
       the current block waits.
   * - S2
     - With no echo, or with coincident delays, the six-unknown normal
       equations are singular.
     - blocks function
     - Pivot threshold (ring register PIVOT): below it the echo is dropped and
       the direct path's three unknowns are solved in the same schedule, with
       the multipath flag clear.
     - ``multipath`` (no echo) and the fitter's unit bench (coincident delays).
   * - S3
     - With ``result_ready`` held low, fixed-schedule fits have nowhere to put
       their results.
     - blocks requirement
     - A job starts only after reserving room for its result; otherwise idle
       passes run and back-pressure reaches ``sample_ready``.
     - ``backpressure``: ``result_ready`` low for longer than a block.
   * - S4
     - A shape write passed a synchronized idle check and reached the macro
       after the fitter had started.
     - blocks function
     - The write is decided in the ``clk`` domain, only while the fitter is
       disabled and stopped, and the acknowledge returns acceptance or refusal.
     - ``ring`` and the ring's unit bench.
   * - S5
     - Scan chains stitched by location pass between ``clk`` and ``ring_clk``
       flops with no lockup latch.
     - blocks test
     - Flops of each segment and top chain are grouped by clock, with a lockup
       latch at every change of clock.
     - Scan shift simulation through every chain (not yet built).
   * - S6
     - The far correlator's last lockup latch leaves too little time to reach
       ``scan_out``.
     - blocks test
     - Each of the 16 returning lanes is captured in a rising-edge ``clk`` flop
       near the top's west edge, which drives ``scan_out``.
     - Flat shift timing (not yet run).
