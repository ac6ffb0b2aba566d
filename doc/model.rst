Yakima-CORR reference model
===========================

The reference model predicts every result word and every returned ring frame
of the refiner, bit for bit, from the beats, commands and ring frames that the
testbench applies. It is written in Python 3.11 with NumPy and lives in
``model/``. The fitter's arithmetic is imported from the fitter's own bit-exact
model (Yakima-CORR fitter), so the refiner model covers everything around it:
sample buffer, command queue, slots, code generator, carrier NCO, wipe-off,
taps, surface words and the ring registers.

=================== ==============================================================
module              contents
=================== ==============================================================
``codes``           tap count, Gold codes, replica start ``p = c + 94,116`` and preload bits
``correlator``      sample decoding, bin NCO, wipe-off table, taps and surfaces
``signal``          synthetic 2-bit I/Q blocks from a list of satellites
``ring``            frame encoding and the register map of nodes 0 to 4
``refiner``         cycle estimate of the ports, scheduler, fits and results
``cases``           the testbench runs, the case writer and ``--check``
=================== ==============================================================

Surfaces
--------

A pass's surface is computed in one matrix product per pass. The replica of
samples -23 to 8,191 is laid out as a 24 x 8,192 sign matrix, the rotated
samples of the four bins as eight columns, and the product is taken per 64-beat
window. Each window sum is wrapped to 14 bits, as the holding bank does, and the
16 windows are added and wrapped to 24 bits. No wrap occurs with 2-bit samples
(a window sum stays within 4,608), but the model applies both so that it follows
the hardware. A pass takes about 16 ms, so the 132 passes of the workload
model in about two seconds.

The preload needs no special case: the replica bits before sample 0 are the
same code continued backwards, which is what the configuration sends.
``correlator.reference_surface`` recomputes single points with a plain loop,
and ``--check`` compares four points of every case against it.

Scheduler and timing
--------------------

The model steps through the run in clk cycles counted from the end of the
first synchronized reset. It follows the bench's own rules for beats, pace,
stalls, waits and events, and the design's rules from the Yakima-CORR
interface and plan: frames of 1,024 cycles from cycle 8, slots A and B in
turn, jobs given to the slots alternately in list order, a reservation of
result space before a job's first pass, idle passes, and block release. A job
also waits while the frame before carries a pass of its channel. This can only
happen when the next block starts in the frame after the last pass of the one
before. The fit of a pass starts at the first beat of the next frame and takes the bin
enables, CONTROL, PIVOT and shape tables in force at that moment. Its update is
used by the decision for the job's next pass.

The exact cycle of many steps is the design's choice, so the model only
estimates them. Every case therefore runs under four timing variants, and
the expected files of all of them must be identical:

======================== ============================================= ===================================
quantity                 range                                         why it varies
======================== ============================================= ===================================
first beat taken         cycle 10 to 25                                bench start and reset synchronizers
ring frame at node 0     87 to 190 cycles                              bridge and handshake latency
bin enable to clk domain 40 to 160 cycles                              ring hops and synchronizer
block ready to start     20 to 650 cycles                              code seek for a new job
scheduler decision       frame cycle 896 to 959
slot of a block's start  any slot, or A first
job order in slots       fixed alternation, or next free slot
next block               frame after the last pass, or one frame later
======================== ============================================= ===================================

The model also rejects a case in which a command is taken within 500 cycles of
a block completion, a bin enable, CONTROL or PIVOT changes within 100 cycles of
a fit start, a STATUS read falls near a change of the fitter state, or a
clk-domain register is read during a reset. It also rejects an event that
starts more than two cycles after the beat it waits for, unless the event
before it waits for the same beat.

Cases
-----

Every run opens the stream at pace 220 and loads the shape tables through the
ring with the fitter disabled. CONTROL is then set to 0x4001 (fitter on,
multipath threshold 1/4), and the first block's commands follow.

