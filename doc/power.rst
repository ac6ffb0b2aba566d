Yakima-CORR power
=================

Release 1.0 drew 22.8 mW in each correlator and 128.7 mW in the whole refiner,
four correlators included, on the testbench's workload at the typical corner.
Release 2.0 must draw at most 20.5 mW and 110.0 mW with the same function at
every port. This note gives where the power went, the changes we considered
with their estimated savings, and the ones we made. It is the reason for
every RTL change after the freeze.

All power figures are the sign-off command's: the workload runs on the final
netlist, with extracted parasitics, at the typical corner, and glitches are not
counted. ``make power-breakdown`` splits each level's report by class and sums
its instance table by hierarchy, with each correlator at its own run's
power. Logic cells lose their hierarchy in synthesis, so they count at the
level, while flops keep their register names. ``make activity`` counts the
workload's activity on the RTL.

Where the power went
--------------------

We rebuilt release 1.1's function from the folded sources (run folded-1, a
whole run of ``make signoff`` at commit a4c8664) and took sign-off's report at
both levels:

======================= ============ ===============
class, mW               correlator   top's own
======================= ============ ===============
clock tree              4.42         11.19
flops                   12.51        22.59
combinational           5.13         1.68
SRAMs                   0.75         1.62
whole level             22.81        37.09
internal                16.25        30.12
switching               6.56         6.96
leakage                 0.005        0.009
======================= ============ ===============

With four correlators of 22.81 mW the refiner drew 128.33 mW. Flops and the
clock tree took three quarters of both levels. A flop that is clocked in
every cycle costs 4.5 to 8 uW here, mostly in its clock pin, whether or not
its data change, and each leaf buffer of the tree (``sg13g2_buf_4``, about
nine flops) another 11 uW. A flop behind a clock gate that is mostly closed
costs about 0.9 uW. The SRAMs are cheap in sign-off's figures: 0.37 mW for
each surface macro at 0.39 accesses a cycle, and 0.62 mW for each sample macro
that the replay reads.

By unit, the correlator's flops went to the taps (7.31 mW: 384 flops of masked
beat sums at 7.2 uW each, 624 accumulator flops at 4 uW), the NCO (1.82 mW for
eight 32-bit lanes that all ran every cycle), the surface (1.94 mW, of which the
read, write-data, slot and correction registers took 1.46 mW while loading in
fewer than a quarter of the cycles), and the delayed samples and bus registers
at the level (1.45 mW). The top's flops went to the fitter (5.87 mW at its own
level, 4.20 in the front end, 2.38 in the two lanes and 1.11 in the divider),
the broadcast launch (1.95 mW, 1.44 of them in the four 64-bit read registers
that load every cycle though one macro at most is read), the scheduler
(1.62 mW), the command queue's shared registers (1.29 mW), the code generator
(1.05 mW) and the four point registers of the return slots (1.21 mW).

Activity on the workload
------------------------

``make activity`` on the folded sources, over the testbench's epoch of
132,826 cycles:

- Every correlator has an active pass and a valid beat in 98.7% of cycles, so
  nothing in the sample path idles. The sums gate is open in 98.7% of cycles,
  the holding bank's in 1.5%.
- The fitter's sequencer runs in 84% of cycles, its operand pipeline in 65%,
  the front end in 15% and the divider in 13%. The scheduler's job engine is
  busy in 0.4% of cycles, the command and result queues in less than 0.1%.
- Each surface macro makes 0.21 reads and 0.19 writes a cycle. The replaying
  sample macro makes 0.49 reads a cycle, half of them of the word read in the
  cycle before. The fitter's tables make 0.33 reads a cycle each, of which
  13% (values) and 9% (slopes) are not used.
- The broadcast toggles 0.41 of its bits a cycle, all of it on valid beats;
  on idle slots it holds (0.0008). A correlator's own return slot toggles
  0.37 of its bits a cycle on its 7% of busy cycles and 0.02 otherwise.
- 6,996 of 17,344 RTL flops sit behind the RTL's clock gates, but outside the
  taps' accumulators and the two queues no register had one.

Candidates
----------

=== ======================================================= =========== ========== ================================
id  change                                                  level       estimate   decision
=== ======================================================= =========== ========== ================================
A   one surface window per pass, so each macro is written   correlator  0.7 mW     rejected: 400 more flops clocked
    once a pass and never read by the dump                                         every cycle cost about as much
B   one sample-buffer read per 64-bit word                  top         0.6 mW     rejected: small, and the odd
                                                                                   beats' read latency becomes 4
C   clock gates on registers whose load condition is        both        4 to 8 mW  made
    rarely true
D   return slots that hold their value between points       correlator  under      rejected: the bus idles at 0.02
                                                                        0.1 mW     toggles a bit already
E   accumulate each beat's masked terms without a           correlator  2.8 mW     made
    registered stage; the cycle moves to the narrow
    samples ahead of the wipe-off
F   one NCO accumulator with held lane offsets in place     correlator  1.2 mW     made
    of eight running lanes
G   operand isolation of idle datapaths                     both        small      not made: the sample path is
                                                                                   busy in 98.7% of cycles and the
                                                                                   fitter's logic draws 1.7 mW
H   a clock tree with smaller leaf drivers                  both        to be      not tried: the clock tree fell
                                                                        judged     with the gates (see Results)
=== ======================================================= =========== ========== ================================

