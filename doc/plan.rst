Yakima-CORR plan
================

Yakima-CORR refines the code delay and Doppler of up to 16 GNSS tracking
channels once a millisecond. The refiner stores each 1-ms block of samples,
replays it once per pass to four copies of a correlator partition that sit at
four Doppler offsets, and fits a direct path and one delayed echo to the
delay-Doppler surface that they return. It is built in IHP SG13G2 in two
levels. From release 5.0 ``clk`` runs at 6.667 ns (150 MHz) at the slow corner,
and releases 1.0 to 4.1 ran it at 7.5 ns (133 MHz):

========== ============== ========= =================== ============================================== ==============
level      module         instances planned cells       macros                                         ``clk`` (func)
========== ============== ========= =================== ============================================== ==============
top        ``refiner``    1         13,000 own          4 x RM_IHPSG13_1P_256x64 (samples),            6.667 ns
                                                        2 x RM_IHPSG13_1P_256x32 (shapes)
partition  ``correlator`` 4         16,000 each         2 x RM_IHPSG13_1P_256x48 (surface)             6.667 ns
========== ============== ========= =================== ============================================== ==============

The instances are ``u_correlator_0`` to ``u_correlator_3``, nearest to the top
first. One netlist, abstract and GDS serve all four. The ports and the
behaviour seen at them are specified in the Yakima-CORR interface document.

Frames and passes
-----------------

The top runs a free-running frame of 1,024 cycles. The first frame starts 8
cycles after the synchronized ``clk`` reset ends, so that every correlator has
left its own reset, and frames then follow back to back. Each frame carries one
pass: an active pass replays one block to the correlators for one job, one beat
of eight samples a cycle, and an idle pass sends no valid beat. Frame cycle 0 is
the cycle in which the pass's first beat leaves the launch register.

The two job slots A and B take the frames in turn (A1, B1, A2, B2, ...). During a
pass of one slot, the fitter works on the surface of the other slot's pass that
has just ended, and the scheduler prepares the other slot's next pass. The
schedule within a frame, in frame cycles at the top:

=============== ==============================================================
frame cycles    activity
=============== ==============================================================
0 to 1023       beats of this pass
0 to 63         correlators add the last window of the previous pass to its surface
64 to 895       fitter sweeps and solves for the previous pass
896             deadline for the fitter's update of the previous pass's job
896 to 959      scheduler chooses the next pass and the code generator seeks its start
960 to 979      configuration nibbles of the next pass on the side field
=============== ==============================================================

When no earlier block is replaying, a new block's first pass can run in the
frame after the first decision that comes at least 46 cycles after the block
completes (its 1,024th beat is taken). The scheduler picks the block 4 cycles
after completion. It looks up the first job of each slot and loads the second
slot's seek target 10 cycles after the pick, and a seek ends within 32 cycles
of its target load (see "Code generator"). The block's first pass may start
only once these 42 cycles after the pick have passed, whatever the seeks, so
its frame depends on the completion cycle alone. A block that completes by
frame cycle 898 (944 - 46) can start in the next frame, and one that completes
later in the frame after.

A 1-ms block of 16 jobs with eight passes each takes 128 frames, 131,072
cycles. At the sample rate the block before has been released when it
completes, so from the edge that takes its last beat in cycle 899 it waits at
most 124 + 1,024 = 1,148 cycles for its first frame. Its last fit raises
``fit_done`` by frame cycle 897 of the frame after its last pass, and the
result's word 0 is on a free port 2 cycles after ``fit_done``, with word 1 in
the next cycle. The last result word is therefore taken at most
1,148 + 131,072 + 897 + 3 = 133,120 cycles after the block's last beat, within
133,333 cycles. That bound is a millisecond at 7.5 ns, and we keep it at
6.667 ns, so the 150 MHz grade still serves a 133 MHz clock. The bench's
workload run, whose block completes near frame cycle 150, measured 132,823
cycles in run19, and the sustained ``epoch`` bench (``tests/unit/top_rules``)
133,098 at worst, for a block complete at cycle 899.

Sample buffer
-------------

``sample_writer`` packs two beats into one 64-bit word and writes the block being
filled, word ``w`` (0 to 511) of block ``k`` at address ``w mod 256`` of macro
``2k + w div 256``. Each block is in one of four states: free, filling, complete
(waiting for replay) and replaying. A completed block with no job is set free at
once. Beats go to the filling block, or start a free one. ``sample_ready`` falls
when neither block is free or filling.

The replay reads one word for every beat, beat ``b`` from word ``b div 2``, and
selects its half by ``b mod 2``, so odd and even beats have the same latency.
The block is released after the last beat of the last pass that uses it.

Commands and jobs
-----------------

``command_queue`` holds 16 entries. An entry is free, waiting for the next block
(unbound), or bound to a completed block. When a block completes, every unbound
entry is bound to it in arrival order; that is the block's job list, at most
one job a channel. A new command replaces the unbound entry of its channel in
place, and otherwise takes a free entry. Bound entries are never replaced. An
entry becomes free when its job's first pass starts.

Jobs of a block are given to the slots alternately in list order: the first to
A, the second to B, the third to A and so on. The block's first pass runs in the
first frame whose slot has one of its jobs ready at the decision before it. That
can be a frame of B, and the second job can then finish before the first. A new
job starts with no echo (delay 0). A slot starts its next job when the previous
one has run all its passes, so neither slot runs more than 8 x 8 = 64 passes of
a block. A slot with no job runs idle passes until the other slot has finished
too. The block is released at the end of the frame of its last pass, after that
frame's decision, so the next frame is idle. A next block that is already
complete has its jobs loaded during that idle frame.

A job starts only when ``result_queue`` can reserve room for its result (two
words, four jobs). Otherwise its slot runs an idle pass and tries again at the
next frame.

A job also waits while the frame before it carries a pass of the same channel
in the other slot, because the fitter sweeps that channel's surface during the
frame in which the new job would overwrite it. This happens only at a block
boundary, where a channel's last pass of one block can meet its first of the
next. The slot runs an idle pass instead.

Code generator
--------------

Codes are the 1,023-chip Gold codes of GPS C/A: G1 = 1 + x^3 + x^10 and
G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both loaded with ones at chip 0, and
the chip is G1 output XOR the two G2 stages that the PRN selects (the C/A
phase-selector table, PRN 1 to 32). A chip value of 0 is +1, and a replica bit
of 1 stands for -1.