Single, fit_off, two_jobs and multipath give the same results whichever frame
their first block completes in, so their block goes to pace 1 as soon as the
commands are taken. The load ends at a different frame phase under each
variant, and the four variants still give the same expected files.

The other runs place later events by frame and need the first completion at a
known phase. For them the beats taken at pace 220 are the clock. A ``wait``
event waits for the first beat taken after the last command under every
variant, and a ``pace 1`` event follows it. The model chooses that beat and the
length of the wait (under 219 cycles) so that the block completes at about
cycle 150 of a slot B frame. Slot A then starts the block's first job in the
next frame, under every variant. The ring run places the block after its clk
reset in the same way, in the frames that start after the reset. The slowest
variant takes 190 cycles for a ring frame, 1.8 times the nominal estimate,
while the RTL takes 59 to 75 cycles. These runs therefore stream their first
block 77,000 to 85,000 cycles into the run, where the load alone would allow
about 28,000.

=============== ============================================================================
run             contents
=============== ============================================================================
workload        16 channels, 16 PRNs, BPSK and BOC(1,1), two with an echo, 8 passes each;
                the next block at pace 130 with two more jobs; figure from beat 1,024 to
                word 32 (132,847 cycles in the model)
single          one job, one pass
reset_clk       two jobs, one lost in mid-pass by a 40-cycle reset, a command lost with
                it, and two jobs after the reset with a command and a beat waiting at
                the first cycle after it
reset_ring      one job of six passes; bin 3 off, SHAPE_ADDR set and a read in flight
                when the ring is reset in a frame that starts no fit, then every reset
                value read back; a node 4 read met by a one-cycle ring reset 24 cycles
                after its fifth byte
backpressure    16 one-pass jobs and a 17th command that waits for a queue entry,
                result_ready low for about 17,000 cycles; a second round of 16 one-pass
                jobs for block 2, two with a code error of 0.8 chip or more and two about
                360 Hz off; one three-pass job for block 3 on channel 15, the last job of
                slot B in block 2
scheduler       a block with no job, one job alone, three jobs of 3, 1 and 2 passes, a
                command for the next block while the channel's job still waits, and two
                commands for one channel in one block
ring            every register of every node, CONTROL and PIVOT writes, a shape write
                refused while the fitter is enabled, a shape write done while it is
                stopped, one refused by a reset that starts while node 0 holds it,
                unknown addresses, frames to nodes 5 and 7
multipath       direct path at 135 degrees alone, direct path with an echo at 90 degrees
                and half a chip, and a BOC(1,1) job
two_jobs        a strong and a weak job back to back, different PRN and Doppler
bins            bin 2 disabled for the third and fourth fits of a six-pass job, each
                change reaching the clk domain 100 to 260 cycles into a fit
fit_off         the fitter disabled, one command with the chip field at 1,023
fit_limits      a weak satellite on channels 0 to 7, whose fits all have block exponent 0,
                and a satellite with an antiphase echo on channels 8 and 9, whose fitted
                amplitudes round onto the limits of their 12 bits; the writer checks
                both corners on the model (``fit_limits_corners``)
multipath_off   four one-pass jobs on the ``multipath`` case's echo at multipath
                thresholds of 0, 1/4, 1/4 and 0; the writer checks the thresholds and
                the write on the model (``multipath_off_corners``)
=============== ============================================================================

``multipath_off`` came with release 4.1's patch, and from release 5.0 the
model and the writer hold it with the other runs. Its four one-pass jobs
take the ``multipath`` case's strong echo and are fitted at multipath
thresholds of 0, 1/4, 1/4 and 0, with the second write of 0 landing 322 to
425 cycles into the third fit. The writer checks on the model that the
thresholds and the write fall as planned and that 1/4 would flag every fit's
echo. The model gives the flags 0, 1, 1 and 0. Under release 4.1's patch the
twelve other cases and the fitter's vectors came out of the model unchanged.