A and B were the first proposals, from the kit's SRAM tables, which give a
read of the 256x48 macro 37.8 pJ and a write 48.4 pJ. Sign-off's report puts
about 7.4 pJ on each access of the workload, so the memory schedules stay as
they are. The design review of A to D (Yakima-CORR design review, section
"Release 2.0 review") also found that A would not fit the frozen outline and
that B lengthens the odd beats' latency.

Changes made
------------

Correlator (``tap_array``, ``carrier_nco``, ``surface_control``,
``correlator``):

- The taps no longer register each beat's masked sums. Each accumulator adds
  its four selected pair terms to its sum in one carry-save tree and one
  adder. The cycle moves upstream onto the 32-bit samples, the replica bits
  and the flags, which get a third delay register, and the NCO starts one
  cycle later. Beats that do not count enter the input stage as zero. This
  takes out 400 flops that were clocked in every cycle and adds 43.
- The NCO keeps one (8 b) x step accumulator and each lane's k x step offset,
  loaded at its start and then held behind a gate, in place of eight 32-bit
  lanes that all ran. Lane k's phase is the accumulator plus its offset,
  with the same one-cycle skew between the halves as before.
- Thirteen clock gates, each opened by its registers' own load condition:
  the surface's read registers (the cycle after their macro's read), write
  data (a dump write), correction (the cycle before a dump write, its only
  reader), slot (an incoming point or a slot that holds one, so it clears
  once after each point), schedule and sweep bookkeeping, the next pass's
  configuration, the pass registers (the first beat), the step and lane
  offsets (the NCO's start) and the bin offset (a write of the carrier's
  upper half, or the start).
- 2,432 flops, 433 of them on the free clock, against 2,758 and 1,454.

Top:

- 50 clock gates put 3,482 of the top's own 5,733 flops behind a gate, as
  the table below lists. Together with the queues' 20 gates of release 1.0,
  4,878 flops are gated.

================================= ====== =============================================== ==========
registers                         flops  gate opens on                                   open, %
================================= ====== =============================================== ==========
fitter register file, 16 pairs    512    a write of either half, or a FORCE step          0.2 to 0.8
front end, stages and peak        740    each stage's valid chain, a new peak             0.5 to 8.7
lanes 0 and 1                     394    a beat, or one in the last three cycles          36.6
divider                           217    busy, or a load                                  9.0
fitter results and settings       236    start, the Doppler steps, finish, SAVE_G         0.4 to 8.4
fitter table reads and bases      110    a table read or a delay load in the last cycle   8 to 22
operand latch, lane 1's total     80     the operand latch, lane 1's write                2.0 and 3.9
point registers of the slots      197    a sweep that has not returned its last point     18.9
sample buffer's read registers    256    a read of that macro in the last cycle           30 and 0.9
scheduler and code offsets        340    job load, fit update, decision, phase steps      0.1
code generator's preload          23     a preload step                                   0.2
replica generators                150    load, beat, pending or seeking                   32
queues' shared registers          227    an arrival, a free, bind or write, a word        under 0.1
================================= ====== =============================================== ==========

Not gated: the fitter's result delay line and operand stage (in use in
every cycle of a fit), the command arrival and sample writer registers,
whose enables are the ports' ready signals, the launch registers, and the
ring bridge on the 40 ns ``ring_clk``.

Every gate is a ``clock_gate`` with ``test_mode`` on its test enable, so every
gated register shifts with its chain. Gates over registers with a reset also
open while reset is held, because a simulation that starts in reset sees no
reset edge.

How the changes were checked: the locked testbench's 11 runs, the unit
benches, the four-state reset check and the latency probe pass on the new
RTL, and ``make lockstep-top`` runs the top beside the folded release 1.1 RTL
on the testbench's cases and random traffic and compares every port in
every cycle. During development a lockstep bench of the correlator alone
compared every port with release 1.1's correlator over 40,000 frames with
random configuration nibbles, sweeps, ring writes and resets, and found no
difference; that bench is not part of the repository.

Results
-------

The whole run run5 (runs/release-2.0.rst) built both levels from these
sources:

======================= ============ ============ =============== ===============
class, mW               correlator   correlator   top's own       top's own
                        folded-1     run5         folded-1        run5
======================= ============ ============ =============== ===============
clock tree              4.42         2.67         11.19           4.42
flops                   12.51        6.66         22.59           7.19
combinational           5.13         4.60         1.68            1.71
SRAMs                   0.75         0.75         1.62            1.62
whole level             22.81        14.68        37.09           14.95
======================= ============ ============ =============== ===============

The refiner with its four correlators draws 73.66 mW, against 128.33 mW
before and the goal of 110.0 mW. The correlator's taps still take 4.43 mW of
flops, since their accumulators load on every valid beat, and the top's
own clock tree keeps 4.26 mW, which was not broken down further. Neither the SRAM schedule (A, B) nor the return bus (D) was changed,
so the macros draw what they drew before.


Release 5.0
-----------

Every figure in this note was taken at 7.5 ns. The last ones at that period
are release 4.1's (run11): 74.27 mW for the whole refiner, with release
4.0's correlator at 14.69 mW (run9). From release 5.0 ``clk`` runs at
6.667 ns, and the goals of 20.5 mW for one correlator and 110.0 mW for the
whole refiner apply to the workload at that period. The workload keeps its
pace in cycles, so it does the same work in 11% less time. This note gives
no figure at 6.667 ns.