Code phases are kept in units of 2^-16 chip. A sample advances the code by
1,023/8,192 chip, exactly 8,184 units. For a job whose code phase estimate is
``c`` (at the block's first sample), the pass's replica starts at
``p = c + 94,116`` ((TAPS - 1)/2 = 11.5 samples of code, so that the signal
sits midway between taps 11 and 12), modulo 1,023 chips. The replica bit of
sample ``n`` is the chip at ``p + 8,184 n``. For BOC(1,1) it is XORed with bit
15 of that phase's fraction, so the second half of each chip is inverted.

The correlators also need the TAPS - 1 = 23 replica bits before sample 0, at
``p - 8,184 j`` for ``j`` = 1 to 23. They are sent as preload bits with the
configuration. Each slot has its own generator. A block spans exactly 1,023
chips, so at the end of a pass the generator is back at the pass's start. After
the fit it seeks back from there to three beats (24 samples) before the new
start, which lies 12.5 to 35.5 samples (1.6 to 4.4 chips) behind for ``tau1``
from 0 to 23 taps. It then steps through the three preload beats, one a cycle,
right after the decision at frame cycle 944, and so sits at the new start. The
oldest of the 24 bits is not sent.

A target fewer than 16 chips behind is reached by stepping back one chip a
cycle. Any other target is reached forward in steps of 64, 8 and 1 chips, the
largest first, which takes at most 28 steps (for a target 959 chips ahead). A
seek therefore ends within 32 cycles of its target load. The target of a fit's
update is loaded 3 cycles after ``fit_done``, so even a fit that ends at the
deadline has its seek done by frame cycle 931, before the decision.

Carrier and Doppler
-------------------

The job's Doppler field ``d`` (20 bits, 1/2.048 Hz) becomes the carrier word
``d x 2^8`` in the NCO's units of 2^-32 cycle a sample. At 8.192 MS/s, 125 Hz is
exactly 2^16. Correlator ``j`` adds ``(2j - 3) x 2^16``, so the four bins sit at
-375, -125, +125 and +375 Hz from the job's Doppler. The NCO phase of sample ``n``
of the pass is ``n x f`` modulo 2^32, so it starts at 0 with the pass.

Correlator
----------

``carrier_nco`` gives each sample the three top bits ``s`` of its phase.
``wipeoff`` rotates the sample by ``-(2s + 1) x 22.5`` degrees with 3-bit cosine
and sine:

=== ====== ======
s   cos    sin
=== ====== ======
0   2      1
1   1      2
2   -1     2
3   -2     1
4   -2     -1
5   -1     -2
6   1      -2
7   2      -1
=== ====== ======

``I' = I cos + Q sin`` and ``Q' = Q cos - I sin``, each within +/-9.

``tap_array`` keeps the last 8 + TAPS - 1 replica bits. Tap ``t`` (0 to
TAPS - 1) multiplies sample ``n`` by the replica of sample ``n - t``, and adds the
eight products of a beat into a 14-bit partial sum for I and for Q. A window sum
stays within 9 x 8 x 64 = 4,608, so 14 bits never wrap. At the first
beat of a pass the window is loaded with the pass's preload bits, so that no tap
sees the previous job's code.

``surface_control`` closes every tap's window together after beats 63, 127, ...,
1023 of the pass: the partial sums move into a holding bank of 2 x TAPS x 14
bits (672 at 24 taps) and restart at zero. During the next 64 cycles the held
sums are added into the 24-bit I and Q surface words by read-modify-write, in
fixed memory cycles.
The first window of a pass writes the sums without reading. Taps alternate
between the two 256x48 macros, at address ``channel x 16 + tap div 2``, so each
macro sees TAPS/2 = 12 reads and 12 writes in every window. Addresses 12 to 15
of each channel stay unused. The last window of a pass drains in the first 64
cycles of the next frame. An idle pass writes nothing.

The surface of a pass is the sum of its 16 windows, I in bits 23:0 and Q in bits
47:24 of the word, wrapping at 24 bits.

Sweeps use the memory cycles that dumps leave free. A sweep strobe names a
channel on the side field. The correlator starts the sweep at the next 64-cycle
window boundary of its frame, reads taps 0 to 23 in order within that window,
and returns each of the 24 points on its return slot. A strobe that arrives while
a sweep runs is ignored. The bin enable flag of every point is the one sampled
at the first beat of the current pass.

Configuration of the next pass arrives as 20 nibbles at frame cycles 960 to 979,
least significant first, and takes effect at the next first beat:

======== ==============================================================
nibbles  meaning
======== ==============================================================
0        channel
1        bit 0: active pass; bits 3:1 reserved
2 to 9   carrier word ``d x 2^8`` (32 bits)
10 to 17 preload: bit ``j - 1`` is the replica bit of sample ``-j`` (``j`` = 1 to
         23), bits 31:23 are 0
18, 19   reserved, 0
======== ==============================================================

Tap count
---------

The correlator has TAPS = 24 taps. The first synthesis of the correlator, at 32
taps, gave 21,787 cells and 3,271 registers against the 16,000 cells planned,
16,902 of the cells in ``tap_array`` (about 528 a tap). Every count scales with
the taps. The architecture accepts 24 to 32 taps, and we take the count that
brings the correlator nearest 16,000 cells, which is 24.

We synthesized the same RTL at both counts (slow corner, 7.5 ns, ideal clocks):

===== ====== ====== ======= ===========
taps  cells  flops  buffers worst slack
===== ====== ====== ======= ===========
32    21,290 3,318  1,487   -0.38 ns
24    17,206 2,758  1,353   -0.02 ns
===== ====== ====== ======= ===========

Cells are gates, flops and latches, without buffers, ties and the two macros.
The difference is about 510 cells a tap. At 24 taps the correlator is still
about 1,200 cells (8%) above the plan. The worst path at both counts is the dump
adder of ``surface_control``.

Size of the top level
---------------------

The first estimate gave the top level 13,000 cells of its own. Its first full
synthesis came to 31,646 cells (6,160 flops), and most of the difference is
the fitter, which was first 23,420 cells and is 16,216 after a rework that
keeps it bit-exact to its reference (Yakima-CORR fitter document, section
"Size"). The rest of the top is about 9,400 cells, of which the command
queue's 16 entries take 3,458 and the result queue's four jobs 935.

We therefore plan the top at 26,000 own cells: the fitter's 16,216 and
about 9,800 for the rest. The specification's limits use this figure as the
top's size setting, and synthesis may reach 1.5 times it. The correlator
stays planned at 16,000 cells, which TAPS = 24 comes nearest (17,442 after
synthesis). Nothing was padded or cut to meet either figure, and the top's
strip is sized from its netlist.

RTL freeze
----------

The RTL is frozen at the commit that cut the fitter to 16,216 cells. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. At the freeze (release 1.0, 7.5 ns) the routed
correlator held 350,600 um2 of standard cells and 141,700 um2 of macros in a
core of 883,293 um2 (773.76 x 1,141.56 um), which is 55.7% utilization.

Release 5.0: path classes read at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path classes that could miss at 6.667 ns were listed before the faster
grade, and each of them was read in the release 5.0 trial (run12), which
synthesized, placed and routed both levels from the frozen RTL. Every class
met at placement and after routing, so the grade needs no RTL change.

A change in any of these classes that costs a cycle would first re-derive
the fitter's frame schedule in this plan, the Yakima-CORR fitter document and
the model. The fitter has 22 cycles of slack in its frame (``fit_done`` by
frame cycle 874 against the deadline at 896), and a lane stage costs about 26
cycles a fit, because the fitter's program waits on the lane pipeline 26
times. A register station on a bus would be added at all four positions,
within the limit of 7 cycles.

=============================================== ====== ==================================================
path class                                      RTL    reason
                                                change
=============================================== ====== ==================================================
SRAM outputs, captured at the macros' pins,     none   met at placement and after routing. The macros'
with the macros' early clock                           clock pins lead the registers by 0.55 ns in the
                                                       correlator and 0.43 ns at the top.
the correlator's surface path                   none   met. The correlator's worst functional setup is
(``surface.dump_first`` to                             +0.243 ns at placement (estimate) and +0.029 ns
``surface.macro_wdata``) and its window sums           at sign-off.
the sample SRAMs' read data at the top          none   met. The read registers are the top's worst
(``u_broadcast_launch.g_read[*].read_word``),          register paths, +0.37 ns in the flow's routed
the fitter's lanes and divider                         timing, and the top's sign-off setup is +0.378 ns.
``result_ready`` (3.4 ns in) to the result      none   met. The hand-off check gives +0.669 ns against
queue                                                  the 3.4 ns budget (arc 0.556 ns). Release 4.1's
                                                       view gave -0.063 ns at 6.667 ns (arc 1.159 ns).
the top's registered outputs against 3.75 ns    none   met. The hand-off check gives +0.847 ns.
out                                                    From run15 the flow holds them 0.25 ns beyond
                                                       their minimum, for flat timing's later mean
                                                       clock arrival (runs/release-5.0.rst).
the broadcast and return hops                   none   met. Flat timing meets the partition budgets at
                                                       all four positions (21 of 21 rows), and the
                                                       return feedthrough row reads 0.60 to 0.65 ns at
                                                       the slow corner against 0.75 ns.
=============================================== ====== ==================================================

Fitter
------

The fitter reads the surface of the job whose pass has just ended, from all four
bins, and fits

    z(t) = a1 S(t - tau1) + a2 S(t - tau2)

where ``z`` combines the bins at tap ``t``, ``S`` is the stored correlation shape of
the job's modulation, ``a1`` and ``a2`` are the complex amplitudes of the direct
path and the echo, and ``tau1`` and ``tau2`` their delays in taps. The amplitudes
are complex because the carrier phase at the start of the block is arbitrary.
Gauss-Newton runs a fixed number of iterations on the six unknowns, from
``tau1`` at the middle of the taps and ``tau2`` at the previous pass's echo delay.
Where the echo's pivot falls below the PIVOT threshold the echo is dropped and
the direct path's three unknowns are solved alone within the same schedule;
the multipath flag is then clear. The Doppler update comes from the four bins'
power at the direct path.

From release 4.1 the flag is also clear when the fit's multipath threshold is
0. The threshold is CONTROL[15:8], taken into ``threshold_held`` at the start
of each fit, and ``fit_multipath`` loads ``!dropped && !test_flag &&
threshold_held != 0`` at the fit's MULTIPATH step.

The next pass's code phase is ``c' = p - round(tau1 x 8,184)`` in units of
2^-16 chip, so ``tau1`` moves the code by at most 11.5 taps (about 1.4 chips) a
pass.

The shape tables hold 256 entries each, at 1/8 tap steps from -16 taps (entry
0) to +15.875 taps (entry 255); the value table in the one macro, the slope
table in the other, BPSK in bits 15:0 and BOC(1,1) in bits 31:16.

The exact arithmetic, widths, rounding and iteration schedule are in the
Yakima-CORR fitter document, which the reference model follows bit for bit.

Buses and latencies
-------------------

No feedthrough holds a register. The top launches the broadcast from registers
at its strip's east edge, and every correlator captures it in its input register
on the same edge:

========== ========================== ======================= ================================ ========================== =======
path       edge 0                     edge 1                  edge 2                           edge 3                     latency
========== ========================== ======================= ================================ ========================== =======
broadcast  sample buffer read         read register at macro  launch register, strip east edge input register of every     3
                                                                                               correlator
surface    surface macro read         read register at macro  return register, correlator's    fitter input register,     3
                                                              west edge                        strip east edge
========== ========================== ======================= ================================ ========================== =======

Both are within the limit of 7 cycles, and equal at all four positions by
construction. If flat timing shows that the far hop can't close in one cycle,
the fallback is one register station per feedthrough in every correlator, with
a delay of 3 - position cycles on the correlator's own broadcast input and own
return slot. Both latencies then become 6 at every position.

Port budgets
------------

The correlator is hardened once and placed four times in a row east of the
top's strip, so one set of port budgets must hold at every position. Both
buses of the Yakima-CORR plan (section "Buses and latencies") cross up to three
instances on feedthroughs that hold no register, and each is closed in a
single ``clk`` cycle. We split that cycle into a part outside the instance,
which becomes an input or output delay, a part inside the instance, which its
own layout must meet, and a bound on each feedthrough.

The top and the instances run from ``clk`` at 6.667 ns with 0.225 ns of setup
uncertainty and 5% derates. Every delay below is for the slow corner and
counts from the mean clock arrival at the registers of the level that
constrains it. The periods and the correlator's budgets are set once, in
``constraints/budgets.tcl``. Both levels' constraints, the flow's scan
exceptions, the flat timing script, the hand-off check and the design files
that sign-off reads (written to ``build/designs`` by
``scripts/design_file.py`` from ``designs/*.json``, which name the setting)
all take them from there.

Releases 1.0 to 4.1 derived these budgets at 7.5 ns. The broadcast's input
delay and feedthrough bound are in ns and hold at 6.667 ns as they were. The
return slots' budgets are derived again below from the measured hop.

Figures we assume
~~~~~~~~~~~~~~~~~

=============================================== ========= ==================================
item                                            ns        note
=============================================== ========= ==================================
clock to output of a register                   0.45
launch register to the instance's west edge     0.20      top strip and the first channel
channel between two instances (30 um)           0.05
setup of a capturing register                   0.15
port to input register, register to port        0.30      registers stand at the west edge
broadcast feedthrough, west edge to east edge   1.20      bound, about 0.8 expected
return feedthrough, east edge to west edge      0.70      bound, 0.423 in release 4.1
return hop with its channel                     0.75      bound, 0.647 in release 4.1
forwarded clock, ``clk`` to ``clk_out``         0 to 0.50 never slower than the data
=============================================== ========= ==================================

The feedthrough crosses the instance in about 880 um of wire, mostly on
Metal5, with repeaters in the corridor (Yakima-CORR bus plan, section "Layers
and repeaters"). The instance is 39.36 um narrower than the 779.52 um of
releases 1.0 to 2.0, and the measured wire is 60 um shorter, the rest from
shorter detours to the repeaters. The fastest data feedthrough, a return bit
behind one buffer, went from 0.328 to 0.297 ns at the slow corner. Every
budget below holds for either width, because each bounds the whole hop and
the instance's own repair meets it. The forwarded clock is buffered more
strongly along the same corridor, so it crosses faster than the data. That
order matters for hold: the clock of instance ``k`` lags the top by ``k``
clock hops, and the data must lag it by at least as much.

Broadcast
~~~~~~~~~

The launch register at the strip's east edge drives ``u_correlator_0``, and
each feedthrough passes the bus on. Instance ``k`` sees the bus at
0.65 + k (1.20 + 0.05) ns after the top's clock, while its own clock lags by
``k`` clock hops. We take no credit for that lag, so ``u_correlator_3`` sees
the latest arrival:

    0.65 + 3 x (1.20 + 0.05) = 4.40 ns, rounded up to 4.5 ns

Every instance therefore gets an input delay of 4.5 ns on ``broadcast_in``.
That leaves 6.667 - 0.225 - 4.5 = 1.94 ns for the path to the input register,
which needs about 0.45 ns plus the wire. The input registers are not all at
the west edge: the broadcast takes about 575 um of wire per bit from the pin
to its register in the 740.16 um instance (401 um in release 1.0's), and the
instance's sign-off times that path against the 1.94 ns. The feedthrough
``broadcast_in`` to ``broadcast_out`` is bounded by ``set_max_delay`` at
4.5 + 1.2 = 5.7 ns plus the registers' mean clock arrival, because the timer
counts the input delay into a path that starts at a port, and the input delay
counts from that arrival once the tree is built. A minimum delay of the mean
arrival plus 0.3 ns keeps every broadcast bit behind the forwarded clock,
whose feedthrough takes about 0.24 ns at the slow corner and 0.08 ns at the
fast one. The minimum input delay is 0 (section "Summary"), so that bound
binds the feedthrough itself. The 0.50 ns in the table above bounds the
forwarded clock's skew budget, not the order: the order holds because the
data's 0.3 ns floor stands above the clock's measured hop, and flat timing
checks it where it matters, as hold at every instance's input register at the
fast corner.

Return slots
~~~~~~~~~~~~

The return register of ``u_correlator_3`` launches its own slot with a clock
that lags the top by three hops, and the slot then crosses three
feedthroughs westward to the fitter input register at the top's strip.

Up to release 4.1 each return feedthrough had the broadcast's 1.2 ns bound,
and the output delay was 5.7 ns. That bound is in ns, so at 6.667 ns it would
keep 5.7 ns outside and leave 6.667 - 0.225 - 5.7 = 0.742 ns inside, against
the 0.75 ns or so that clock to output and the path to the west edge need. We
therefore take the budget from the measured hop. The slowest return arc is
0.423 ns in release 4.1's view (0.408 ns in the release 5.0 trial, run12),
and 0.647 ns with its channel. Each feedthrough is bounded at 0.70 ns and each
hop with its channel at 0.75 ns:

============================================== =========
item                                           ns
============================================== =========
three channels and three feedthroughs          2.25
first channel and the strip to the register    0.20
setup                                          0.15
three clock hops with their channels           1.65
total outside ``return_out``                   4.25
============================================== =========

Every instance gets an output delay of 4.3 ns on ``return_out``, which leaves
6.667 - 0.225 - 4.3 = 2.14 ns for clock to output and the path to the west
edge. The first derivation left the clock hops' channels out and came to
4.2 ns, which the review of the grade found short (Yakima-CORR design
review, finding V2). The hop measures about 0.24 ns at the slow corner, and
flat timing judges the real total at every position (``return_out`` at
``u_correlator_3``). The feedthrough ``return_in`` to ``return_out`` is
bounded at 4.3 + 0.7 = 5.0 ns, because the output delay is taken off the
bound. In the release 5.0 trial (run12) flat timing read the return
feedthrough row at 0.60 to 0.65 ns at the slow corner, against 0.75 ns.

If flat timing shows that the far hop can't close in a cycle, the plan's
fallback of one register station per feedthrough applies, and these budgets
are derived again.

Ring and scan lanes
~~~~~~~~~~~~~~~~~~~

The ring runs on ``ring_clk`` at 40 ns and the scan lanes shift at 40 ns, so
their budgets are loose. ``ring_in_valid`` and ``ring_in_data`` get 16 ns of
input delay and ``ring_next_valid`` and ``ring_next_data`` 16 ns of output
delay, as the ring ports of the top. Each return lane (``ring_back_in`` to
``ring_back_out``, ``scan_back_in`` to ``scan_back_out``) is a buffered
feedthrough bounded at 3 ns. The longest use of a lane runs from the ring
node of ``u_correlator_3`` through the loop back and four lanes to the top's
``ring_out`` register:

    4 x 3.0 + 0.5 (wires) + 0.15 (setup) + 1.5 (three clock hops) = 14.2 ns

This fits in the 16 ns outside ``ring_next``.

In shift every port of the instance gets 16 ns, as at the top, except
``scan_in``. A lane enters an instance from the previous segment's end
latch, which opens on the falling edge, so it arrives half a period plus the
latch and the lane after the instance's clock: flat timing measured 21.1 ns
in shift and 4.9 ns in functional mode at the slow corner, at 7.5 ns. The
first instance's lanes come 1.5 mm from the top's own ``scan_in`` ports,
whose 3.4 ns count from the top's later clock, and reached it at 5.4 ns in
functional mode. ``scan_in`` therefore gets 22 ns in shift and 5.5 ns in
functional mode. Both are physical arrivals, so they stay at 6.667 ns.
``scan_next`` keeps the top's tightest output budget (3.75 ns) in functional
mode, although ``scan_en`` at 0 blocks the path.

A lane may begin on a ``ring_clk`` flop, so in functional mode ``scan_in``
also crosses into the ring domain. That crossing is bounded at one ``clk``
period plus the registers' mean clock arrival, because the input delay counts
from that arrival, as it does for the feedthrough bounds. At 7.5 ns the bound
left the arrival out and still met. At 6.667 ns the 5.5 ns input delay and
the mean arrival (1.37 ns in the trial) alone came to more than the period,
so the arrival is now added. The top bounds ``scan_in`` into its own and the
first correlator's ``ring_clk`` registers the same way, from its own mean
arrival, so that neither level allows a lane more than the other (design
review, finding V1). The flow bounds the lanes to the first correlator at
the period less 0.5 ns, ignoring clock latency, as release 4.1 did: flat
timing judges them against their 5.5 ns budget from the correlator's own
mean arrival, and that bound kept them at 4.72 ns in the trial run12. A
bound of the budget from the top's mean arrival, tried in run13, let repair
leave the lane into ``u_correlator_0`` at 5.560 ns, and flat timing failed
it. The flow's scan exceptions follow the same rule.

Resets and static inputs
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` are asserted asynchronously, reach only the reset
synchronizers and their own feedthroughs, and are bounded by one ``clk``
period (6.667 ns, 40 ns in shift) with no hold check. ``position`` is tied by
the top and gets the same bound. The crossings between ``ring_clk`` and
``clk`` (the bin enable) are bounded at one ``clk`` period, 6.667 ns.

Summary
~~~~~~~

============================================ ============ ==================== =============
port or path                                 clock        delay, ns            kind
============================================ ============ ==================== =============
``broadcast_in``                             ``clk``      0 to 4.5             input delay
``broadcast_in`` to ``broadcast_out``                     5.7 + mean arrival   maximum delay
``return_out``                               ``clk``      0 to 4.3             output delay
``return_in`` to ``return_out``                           5.0                  maximum delay
``ring_in_valid``, ``ring_in_data``          ``ring_clk`` 0 to 16              input delay
``ring_next_valid``, ``ring_next_data``      ``ring_clk`` 0 to 16              output delay
``ring_back_in`` to ``ring_back_out``                     3.0                  maximum delay
``scan_in`` (func, shift)                    ``clk``      5.5, 22              input delay
``scan_in`` to ``ring_clk`` registers (func)              6.667 + mean arrival maximum delay
``scan_next`` (func, shift)                  ``clk``      3.75, 16             output delay
``scan_back_in`` to ``scan_back_out``                     3.0                  maximum delay
``rst_n``, ``ring_rst_n``, ``position``                   6.667 (40 in shift)  maximum delay
``ring_clk`` to ``clk`` crossings                         6.667                maximum delay
============================================ ============ ==================== =============

Every input is driven by sg13g2_buf_4 and every output drives 20 fF. Up to
release 4.1, at 7.5 ns, ``return_out`` had 0 to 5.7 ns, the return
feedthrough 6.9 ns, and the period bounds 7.5 ns.

Clocks, resets and modes
------------------------

=============== =================== ============================== ==============================
clock           period              source                         domain
=============== =================== ============================== ==============================
``clk``         6.667 ns (func),    port                           everything but the ring
                40 ns (shift,
                capture)
``ring_clk``    40 ns               port, asynchronous to ``clk``  ring nodes
=============== =================== ============================== ==============================

Each level synchronizes ``rst_n`` and ``ring_rst_n`` with its own ``reset_sync``,
so the raw resets are forwarded through the correlators like the clocks. In
``shift`` mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 40 ns, and the
reset synchronizers and clock gates are bypassed. From release 5.1 the
``capture`` mode (stuck-at capture) has ``test_mode`` at 1 and ``scan_en`` at
0, with both clocks from the tester at 40 ns (section "Stuck-at capture").
Clock gates use the ``clock_gate`` wrapper around sg13g2_slgcp_1.

The fitter and node 0's shape store take a copy of the synchronized ``clk``
reset that is asserted on a ``clk`` edge as well (``reset_sync_clocked``, two
more stages without a reset, bypassed in test mode). Every register that
drives the shape SRAMs' enables, address and data is on it, so an assertion of
``rst_n`` changes those pins only after a ``clk`` edge and can never cut or
redirect a write into the tables, which a ``clk`` reset must keep. That reset
asserts two ``clk`` cycles after the others and is released two cycles after
them, long before the first fit. In its first cycle a register on it can
capture an input that an asynchronously cleared register has just changed.
Such a register resolves within the cycle, and none of them decides a table
write: a z store comes from the fitter's own pipeline, and the shape store
from the store handshake, whose registers are all on the clocked copy.

From release 2.0 on, every register group of eight flops or more whose load
condition is rarely true sits behind a clock gate enabled by that condition,
so that an idle register costs no clock power (Yakima-CORR power). A gate's
enable comes from registers of its own clock that are known after reset, and
a gate over registers with a reset also opens during reset. The gates pass the
clock in ``shift`` mode, so every gated register stays on its chain.

Ring accesses reach the ``clk`` domain by a four-phase request and acknowledge
handshake. Node 0 raises the request on the edge that takes a frame's fifth
byte and drops it when the status byte is sent, so a ``clk`` reset during the
hold leaves the ``clk`` side asleep until then and the status, read from the
synchronized awake flag as the byte is sent, refuses the write if the reset
started more than two ring cycles before the byte is sent (Yakima-CORR
interface, section "Ring"). A done shape
word is then stored by a second, level handshake (``store`` and ``stored``),
repeated after a ``clk`` reset. The fitter's stopped flag and the ``clk``
domain's reset state reach the ring domain through synchronizers. The correlators' bin enables reach the ``clk`` domain through
synchronizers and are sampled at the first beat of a pass.

Memories
--------

=========== ===== ====== ======================================= =================================================
macro       count level  word                                    access
=========== ===== ====== ======================================= =================================================
256x64      4     top    two beats                               writer one word in 260 cycles on average; replay
                                                                 one read a cycle
256x32      2     top    BPSK and BOC(1,1) side by side          fitter reads; ring writes while the fitter is stopped
256x48      2     part.  24-bit I and Q                          dump read-modify-write and sweeps in fixed cycles
=========== ===== ====== ======================================= =================================================

Every macro sits behind a wrapper (``sram_256x64``, ``sram_256x32``,
``sram_256x48``) that ties the BIST pins off and A_DLY to 1.

The macros set the speed grade. The kit gives a clock-to-DOUT of 5.13 to
5.40 ns at the slow corner (256x32 to 256x48), 5.4 to 5.7 ns with the late
derate, which leaves about 0.7 ns of the 6.667 ns cycle for the capturing
register's setup, the uncertainty and the skew. DOUT therefore goes straight
into a register placed at the macro's pins, with no logic between, and the
macros are clocked early. The flow gives their clock pins a latency of
-0.5 ns before the tree is built (section "Clock tree"). In the release 5.0
trial (run12) the macros' clock pins lead the mean register by 0.55 ns in the
correlator and 0.43 ns at the top. The lead must stay within what the write
side allows, since address and data setup is negative but write and memory
enable setup is up to 0.85 ns. At 160 MHz only about 0.3 ns would be left,
and we do not attempt it.

Floorplan
---------

The refiner is laid out in two levels. The correlator is hardened once and
placed four times in one row east of the top's own strip. Every number below is
set in the level's flow settings and checked after placement by the floorplan
check. Sites are 0.48 um wide and rows 3.78 um high, so every edge below sits on
that grid.

Correlator outline
~~~~~~~~~~~~~~~~~~

Release 2.0's netlist at TAPS = 24 has 17,759 cells (2,432 flops) with
263,700 um2 of standard cells, and two RM_IHPSG13_1P_256x48 macros of
596.48 x 118.78 um, 141,700 um2 together. From release 3.0 on, the core is sized
on the cell area of release 2.0's routed instance (run6), which has scan, the
tree, repair and the antenna cells in it:

========================= =========== ================
stage                     cells, um2  over synthesis
========================= =========== ================
synthesis                 263,700     1.00
routed, release 2.0       327,623     1.24
========================= =========== ================

At 56% utilization, (cells + macros) / core with fill excluded, the core needs
(327,623 + 141,701) / 0.56 = 838,079 um2.

The height is fixed by the top's strip, which is the same height, and by the
macro rows along the north and south edges. Each macro takes 118.78 um plus a
10 um back halo and a 40 um halo on its pin edge, so the two rows use 337.6 um
and leave about 800 um of height for the logic and the pin band. We keep that
height, so the width follows from the area, 838,079 / 1,141.56 = 734.15 um,
rounded up to whole sites:

============ ===================== ==========================================
item         size                  note
============ ===================== ==========================================
core         734.40 x 1,141.56 um  1,530 sites by 302 rows, 838,362 um2
die          740.16 x 1,149.12 um  core plus 2.88 um (x) and 3.78 um (y),
                                   850,533 um2
============ ===================== ==========================================

The routed instance must come to 55.5% to 56.5%, which is 323,600 to
332,000 um2 of cells, about 1.3% either way of the area it was sized on.
From release 5.0 the window is 55.5% to 57.0% (up to 336,200 um2 of
cells), for the reason given below. The
floorplan check measures it on the routed DEF. A site column moves the figure
by 0.04%, and the die-area limit leaves room for eight more, so a layout that
misses the window is answered by whole site columns, not by a change of the
netlist. The
floorplan snaps the core's lower edge to a whole row, so the die margin in y
is one row (3.78 um). In run7 the routed instance came to 327,055 um2 of
cells and 55.9%. In the release 5.0 trial (run12) at 6.667 ns it came to
331,837 um2 of cells beside the 141,700 um2 of macros in the 838,362 um2
core, which is 56.5%. The release's whole run (run15) routed it at
333,209 um2 and 56.6%: against release 4.1 (run11) the clock tree took
1,669 um2 more, logic sizing 1,425 um2 more and inverters 898 um2 less, with
no flop added (runs/release-5.0.rst, "Cell area by class"). The window's top
therefore rises to 57.0% for the grade, while its lower bound, which die
cost sets, stays, and the outline does not grow.

Releases 1.0 to 2.0 used a core of 1,612 sites (773.76 um, a die 779.52 um
wide), sized from the first synthesis with 353,000 um2 of cells expected.
Release 1.0's routed instance came to 350,600 um2 and 55.7%. Release 2.0's
power changes took 23,000 um2 of cells out of it, which left 53.1%.

Synthesis buffers don't survive into the layout. Timing-driven global
placement removes all of them (1,143 in the correlator) and repair rebuilds
what the placed netlist needs, so the floorplan only resizes the netlist and
never removes buffers itself.

Surface macros
~~~~~~~~~~~~~~

The macros have all their signal pins on the south edge. The north macro is
placed in R0 and the south macro in MX, so both face the logic between them.
Both are centred in x. The back edge of each is at least 10 um from the core
edge.

Keep-outs are hard placement blockages around each macro, 40 um on the pin edge
and 10 um on the other three. The 40 um leave room for the DOUT registers and
for the address and data wiring that leaves 264 Metal2 pins along 596 um. The
macro placer's own halo (MACRO_PLACE_HALO) is 10 um, so its soft blockages never
widen the back keep-out.

The floorplan asks for x = 71.52 um, the centre on the site grid, and the macro
placer puts both macros at 71.70 um, 0.18 um east of it, as it put them at
91.38 um in the wider core. The core leaves a column of 68.8 um west and
69.1 um east of each, of which the side keep-out takes 10 um. In release
2.0's wider core these columns were 88.5 um, and they held mostly fill, since
placement gathers the logic around the pin band in the middle.

Pins and corridor
~~~~~~~~~~~~~~~~~

All 602 signal pins lie on the west (330) and east (272) edges, between the two
macros' keep-outs. An east pin is at exactly the y and on the layer of the west
pin that it continues (``clk`` and ``clk_out``, ``broadcast_in[i]`` and
``broadcast_out[i]``, ``return_out`` slot j + 1 and ``return_in`` slot j, and so
on), so the feedthroughs are straight east-west wires. ``return_out`` slot 0 and
``position[1:0]`` have no east partner. The pin positions depend only on the
instance's height, so the 740.16 um instance keeps those of releases 1.0 to
2.0, and each partner pair is now 740.16 um apart.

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
~~~~~~~~~~~~

Every feedthrough output is driven by a buffer of its own whose input sits on
the input port's net, so that no output hangs behind the inner fan-out's buffer
tree. The buffer is placed next to the input pin (west for the eastbound
buses, east for ``return_in`` and the return lanes). Where the input also has
inner loads, they move behind a second buffer at the pin, so the port net
carries two loads. The 247 pairs are built after global placement, before
repair, and the floorplan check traces each output back to its input through
single-load buffers.

Every data feedthrough but the broadcast (the 168 return slots, the ring and
scan return lanes, both resets and ``test_mode``) has exactly one repeater,
an sg13g2_buf_4 placed at its input pin, which drives the whole 740 um width.
Legalization moves it up to about 50 um along the row, so the floorplan check
allows 60 um (``FEEDTHROUGH_REACH``). The repeater and its net are dont_touch. Repair had shrunk the
repeaters of bits that carry only a maximum bound: in release 3.0 nine return
bits crossed behind an sg13g2_buf_1 that drove 173 fF with a 1.09 ns edge, and
their arc took 0.91 ns. With sg13g2_buf_4 the slowest return arc is 0.42 ns at
the slow corner in run9 (0.44 ns in release 2.0), and the lanes take 0.33
to 0.42 ns of their 3.0 ns. In the release 5.0 trial (run12) the slowest
return arc is 0.408 ns. The floorplan check holds every such bit to one
repeater of that cell at that distance. The broadcast keeps its sg13g2_buf_16
driver and the delay cells of hold repair, which keep it behind the forwarded
clock.

From release 5.0 these repeaters are fixed in place once legalized, before
the clock tree is built (``flow/scripts/pre_cts.tcl``). At 6.667 ns, with the
return slots bounded at 0.70 ns, the tree step had moved 128 return repeaters
up to 201 um towards their output pins, and the floorplan check failed them.

The broadcast input's own net, from the pin to the feedthrough's driver and
the inner loads' buffer, is dont_touch. Hold repair had padded two bits there,
ahead of the split, for the feedthrough's 0.3 ns minimum at the fast corner.
The inner register then took the same padding, the view's setup time at the
pin grew to 0.31 ns, and the top's 0.70 ns hop from the launch registers
missed by 36 ps. Each branch is now padded for its own bound, which costs
about 1,100 um2 of delay cells more.

``scan_en_out`` has only the static bound of one ``clk`` period. Against
that bound at 7.5 ns, repair had shrunk its single driver to sg13g2_buf_1 and
left a 0.94 ns edge at the port.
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
~~~~~~~~~~

Leaf clusters hold eight sinks, for the library's fanout limit. The surface
macros' clock pins get a latency of -0.5 ns before the tree is built. At the
top, the tree builder takes ``u_correlator_0/clk`` as a sink whose insertion
delay is the view's clock tree path (1.10 ns at the slow corner, lightest
load), so that the instance's registers are clocked with the top's own. The
router's own tree options, which bound the skew to 0.3 ns and build pin
latencies as skew, are set in the tool layer (see ``tools/``). With them the
routed instance clocked the macros 0.51 ns before the mean register at
7.5 ns, and 0.55 ns in the release 5.0 trial (run12). Without them the same
placement got 0.80 ns of skew and a lead of 0.78 ns.

Power grid
~~~~~~~~~~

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

The TopMetal1 straps alternate between VSS and VDD every 37.8 um and run the
full core height. In the 740.16 um die their centres are at 16.48 um (VSS)
to 734.68 um (VDD), 20 straps with ten of each supply, and the last one ends
4.38 um inside the east edge. The 779.52 um die of releases 1.0 to 2.0 had
21, the eleventh a VSS strap at 772.48 um. Each strap is a pin of the block.

Each rail may lose 3% of the supply, 2% of it in the instance and 1% at the
top, since the drops of the two levels add. The VSS rails at the east edge
now run 40.4 um past the last VSS strap, against 4.2 um before, and the
instance has one VSS strap fewer, but the drop fell: sign-off reads 0.066% in
the instance and 0.071% at the top in run7, 0.137% summed, against 0.100%,
0.065% and 0.165% in release 2.0's run6.

Signals route on Metal2 to Metal5. Global routing derates Metal2 by 0.65,
Metal3 by 0.5 and Metal4 and Metal5 by 0.15. Tracks are made at 0.48 um in x and
0.42 um in y on Metal1 to Metal5, on the cells' own grid.

Abstract
~~~~~~~~

The instance's LEF and its slow, typical and fast timing views are written from
the routed database and its extracted parasitics. Each corner's view is written
in a session of its own, with only that corner's libraries loaded, and from the
constraints read with ``TIMING_VIEW`` set, so that no driving cell on the
clock port is folded into the arcs.

Top outline
~~~~~~~~~~~

The top's strip is at the west end. Its width is derived from the top's
netlist each time the floorplan runs, and it is never wider than release 1.0's
1,560.48 um, the widest that chip integration has been given. From release
4.0 the outline is frozen at release 3.0's, so the strip is also never
narrower than that (section Spare cells). The floorplan
fails when the netlist needs more. The cells' area in the netlist is grown
by the top's measured factor (1.31, from synthesis to the routed layout, with
scan, the tree, repair and the antenna cells), the six macros are added, and
the sum is divided by 56%, which gives the free area of the core: the strip,
the channels, the end strip, and the row of core above each instance, since
the core is one row taller than the instance. The instances count as neither
cells nor core. That row is 740.16 x 3.78 um an instance, so four of them
take 9.71 um off the strip, and the strip depends on the instance's width
only through them. The strip never gets narrower
than 1,010.4 um, which holds a 784.48 um sample macro with its west halo and
about 215 um for the broadcast launch and fitter input registers.

Release 2.0's top netlist (26,894 cells, 481,100 um2 of cells, 471,700 um2 of
macros) needs 1,555.68 um. The netlist synthesized against the views of the
740.16 um instance has 27,069 cells and 483,100 um2, because synthesis times
the broadcast launch against the new views, and needs 1,560.48 um. That is the
strip from release 3.0 on:

=================== ========= ===============================
item                width um  note
=================== ========= ===============================
margin              4.80      10 sites
strip               1,560.48  3,251 sites
channel             30.24     63 sites, one before each instance
correlator          740.16    four times, all R0
end strip           20.16     ties and loop-backs
margin              4.80
total               4,671.84
=================== ========= ===============================

The instance is 1,149.12 um high, so the top's core is 305 rows (1,152.90 um)
and its die 1,160.46 um, 5,421,483 um2. In run7 the routed top came to
633,422 um2 of cells and 56.0%. The instances' lower left corners are
at x = 1,595.52, 2,365.92, 3,136.32 and 3,906.72 um and y = 3.78 um, each
770.40 um from the next. Releases 1.0 to 2.0 had a die of 4,829.28 um with the
779.52 um instance, at 1,595.52, 2,405.28, 3,215.04 and 4,024.80 um.

Strip rows
~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~

The top has its own Metal1 rails, TopMetal1 straps as in the instance, and
Metal5 straps over its six macros. TopMetal2 straps (5 um wide, 75.6 um pitch)
run along the whole outline and are the top's supply pins. Over the instances
the top adds no straps of its own. The instances' TopMetal1 straps are joined to
TopMetal2 by vias only. TopMetal1 runs north-south and TopMetal2 east-west, so
each of an instance's ten straps of a supply crosses all 15 TopMetal2 straps of
that supply wherever the instance stands, which gives 150 via arrays a supply
in every instance (165 on VSS with the 21 straps of releases 1.0 to 2.0). The
floorplan check fails an instance that has none on either supply.

The top's signals route on Metal2 to Metal5 in the strip, the channels and the
end strip. Routing blockages on Metal1 to Metal5 cover each instance, so no top
wire crosses one.

Which TopMetal1 straps fall into the channels and the end strip depends on the
strip's width, and so on the netlist. The grid adds a strap of each supply at
the core's east edge where the pitch leaves none, and its channel repair adds
straps to a channel between two blocks whose rails its pitch leaves without a
supply. At the 4,671.84 um die the first channel holds a VDD strap of the
pitch, each of the other three channels a repaired pair of both supplies 13 to
18 um from the next instance's west edge, and the end
strip a pair at 4,657.22 um (VDD) and 4,661.78 um (VSS). The floorplan check
fails any stretch of Metal1 rail that has no via stack up to the straps. The uncovered Metal1 VSS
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
~~~

The few ends that the extracted wires leave late are mended on the routed
database, not by a new run. ``eco_timing.tcl`` reads the final database with
parasitics extracted as sign-off extracts them (the kit's rules, at 1.12 and
0.88 of nominal capacitance for the slow and fast corners), resizes up to two
cells of each late path to faster ones while the end gains setup at the slow
corner and keeps at least 10 ps of hold at the fast one, and routes the
touched nets again, for up to three rounds. It aims 60 ps past zero, because
the first sign-off of the correlator read 12 ps less slack than the flow's
own extraction had. The broadcast feedthrough's ends are sized toward 100 ps
(130 ps while sizing). Hold comes first: hold repair may take the broadcast
down to the plain 60 ps aim, and the rounds end once every end keeps the
plain aim with hold kept, since a further round moved the broadcast by up to
35 ps either way in trials.

The top aims higher. In release 3.0 it kept +0.130 ns at the broadcast
launch's select logic, single-strength cells whose 0.7 to 1.2 ns edges the
placement's estimate gave 1.2 ns of slack, so no repair touched them: repair
aims at zero slack on the estimate, the edge target was the library's
2.5 ns, and the ECO sized only buffers and delay cells, up to its 60 ps aim.
The top's repair now holds edges to 0.75 ns (``SLEW_MARGIN`` of 70%), and its
ECO sizes every cell of the register paths (the ``clk`` group) to the next
strength until they keep 0.45 ns, release 2.0's margin. The flow's own
budget from the launch registers to the first instance is left at the plain
aim, since a launch flop's clock-to-output leaves it 0.15 ns. In run9 sign-off
gave the top +0.545 ns at 7.5 ns, and in the release 5.0 trial (run12) it
gave +0.378 ns at 6.667 ns. Paths are found again by their end's name after
every resize, since a path found before a resize goes stale.

The result is written as the fill database of the flow variant ``eco``, whose
report and GDS steps then write the final database, DEF and GDS. The views and
``final.def`` come from that variant.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells from release 4.0, so that a fault found after
tape-out can be mended by a change to the metal layers alone, on the same
base. The change that will need them is not known, so the spares are spread
evenly over the logic, in every correlator instance and in the top's strip.

Kinds
^^^^^

The mix follows the kinds of change that a metal-only fix makes, weighted by
what the netlists are built of. In the synthesized netlists of release 3.0's
RTL, and-or-invert gates are 30% of the cells in both levels, NAND and NOR
gates 26% and 21% (correlator and top), flops 14% and 21%, XOR and XNOR gates
12% and 7%, and inverters 9% and 11%. Multiplexers are almost absent, since
synthesis maps them to and-or-invert gates.

=========================== ========================================= ===================
change                      cells it takes                            kind
=========================== ========================================= ===================
inverted condition          an inverter                               sg13g2_inv_1
one more term in a gate     a NAND2 or NOR2, often with an inverter   sg13g2_nand2_1,
                                                                      sg13g2_nor2_1
term added to a sum of      an and-or-invert                          sg13g2_a21oi_1
products
changed multiplexer select  a 2:1 multiplexer                         sg13g2_mux2_1
datapath bit                an XNOR2 and an and-or-invert; a sum bit  sg13g2_xnor2_1
                            takes the XNOR2s of two groups
register bit                a reset scan flop, with a multiplexer     sg13g2_sdfrbpq_1
                            for its enable
long or loaded new net      a buffer                                  sg13g2_buf_2
input held at 1             a tie-high (a register's RESET_B where    sg13g2_tiehi
                            the RTL has no reset)
rerouted net over the       an antenna diode                          sg13g2_antennanp
antenna ratio
=========================== ========================================= ===================

A group holds two inverters and one each of the other gates, and every other
group a flop. The flop is the kind that the design uses for its registers
(sg13g2_sdfrbpq_1, 2,426 of the correlator's flops in run9). Two
inverters are taken because an inverted condition is the commonest fix and
many others need one beside their gate. Two sg13g2_tielo hold the gates'
16 inputs, eight each (the library's fanout limit), and a third the flop's
five. A gate group is 103.4 um2 and 27.4 um long, and a group with a flop
174.2 um2 and 46.1 um long, in one row.

Count and spread
^^^^^^^^^^^^^^^^

The groups sit at the centres of a regular grid of windows over each level's
rows, each moved to the nearest stretch of row within its window that is
free of macros, halos, blockages and fixed cells. Legalization then moves the
cells that global placement had put there. A window that holds less than a
quarter of the level's mean logic per window takes no group, so the spares
follow the logic and keep off the macros. The flops form a checkerboard over
the groups, and the two groups nearest the ``ring_clk`` registers always
carry one.

=============================== ================ ===================
figure                          correlator       top
=============================== ================ ===================
grid (``SPARE_PITCH``)          184 x 200 um     150 x 150 um
windows                         4 x 6 of 183.6   11 x 8 of 141.9
                                x 190.3 um       x 144.1 um, strip only
groups, flops                   16, 9            61, 30
spare area                      2,292 um2        8,432 um2
share of the level's cells      0.69%            1.30%
longest distance to a gate      220 um           459 um
of each kind (99% of cells)     (183 um)         (381 um)
longest distance to a flop      365 um (263 um)  561 um (419 um)
floorplan check's bound         240 / 400 um     480 / 600 um
(gates / flop)
=============================== ================ ===================

Distances are Manhattan, from each logic cell's centre to the nearest spare
of the kind, in run9's routed layouts, as the floorplan check measures them
(the 99% figures count ties and antenna cells as logic too). At the top only the strip's cells
count. Its farthest cells stand in the channels between the sample macros,
whose windows hold a few hundred um2 of logic and take no group, and two
windows beside the macros have no free stretch long enough. The top is
denser than the instance, because its control logic (command queue,
scheduler, fitter control, ring bridge) is where a functional fault is
likeliest, and because its strip has room. The instance's share is set by its
utilization window, below.

Budget
^^^^^^

The outlines stay release 3.0's. The floorplan check holds the routed
instance to 55.5% to 56.5% of its core, spares counted as cells (55.5% to
57.0% from release 5.0, section "Correlator outline"). At 56.5% the
core of 838,362 um2 holds 331,975 um2 of cells beside the 141,700 um2 of
macros, 4,920 um2 over run7's 327,055 um2. The feedthrough repeaters take
about 930 um2 of it (below), the broadcast's separate hold padding about
1,100 um2 (section Feedthroughs), and the cells that repair and the tree add
varied by up to 1,300 um2 between trials of one flow. Spares in every group
with a flop would take 2,787 um2 and leave no margin, so every other group
takes one. Run9 came to 331,288 um2, 56.4%. The flow repeats exactly at a
fixed thread count, so a whole run gives its trial's figure.

The top's strip keeps its sizing rule, which asks 1,557.12 to 1,560.48 um
of the netlists synthesized so far, and from release 4.0 the strip is frozen
at release 3.0's 1,560.48 um (``LEAST_STRIP`` equals ``WIDEST_STRIP``). The
die stays 5,421,483 um2, within the goal of 5,450,000 um2. The spares and the
repair for 0.75 ns edges (section ECO) take the top's cells from 633,422 to
647,463 um2 in run9, 1.34 times the netlist's cells against the rule's 1.31,
and 56.7% of the strip, channels and end strip against its 56%. At that
growth the rule would ask 1,583 um. The frozen outline takes its place
for this release, and the floorplan check measures the top's utilization.

For release 5.0 the strip stays 1,560.48 um wide. It is set for this grade
rather than sized by the rule, which would stop the floorplan about
229 um2 over release 4.0's netlist. The rule's figure and the strip's
utilization are reported in the release record runs/release-5.0.rst.

Connections
^^^^^^^^^^^

- Every input is tied low, through the group's sg13g2_tielo cells, each
  holding at most eight inputs. A tie stands next to the cells that it
  holds. The group's sg13g2_tiehi has no load.
- Outputs are left open.
- A group is named ``spare_gCC_RR`` after its window's column and row, its
  cells ``spare_gCC_RR_cN`` (the tie-high among them, as ``c0``), its
  tie-lows ``spare_gCC_RR_tieK`` and their nets ``spare_gCC_RR_lowK``. A
  change finds the spares with ``get_cells spare_*`` and their kind by
  master. The insertion writes the list to
  ``build/LEVEL/spares.txt`` with each cell's master, place and orientation.
- Spares and ties are placed fixed and marked dont_touch, so repair,
  resizing, legalization and fill leave them. The tie nets are dont_touch
  too, so repair never buffers them.
- The flops' clock, reset, data and scan pins are tied low as well. The flop
  is held in reset, so its output is known from power-up, and off the clock
  tree. With their clocks on the tree, a trial's 18 spare flops took 41 more
  clock buffers (1,700 um2), which the instance has no room for, and the
  clock builder stops on a dont_touch flop (``signoff help closing``). Spare
  flops are inserted after the chains are stitched and are never in a chain.
- ``flow/scripts/spares.tcl`` inserts them right after global placement,
  before repair, in the hook that first stitches the chains. Repair and
  legalization then work around them.

Metal-only change
^^^^^^^^^^^^^^^^^

A functional fix starts as for release 1.1's ECO: the RTL and test change is
a patch in ``eco/``, which make applies to a copy of the sources. The patched
RTL is synthesized, and that netlist is the ``files.synth`` against which
sign-off's equivalence check compares the changed layout. The changed
registers' fan-in cones are mapped by hand onto the nearest spares of each
kind, and the locked testbench and the patch's own cases run on the result.

The layout change may alter Metal1 to Metal5 and Via1 to Via4, which hold the
signal wiring and the pin access. Every layer below Metal1 (NWell, Activ,
GatPoly, the implants, Cont) and the grid's TopVia1, TopMetal1, TopVia2 and
TopMetal2 stay as built. The change is made on the level's final routed
database:

- The spare's inputs leave their tie nets and join the new nets, and its
  output joins its loads.
- A used flop takes its clock from the nearest leaf net of its domain that
  drives fewer than eight sinks. Its reset comes from that domain's
  synchronized reset where the RTL register has one, and from the group's
  tie-high where it has none.
- The wires of every touched net are removed and the touched nets are
  routed again on Metal2 to Metal5, global then detailed, with pin access on
  Metal1. The router moves the wires of neighbouring nets and clock trunks
  even in an incremental route, so the route runs in a session of its own,
  read from the patched DEF, where every other net near the change is a
  special net whose wires are fixed shapes. The routed touched nets are then
  spliced into the patched DEF, and nothing else of it changes.
- No cell may be added. A rerouted net that breaks an antenna rule takes
  the router's layer changes, and where they are not enough the antenna
  diode of the nearest group, whose input leaves its tie for that net. The
  top's own route needed 43 diodes beyond its 161 layer changes in run9, so
  a change with long new nets will need some.

The result is a new flow variant with its own GDS and sign-off. Its
``[frozen]`` table starts from this release's final DEF of the level, keeps
``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and
names the grid's TopMetal layers and vias under ``layers``. Its ``except``
list is empty: a spare that a change uses is already placed, and so is a
tie left without loads, so nothing in the base differs.

The change's stage lists the spares that it uses in ``used_spares.txt`` in
its build folder (``build/multipath_off/`` for release 4.1). A line that
starts with ``#`` is a comment, and every other line holds ten fields
separated by tabs:

=============== ==========================================================
field           content
=============== ==========================================================
kind            ``used``
name            the spare's instance
master          its master
x, y            its lower left corner in DEF units
orientation     in DEF (``FS``) or record (``MX``) form
output net      the net on its output, ``-`` for a cell without one
loads           the sinks of the output net as ``INSTANCE/PIN``, or ``-``
inputs          every input as ``PIN=NET``
function        free text to the end of the line
=============== ==========================================================

Loads and inputs are separated by commas. Names are written as in the DEF
and compared with the backslash escapes removed.

The floorplan check reads the list with ``--used`` on the changed DEF and
compares it with the base release's spare record. Its row ``used spares``
fails a listed name that is not a spare, a spare whose master, place or
orientation differs from the record, an output net whose sinks are not the
listed loads, and an input that is unlisted, on another net or still on a
spare tie net. An empty list or a line that cannot be read fails the row as
well. The rows ``spare ties`` and ``spare outputs open`` leave out the
listed spares and judge all others as before, so a spare that is connected
but not listed fails there. A tie may be left without loads in a group
whose spares are used. The rows ``spare kinds`` and ``spare spread`` still
count the used spares, because a metal-only change cannot move or add a
cell. For release 4.1::

   python3 scripts/check_floorplan.py refiner --lef build/correlator/correlator.lef \
     --def build/multipath_off/final.def --spares build/refiner/spares.txt \
     --chains build/refiner/scan_chains.txt --used build/multipath_off/used_spares.txt

Given the list after the chain list (``--used LIST``),
``tests/floorplan/run.sh`` adds two faulty copies: one with a used spare's
line dropped from the list, caught by ``spare outputs open``, and one with a
used spare moved by three sites, caught by ``used spares``.

Release 4.1
^^^^^^^^^^^

Release 4.1 makes a multipath threshold of 0 turn the flag off (section
Fitter). Only ``u_fitter.fit_multipath`` changes its next state. In release
4.0's netlist that register takes an a21o of a hold term (A1 and A2, with
A2 its own output) and a set term (B1). The set term is a NOR3 of
``test_flag``, ``dropped`` and the decode of the MULTIPATH step, so it is 1
only at that step. The change gates the set term with the threshold's OR:

    D = hold | (set & (threshold_held != 0))

so the hold term and every other register keep their logic. The eight
threshold bits are reduced in two spare groups next to their registers, and
the gating sits in the group next to the a21o. An a21oi with both A inputs
on one net is a NOR2, which gives each group a second NOR. The gating is an
inverter and such an a21oi rather than a mux, so that a set term of 0 gives
0 whatever ``threshold_held`` holds. That register has no reset, and the
flag must load a known 0 at the first fit after power-up in four-state
simulation, as the RTL's does (``make multipath-off-cone``). The change
takes no tie.

=================== ================ ============ ========================================
spare               kind             group        function
=================== ================ ============ ========================================
c4                  sg13g2_nor2_1    g07_02       zero of threshold bits 7 and 6
c7                  sg13g2_a21oi_1   g07_02       zero of bits 4 and 2
c3                  sg13g2_nand2_1   g07_02       bits 2, 4, 6 and 7 not all zero
c4                  sg13g2_nor2_1    g08_02       zero of bits 3 and 0
c7                  sg13g2_a21oi_1   g08_02       zero of bits 5 and 1
c3                  sg13g2_nand2_1   g08_02       bits 0, 1, 3 and 5 not all zero
c4                  sg13g2_nor2_1    g07_03       threshold is zero
c1                  sg13g2_inv_1     g07_03       set term inverted
c7                  sg13g2_a21oi_1   g07_03       set term while the threshold is not zero
=================== ================ ============ ========================================

The change stage finds the groups by distance and the cells by master, and
writes the table it used to ``build/multipath_off/used_spares.txt``. It
touches 24 nets, which the frozen table's ``nets_rerouted`` bounds:

- the eight nets ``u_fitter.threshold_held[7:0]``, which gain ten pins, since
  bits 4 and 5 drive both A inputs of an a21oi;
- the set term's net, which moves from the a21o to the inverter;
- nine new nets between the spares and to the a21o;
- the six tie nets of the three groups, which lose the used spares' inputs.

The used gates keep their place and master, and every other spare keeps its
ties and open output. The new gates sit on every path into the flag's B1,
from the MULTIPATH decode (``u_fitter.pc``), ``test_flag``, ``dropped`` and
``threshold_held``. The record of release 4.1 (runs/release-4.1.rst) gives
their slack at both corners.

Release 5.0
-----------

Release 5.0 is a faster speed grade of release 4.1. ``clk`` runs at 6.667 ns
(150 MHz) in the functional mode, timed at the slow corner (1.08 V, 125 C)
with 5% derates and 0.225 ns of setup uncertainty, and hold is timed at the
fast corner with 0.05 ns. Releases 1.0 to 4.1 ran at 7.5 ns, and every figure
of a run up to run11 in this plan was taken there. The changes:

- The clock periods and the correlator's port budgets are set once, in
  ``constraints/budgets.tcl`` (section "Port budgets").
- The return slots' budgets are derived again from the measured hop, with an
  output delay of 4.3 ns and a feedthrough bound of 0.70 ns. The broadcast's
  budgets stay, since they are in ns.
- The crossing bound from ``scan_in`` to the ``ring_clk`` registers adds the
  registers' mean clock arrival, in the constraints and in the flow's scan
  exceptions.
- The correlator's data feedthrough repeaters are fixed in place before the
  clock tree (section "Feedthroughs").
- The RTL is unchanged for the grade. Every path class that we listed for
  6.667 ns met (section "RTL freeze").
- Release 4.1's change (a multipath threshold of 0 turns the flag off) is
  folded into ``rtl/fitter.sv``, ``model/`` and ``tests/cases/`` (case
  ``multipath_off``), so release 5.0 has no patch and no metal-only stage.
  Release 4.1 still builds from its release commit (``git checkout b6ef6eb``
  and ``make signoff``), and ``eco/metal_only`` keeps the route, splice and
  finish scripts of its change for a later one.
- The top's strip is set at 1,560.48 um for the grade (section "Budget").

Everything else that the SoC sees stays as in release 4.1: ``ring_clk`` and
the scan shift at 40 ns, the interface delays in ns (samples 3.0 ns,
commands and ``result_ready`` 3.4 ns, outputs 3.75 ns, ring 16 ns), both
outlines (correlator 740.16 x 1,149.12 um, top 4,671.84 x 1,160.46 um), the
top's pins and their order, the 14 SRAMs, TAPS = 24 and every RTL unit. Both
latencies stay 3 cycles at every position, within the limit of 7. The epoch
stays within 133,333 cycles, and the power goals of 20.5 mW (correlator) and
110.0 mW (top) now apply to the workload at 6.667 ns.

The release 5.0 trial (run12) synthesized, placed and routed both levels at
6.667 ns with the RTL unchanged:

=============================================== ==================================
figure                                          run12
=============================================== ==================================
correlator, worst functional setup at placement +0.243 ns (estimate)
correlator sign-off, setup and hold             +0.029 ns, +0.007 ns
top sign-off, setup and hold                    +0.378 ns, +0.041 ns
flat timing, func setup (slow), hold (fast)     +0.172 ns, +0.042 ns
partition budgets in flat timing                21 of 21 rows met in func and
                                                shift, slow and fast
Liberty minimum period at slow, top             6.29 ns
Liberty minimum period at slow, correlator      6.55 ns
hand-off check, ``result_ready`` (3.4 ns)       +0.669 ns (arc 0.556 ns)
hand-off check, outputs (3.75 ns)               +0.847 ns
correlator utilization, routed                  56.5%
=============================================== ==================================

The release's whole run, run15 at commit 53ce710, gives correlator
sign-off +0.052 ns of setup and +0.011 ns of hold, top sign-off +0.404 ns
and +0.079 ns, flat timing +0.095 ns of setup and +0.074 ns of hold with
every partition budget met, and the correlator at 56.6% routed
(runs/release-5.0.rst). Between the trial and run15 the flow's constraints
changed in two places, the lanes into the first correlator and the top's
output hold margin (section "Ring and scan lanes" and runs/release-5.0.rst,
"Fixes after the trial"); the RTL did not.

At placement the top's estimate showed only scan-lane shift paths at
-1.26 ns, from ``scan_next`` to the next instance's ``scan_in``. They leave a
lockup latch, so the flow leaves their setup to the shift mode at 40 ns once
the tree is built (section "Shift paths in the flow"). Sign-off and flat
timing above are after routing and the scripted ECO stage, with extracted
parasitics.

Release 5.1
-----------

Release 5.1 keeps release 5.0's RTL, grade, outlines, pins, budgets and
layouts, and completes what chip integration receives:

- Stuck-at capture is a third mode at both levels, in both SDCs, both
  sign-off configurations, flat timing and the hand-off SDC. One clock is
  pulsed at a time, so the crossings keep their bound (section "Stuck-at
  capture").
- Flat timing counts the top's port delays from the mean clock arrival at
  the top's own registers, corner by corner and in every mode, as the top's
  sign-off does. Up to release 5.0 it counted them from the mean of every
  register of the flat netlist, the correlators' included, which lies later
  (run14: 0.951 against 0.873 ns at the fast corner by the flat script's own
  count). The top's mean in flat timing equals the sign-off figure to the
  picosecond at every corner of run14 and run15.
- The flow's minimum output delay of -0.25 ns on the top's registered
  outputs, added for the old reference, stays. On the new reference flat
  timing reads their hold at +0.148 ns without it (run14) and +0.385 ns with
  it (run15), so flat timing no longer needs it. It is kept for the SoC's
  capturing registers, and so that the routed top stays release 5.0's.
- The kit's extra DRC rules, which a sign-off run of the top leaves out at
  this size, are run once on the release's routed top with the correlators
  as black boxes, as in sign-off (``signoff/refiner_extra_rules.toml``).
- Both levels are delivered without metal fill. Density is checked and
  filled at chip level.
- The testbench gains checks and a run (doc/testbench.rst).

Scan
----

Scan flops are swapped in after the floorplan and stitched by location after
global placement, by scripts of the flow. Sixteen lanes run through the
correlators: each lane passes one segment of about 175 flops in every
correlator on its way east, and returns through the buffered return lanes.
The top has four chains of its own. Where they would pass 1,000 flops, each
returning lane takes a share of the top's flops after its capture flop, so no
chain exceeds 1,000 flops. None ends on a synchronizer's first stage. The
chains, their lengths and the shift test are described below.

The flops of each segment and each top chain are grouped by clock, and a lockup
latch sits at every change of clock and at the end of each segment, because the
two clocks enter by separate ports and cross the correlators on separate
buffers. Each of the 16 returning lanes is captured in a rising-edge ``clk`` flop
near the top's west edge, which drives ``scan_out``. The far correlator's lockup
latch opens on the falling edge and would otherwise leave too little of the
40 ns shift cycle for the return through four correlators.


Every flop of both levels is a scan flop. The floorplan swaps each one for its
scan twin (``sg13g2_sdfrbpq_1``) with SCE on ``scan_en`` and SCD on its own D.
After global placement, ``flow/scripts/scan_stitch.tcl`` cuts the flops into
chains by location, adds the lockup latches and, at the top, the capture flops,
and writes the chain list. The router runs it as the place stage's hook
``POST_GLOBAL_PLACE_TCL``, so detailed placement legalizes the new cells with
the rest and repair sees the shift paths.

Sixteen lanes run from the top's ``scan_in[15:0]`` through one segment of each
correlator in turn, come back along the buffered return lanes, and are taken
by a capture flop at the top's west edge that drives ``scan_out[i]``. The top's
four own chains run from ``scan_in[16..19]`` to ``scan_out[16..19]``.

The top has 5,800 flops, about twice the 3,000 first estimated. Four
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
~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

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

In func mode the top's constraints leave the capture flops' setup out. The
lanes then carry nothing, because every capture flop's output reaches only
the scan inputs (SCD) of the lane's tail of top flops, and through them
``scan_out``, while each of those flops takes its scan enable from the
``scan_en`` port, which func mode holds at 0. ``make capture-flops``
(``scripts/check_capture_flops.py``) shows this on the top's final netlist
and fails on any other load or enable.

Chain list
~~~~~~~~~~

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
~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~

The flow times the shift paths at the functional period (6.667 ns), so that
repair sees them, and mends their hold. Three kinds of path can't be judged at that clock
and have no setup check in the flow (``flow/scripts/scan_exceptions.tcl``):

- paths through a lockup latch, because a segment's end latch opens half a
  cycle before ``scan_next`` is due and a latch between ``clk`` and
  ``ring_clk`` meets ``ring_clk`` at an unrelated edge,
- the top's capture flops, which the far block's end latch reaches through
  four return lanes,
- ``scan_in`` into a chain that starts on ``ring_clk`` flops.

Their setup is for sign-off's shift mode, where both clocks run at 40 ns in
phase.

Stuck-at capture
~~~~~~~~~~~~~~~~

From release 5.1 both levels are signed off in a third mode, ``capture``,
the stuck-at capture cycle between a scan load and the unload. ``test_mode``
is 1 and ``scan_en`` 0, and the tester gives ``clk`` and ``ring_clk`` at
40 ns in phase, as in shift. Every port has 16 ns, and a correlator's
``scan_in`` 22 ns as in shift. At-speed capture is not supported.

``test_mode`` reaches only two kinds of cell. The reset synchronizers then
pass the raw resets, and the clock gates' SCE pins hold every gate open.
Capture therefore times the functional paths of both domains on the same
clock trees as func, and its hold equals func's (run15's databases:
+0.011 ns in the correlator and +0.079 ns at the top, at the fast corner).
The flow's own mode already repairs those paths, so the flow needs no
capture mode.

We pulse one clock at a time. A capture pulses either ``clk`` or
``ring_clk`` once, between the last shift edge of the load and the first of
the unload, and holds the other clock low. A crossing's data is then
launched by the last shift edge, a whole tester cycle before the other
clock's capture pulse, and no capture edge of one clock meets an edge of the
other. So a crossing has no hold relation in capture, and the constraints
keep the crossings asynchronous there, bounded by the tester cycle (40 ns)
with their hold left out, as sign-off requires of a crossing. One pattern
that pulses both clocks would make every synchronizer's first stage and the
ring bridge's held data timed paths, whose hold the flow has never
repaired, and it would change both layouts. It would shorten the pattern set, since
both domains would capture at once, but test no more stuck-at faults,
because a crossing's launch is loaded by shift in either case.

The test procedure for both levels follows from this:

- ``test_mode`` is 1 throughout the test, and ``scan_en`` changes only with
  both clocks low.
- A load and an unload pulse both clocks together at 40 ns, as in the shift
  test.
- Each capture sets ``scan_en`` to 0 and pulses exactly one of ``clk`` and
  ``ring_clk``, once. The other clock stays low.
- ``rst_n`` and ``ring_rst_n`` are high during every clock pulse. A pattern
  that tests a reset asserts and releases it with both clocks low, at least
  one tester cycle (40 ns) before the next pulse of either clock, because the
  synchronizers are bypassed and the reset reaches the registers directly.
  Recovery keeps 33.7 ns of that cycle at the slow corner.
- The two shape SRAMs are unknown sources. Their address, data and enables
  come from ``ring_clk`` registers of the ring bridge and the fitter's
  ``clk`` registers, and they are clocked by ``clk``, so at the last load
  edge, which pulses both clocks, they sample inputs that change with the
  same edge (hold -0.15 ns at the fast corner on ``A_DIN`` in shift timing,
  with the shift mode's exception taken off). A pattern masks the registers
  that take their read data (``value_read`` and ``slope_read`` of the
  fitter) after a ``clk`` capture. The sample and surface SRAMs see ``clk``
  registers only.

The resets keep the static bound of func and shift in capture (one period
from the port, no hold or removal check), which the reset rule makes true.
With the gates held open, a fault that reaches only a gate's enable is not
seen in capture.

Sign-off judges capture at the slow and fast corners at both levels, flat
timing reports it with the partition budgets, and the hand-off SDC has a
file for it (``<level>_capture.sdc``). The capture-flop check and the scan
shift simulation are unchanged.

Open points
~~~~~~~~~~~

- Flat timing of both levels (``make flat-timing``) times the return lanes
  into the capture flops in shift at both corners, and every top chain ends
  on its ``clk`` flops.
- In the functional mode the constraints still give ``scan_next`` an output
  delay of 3.75 ns, which the end latch missed by 0.8 ns at 7.5 ns because it
  opens on the falling edge.