The model counts ``clk`` cycles and names no period, so the cases of
release 5.0 are those of release 4.1 with ``multipath_off`` added. At
6.667 ns a ring cycle takes 6 ``clk`` cycles against about 5.3 at 7.5 ns, so
the ring's steps take more cycles than before. The cases are written so that
their expected files do not depend on such counts (section "Scheduler and
timing").

The second round of ``backpressure`` needs all 16 queue entries, so its commands wait
until every earlier job has started. Block 2 streams at pace 4 from the release of
block 0, and a wait and ``pace 1`` at beat 2,748 make it complete at cycle 150 of a
slot B frame, as the first block does in the other runs. Slot A then takes the first
of its 16 one-pass jobs under every variant, so their results come in list order.
Slot B's idle passes in block 3 carry channel 15, which is also the channel that the
fitter sweeps in those frames.

Where several jobs share a block, their pass counts are chosen so that the
order of results is the same whichever slot starts first and however the slots
pick their next job. The workload is the exception, because its 16 jobs have
eight passes each. Its order holds for any design that meets the epoch figure,
since a later first pass would also push the figure past 133,333 cycles.

Satellites are synthesized as complex baseband at 8.192 MS/s with the code
phase, Doppler, carrier phase, amplitude and echoes of each run, plus unit
Gaussian noise from a fixed seed. Each component is quantized to magnitude 3
above one sigma. Code Doppler is neglected, as in the hardware. Commands carry
the true code phase at the block's first sample with an error of up to 0.4 chip,
and the true Doppler with an error of tens of hertz.

Shape tables
~~~~~~~~~~~~

A fit reads entries 64 to 192 of both tables, the +-8 taps around each delay
(Yakima-CORR fitter, section "Arithmetic"). It keeps ``z(t)`` in entries 0 to 23,
which it writes before it reads them. The runs therefore load entries 64 to 192
of each table and no others. A table takes one SHAPE_ADDR write and then one
SHAPE_HI write for each entry. SHAPE_LO keeps its value, so it is only written
when the BPSK half changes. That happens for every value word, but only three
times in the slope table, where the BPSK slope is constant on each side of the
peak. The load takes 392 ring frames, against 1,026 for both full tables.

The model treats the other entries as unknown. Each variant starts with its own
random word in every entry of both tables, and the load then writes entries 64
to 192 through the model's ring. A fit that read any other entry would see
different words under different variants, and the case would fail as
depending on timing. With entry 64, and then entry 192, left out of the load,
every run with a fit failed in this way.

The fitter's passes also read entries outside 64 to 192 and mask those taps.
Only the x operand of a lane is masked, so in the four-state simulator an
unloaded entry (X) still turns the sum to X, and the runs fail there. Two-state
simulation is not affected. The first 11 runs passed in Verilator with the
memories filled with ones or with random words; ``fit_limits`` was not run so.

Assumptions
-----------

The cases depend on these readings, which the interface leaves open:

- A new job starts with echo delay 0 and no echo.
- A refused frame comes back with status bit 0 clear (0x02 or 0x04).
- A correlator node answers an unknown address with status 0x09, and a read of
  it returns 0. Unknown addresses of node 0 are not used.
- A shape write that a reset meets while node 0 holds it returns 0x04. The run
  writes the entry's own value, so the table is the same whether the write
  was done or not.
- A frame in flight at a ring reset is listed before the cut, so the bench
  accepts it whether or not it returns.

Use
---

``python3 -m model.cases`` writes every folder under ``tests/cases/`` in about
8 seconds, and ``python3 -m model.cases --check`` (``make check-cases``)
recomputes them and exits with 1 on any difference, missing or extra file, or
surface mismatch. Both fail when ``fit_limits`` misses one of its corners. Both
take run names to limit the work. A changed word in
``tests/cases/fit_limits/results.txt`` made ``--check`` print ``differs`` and
exit with 1, and a command error of 0.199 in place of 0.198 for channel 8 made
the writer stop with ``fit_limits misses its corner``. ``model.cases.pass_records(name)`` returns the
surface, fitter inputs, CONTROL and fit outputs of every pass of a run.
