Yakima-CORR testbench
=====================

The testbench ``refiner_tb`` (``tb/refiner_tb.sv``) instantiates the refiner
once, as ``dut``, and sees it only through its ports. It drives the samples,
commands, result back-pressure, resets and ring frames from a case folder that
the reference model writes, compares every result word and returned ring frame
with the model's, and checks the port rules of the Yakima-CORR interface
document on its own. It was written from the Yakima-CORR interface and plan
documents alone, and of the RTL only the port list was read.

A run is chosen by ``+test=<name>`` and reads ``tests/cases/<name>/``, or
``<folder>/<name>/`` when ``+cases=<folder>/`` is given. It passes when its last
line is ``BENCH PASS``. Any mismatch prints ``BENCH FAIL <reason>``,
raises ``$error`` and ends the run. A missing or unreadable case file, a line that
does not parse, and a watchdog expiry fail the run in the same way.

The bench builds in Verilator 5 (``--binary --timing``) and in the four-state
simulator, and runs from the project root. It uses no DPI, writes no file and
overrides no parameter.

Clocks and start-up
-------------------

``clk`` runs at the period given by ``+period_ns``. Sign-off passes the
design's period, which is 6.667 ns from release 5.0, and without the plusarg
the bench runs at 7.5 ns. The bench rounds the period to whole picoseconds,
its time precision, and fails the run if that moves it by more than 1%.
``clk`` is then low for half the period rounded down and high for the rest,
so at 6.667 ns it is low for 3.333 ns and high for 3.334 ns, and every period
is exact. Up to release 5.0 each half was rounded on its own to 3.334 ns, and
the period was 6.668 ns.

``ring_clk`` runs at 40 ns, with its first rising edge at 20.6 ns. At 7.5 ns
its edges lie 0.6, 1.85 or 3.1 ns after an edge of ``clk``, so the two clocks
never switch together. At 6.667 ns they do. Six ``clk`` periods are
40.002 ns, so each rising edge of ``ring_clk`` comes 2 ps earlier against the
edges of ``clk`` than the one before, and one falls exactly on a rising edge
of ``clk`` every 6,667 ring cycles (40,000 ``clk`` cycles, 266.68 us). The
first is at 212.0206 us, so every run longer than about 31,800 ``clk`` cycles
meets at least one, and ``workload`` meets five. No phase of ``ring_clk``
avoids them, because 6,667 and 40,000 have no common factor.

Edges that meet are race-free:

- The bench drives every input with a nonblocking assignment at a rising edge
  of the input's own clock, and reads every output at an edge of the output's
  own clock, before any register of the design has changed.
- The two clock threads of the bench hand their requests and answers to each
  other (frames and ring resets posted, frames sent, ring resets done, the
  ring's start and its last expected frame) with nonblocking assignments too.
  At a shared edge each thread therefore reads the other's values from before
  the edge, whichever of the two runs first.
- The RTL writes its registers with nonblocking assignments (Verilator's lint
  finds no blocking assignment in a clocked process), and every crossing
  between the two domains passes a two-stage synchronizer or carries data that
  is held while a synchronized request or acknowledge is high. At a shared edge
  the simulated synchronizer takes the old value, as if the change had come
  just after the edge.

In silicon such a crossing can resolve either way, which moves it by one
cycle. The model's timing variants differ by far more than that in their ring
and bin enable delays, and ``model/cases.py`` writes a case only when all of
them give the same words and frames, so the expected files hold either way.

Both resets start high, so that the first assertion is a real edge. ``rst_n`` is
driven low at the first ``clk`` edge for 8 cycles, and ``ring_rst_n`` low at the
first ``ring_clk`` edge for 4 ring cycles. The sample and event threads start at
the first ``clk`` edge after both are released. ``scan_en``, ``test_mode`` and
``scan_in`` are 0 throughout.

The bench works in threads, all driven from rising clock edges:

- The sample thread offers the beats of ``beats.hex`` in order.
- The event thread takes the lines of ``events.txt`` in order.
- The result monitor checks each word taken on the result port.
- The ring driver sends frames on ``ring_in``, and the ring monitor checks the bytes
  on ``ring_out``.

At every edge the bench first records the handshakes of that edge (valid and
ready both 1), then advances the event thread, and then drives the inputs for
the next cycle. Inputs change only just after a rising edge of their clock.

Runs
----

There are 12 runs. The model chooses the stimulus of each, and the table gives
what each one is meant to cover.

================ ======================================================================
run              covers
================ ======================================================================
``workload``     16 channels of 8 passes on one block, with beats at the real sample
                 rate, for the throughput figure
``single``       one command and its two result words, the basic path
``reset_clk``    ``rst_n`` during passes: jobs lost, CONTROL and PIVOT back to reset,
                 shapes kept, ring frames answered with status 0x01 throughout
``reset_ring``   ``ring_rst_n`` during passes and frames: frames lost, bin enables back
                 to 1, passes running on, and a one-cycle ring reset while a frame
                 passes the correlators' nodes
``backpressure`` result stalls long enough to fill the result queue, idle passes,
                 ``sample_ready`` falling with both blocks held, a second round of 16
                 jobs that needs every queue entry, first peaks far from the middle taps,
                 and idle passes that carry the channel being fitted
``scheduler``    a full command queue, replacement of a waiting job, commands for a
                 completed block
``ring``         reads and writes on every node, refusals (busy, in reset, no such
                 register), frames for missing nodes
``multipath``    an echo above the threshold, the multipath and direct flags, PIVOT
``two_jobs``     two jobs on slots A and B with different pass counts
``bins``         Doppler bins disabled and enabled through the correlators' CONTROL, each
                 change arriving while a fit runs
``fit_off``      the shape tables loaded and two fits run, then the fitter disabled
                 before both jobs' last fits (fitted flag 0, exponent 0)
``fit_limits``   fits with block exponent 0, which read the surface words down to their
                 least significant bit, and fitted amplitudes that round onto the limits
                 of their 12 bits (see below)
================ ======================================================================

The case ``multipath_off`` came with release 4.1's patch and is in
``tests/cases/`` from release 5.0: four one-pass jobs on a strong echo,
fitted at multipath thresholds of 0, 1/4, 1/4 and 0. The second write of 0
lands during the third fit, so that fit keeps 1/4. The flags expected are 0,
1, 1 and 0, where release 4.0 gives 1 in every fit. The locked testbench
already has the twelve runs that sign-off allows a bench, so the case is not
a thirteenth run. The top's sign-off configuration runs it as an extra bench
of the top (``[[extra_bench]]``). ``make case-gates`` runs it in sign-off's
gate simulation on the synthesized and the final netlist, through a design
whose bench holds the case alone (``design_variant=_case``), and shows a copy
that expects the flag set in the first result failing on the final netlist.

Release 5.1 adds two cases, which the extra bench runs after ``multipath_off``:

- ``full_tables`` loads both shape tables in every entry, 0 to 255, before its
  first command, where the other runs load entries 64 to 192 only. It then
  fits three jobs on one block: a BPSK satellite, a BPSK satellite with an
  echo 0.45 chip behind its direct path (two passes), and a BOC(1,1)
  satellite. It takes about 133,000 ``clk`` cycles, and is meant for the
  four-state simulator (see "Four-state runs"). ``model/cases.py`` checks on the
  model that every entry of both tables is written before the first command
  and that a fit runs (``full_tables_corners()``).
- ``reset_ring_out`` streams no samples. It sends three reads of node 4, and
  asserts ``ring_rst_n`` for one ring cycle 40, 52 and 64 ``clk`` cycles after
  each read has been taken, while the read's bytes come out on ``ring_out``.
  At 6.667 ns the three resets hide the first, third and fifth byte of their
  frame. At 7.5 ns the first two hide the second and fourth byte, and the third
  comes after its frame has passed. Two more reads end the run, which takes
  about 1,700 ``clk`` cycles. No other run asserts ``ring_rst_n`` while a byte
  is on ``ring_out``.

At 7.5 ns the real sample rate (8.192 MS/s, one beat in 976.6 ns) is one beat every
130.2 cycles, so ``pace 130`` is the nearest pace. The workload keeps that pace
at 6.667 ns, where the real rate would be one beat every 146.5 cycles, so the
workload streams about 13% faster than real time and its epoch shows the grade
serving a 133 MHz clock.

The 12 runs take about 1,080,000 ``clk`` cycles together, from 32,000 for ``single`` to
219,000 for ``workload``. In the sign-off's bench check they took 20.5 s of
Verilator time together (``fit_limits`` 1.4 s), within the bench's 40 s.

Case format
-----------

The reference model writes one folder per run, ``tests/cases/<test>/``, where
``<test>`` is the value of ``+test``. The format is fixed. Every file begins with a
comment line saying that it is generated by ``model/cases.py`` and must not be
edited. Blank lines are allowed anywhere.

``beats.hex``
   The sample beats in stream order, one per line as 8 hex digits
   (``sample_data[31:0]``). Comment lines begin with ``//``. At most 4,096 beats.

``events.txt``
   One event per line, ``<beat> <kind> <arg>``, with comment lines beginning with
   ``#``. An event starts once at least ``<beat>`` beats (decimal) have been
   accepted since the start of the run, and once the previous event has
   completed. The last event must be ``end``. The kinds are given in the table below.

``results.txt``
   The expected result words in order, one per line as 16 hex digits, and a line
   ``cut`` for each ``reset`` event. Comment lines begin with ``#``.

``ring.txt``
   The expected frames on ``ring_out`` in order, one per line as 10 hex digits
   (byte 0 first), and a line ``cut`` for each ``ring_reset`` event. Comment lines
   begin with ``#``. The file is needed in every run, and may hold no frame.

``figure.txt``
   Needed by the workload run only. Two lines, ``start_beat <n>`` and
   ``end_word <k>``.

================ ====================== ============================================================
kind             argument               action
================ ====================== ============================================================
``cmd``          16 hex digits          offer this command, complete when it is taken
``pace``         n, 1 or more           offer a new beat at most once every n cycles
``stall``        n                      hold ``result_ready`` low for the next n cycles
``wait``         n                      let n ``clk`` cycles pass
``ring``         10 hex digits          send this frame, byte 0 first, complete when all five bytes are taken
``reset``        n, 1 or more           drive ``rst_n`` low for n ``clk`` cycles, complete when it is high again
``ring_reset``   n, 1 or more           drive ``ring_rst_n`` low for n ``ring_clk`` cycles, complete when high again
``stop``         0                      offer no further beat
``end``          0                      wait for every expected word and frame, then finish
================ ====================== ============================================================

The pace is 1 (a beat every cycle) until the first ``pace`` event. With pace n, a
beat taken at edge t is followed by the next offer in the cycle after edge
t + n - 1, so beats are taken n edges apart at the fastest. A beat that is already
offered stays offered until it is taken, also across a ``reset`` or a ``stop``, and
only a beat that is taken counts as accepted. A stall that arrives during another
stall extends it to the later end.

An event that starts at edge t drives its inputs from the cycle after t. A ``cmd``
event whose beat count is reached by the beat taken at edge t is therefore taken
at edge t + 1 at the earliest, which with pace 1 is also the edge of beat
number ``<beat> + 1``. The interface does not say which block takes a command that
is taken in the same cycle as the last beat of a block, so a case should keep its
commands a few beats clear of every 1,024th beat. Events that complete at once
(``pace``, ``stall`` and ``stop``) take effect at the edge where they start, so
several of them can run at one edge.

A ``ring`` frame is handed to the ring driver, which offers the bytes on
consecutive ``ring_clk`` cycles while ``ring_in_ready`` is 1. A ``ring_reset``
asserts ``ring_rst_n`` at the next ``ring_clk`` edge.

Cuts
~~~~

Each ``reset`` event moves the result monitor to the next section of
``results.txt``. Words taken before ``rst_n`` falls must form a prefix of the
section before the cut, since the reset may discard the rest, and so on for each
later section. The last section must arrive whole. The number of cuts must equal
the number of ``reset`` events.

``ring.txt`` is cut in the same way at each ``ring_reset``. The ring monitor groups
the bytes on ``ring_out`` in fives from the end of the ring reset, and drops a
partial frame that was cut by the reset.

End of a run
~~~~~~~~~~~~

After the ``end`` event the bench waits until the last section of both files has
arrived whole, and then for 1,200 more ``clk`` cycles. A word or frame in that time
is one more than expected and fails the run. The run then prints its figure, if it
has one, and ``BENCH PASS``.

Throughput figure
-----------------

The workload run prints ``FIGURE epoch_cycles <N>``, where N is the ``clk`` cycle in
which result word ``end_word`` (counted from 1) is taken minus the cycle in which
beat ``start_beat`` (counted from 1) is taken. The sign-off takes it as
``bench_epoch_cycles``, whose limit is 133,333 cycles. That is 1 ms at 7.5 ns, and
the limit stays at 6.667 ns so that the 150 MHz grade still serves a 133 MHz
clock. Any other run that has a ``figure.txt`` prints the figure too.

Checks at the ports
-------------------

These checks hold in every run, independent of the expected files. Sampled
values are those just before a rising edge of the port's clock.

=================== =====================================================================================
check               rule
=================== =====================================================================================
``clk`` reset       at every edge where ``rst_n`` is low, ``sample_ready``, ``command_ready`` and
                    ``result_valid`` are 0
reset release       with E0 the last edge at which ``rst_n`` is low, ``sample_ready`` and
                    ``command_ready`` are 0 at edges E1, E2 and E3, and both are 1 at E4
result hold         if ``result_valid`` is 1 and ``result_ready`` 0 at an edge, ``result_valid`` and
                    ``result_data`` are unchanged at the next edge, unless ``rst_n`` is low there
word order          word bit 4 is 0, 1, 0, 1 ... from the start and after each reset
job pairing         word 1 carries the channel of the word 0 before it
reserved bits       bits 63:58 of word 0 and bits 7:5 of word 1 are 0
result flags        multipath or direct only with fitted, and never both
block exponent      0 unless fitted, and never above 12
ring reset          at every ``ring_clk`` edge where ``ring_rst_n`` is low, ``ring_in_ready`` and
                    ``ring_out_valid`` are 0
ring release        with R0 the last ``ring_clk`` edge at which ``ring_rst_n`` is low, ``ring_in_ready`` is 0
                    at edges R1, R2 and R3, and 1 at R4
node 0 holding      ``ring_in_ready`` is 0 at the edge after the one that took the fifth byte of a frame
frame bytes         the five bytes of a returned frame arrive on consecutive ``ring_clk`` edges
returned frames     every returned frame was sent and not lost to a ring reset, in order, with header
                    and address unchanged and status bits 7:4 at 0
missing node        a frame for node 5, 6 or 7 returns unchanged
status              a frame for node 0 to 4 returns with some status bit 3:0 set, and never with
                    bit 0 together with bit 1 or 2
write data          a write returns its data bytes unchanged
known reads         an executed ID read returns the node number, and an executed SHAPE_HI read returns 0
X and Z             once the first reset has acted, ``sample_ready``, ``command_ready``,
                    ``result_valid``, ``ring_in_ready`` and ``ring_out_valid`` are never X or Z,
                    nor ``result_data`` or ``ring_out_data`` while their valid is 1
=================== =====================================================================================

The reset release rule follows from the two-stage synchronizer. ``rst_n`` rises
just after E0, the synchronized reset ends at E2, the readies stay 0 in the
first cycle after that and rise in the second, so they are first seen as 1 at E4.
The domain is empty after a reset, so both readies must rise then. The ring
release rule follows in the same way from the ring domain's synchronizer,
because node 0 holds no frame after a ring reset.

The X and Z checks only act in the four-state simulator, because Verilator has
two states.

Four-state runs
---------------

``make bench-four-state`` runs the bench on the RTL in the four-state
simulator, from X, for the runs in ``FOUR_STATE_RUNS`` (by default all 15
runs of the bench and the extra bench), with its output in
``build/four_state``. It prints one line for each run and fails if a run fails
that should pass. The 15 runs take about 22 s.

The shape tables start unknown, and a fit multiplies the entries outside 64 to
192 that it reads by zero. In four states the product of zero and an unknown
word stays unknown, so a run that loads only entries 64 to 192 fails with
result bits 7:4 unknown. ``single`` and ``backpressure`` are listed as known
misses of this kind, and from release 5.1 the other runs that fit too (see
below). The target reports each as an expected failure, and fails if one of
them passes or fails in another way. ``full_tables`` loads both
tables in full and passes with no unknown result bit, which shows that no other
unknown value reaches the result port. A copy of it that loads entries 64 to
192 only, and expects the same words, fails with bits 7:4 unknown.

The other ten runs of the bench and ``multipath_off`` fail in the four-state
simulator too, all but ``fit_off`` with bits 7:4 unknown, and are listed as
known misses with ``single`` and ``backpressure``. ``fit_off`` fails on a
wrong code phase in its first result word 1 (``...8a4401`` for ``...9a4001``),
so an unknown table word can also turn into a wrong known value in four
states, where a branch on an unknown condition takes one arm. Sign-off's gate
simulation, which starts the memories from three random fills and from all
ones, passes every run on both netlists, so no definite content of the
unwritten entries changes a result. Copies of these runs and of ``backpressure`` that
load both tables in full pass, apart from ``multipath`` and ``two_jobs``, which
the model can't write that way (the longer load brings their commands too close
to the end of the block, as for ``single``). ``reset_ring_out`` passes.

Watchdog
--------

Every run has a limit in ``clk`` cycles, counted from time 0 and derived from the
case when it is loaded. The limit is generous, because it only has to catch a
hang.

=============================== ==============================================
part                            cycles
=============================== ==============================================
base                            20,000
every block of beats started    4,096
beats                           number of beats x the largest pace
each ``cmd``                    2,048 x (passes + 1), passes from bits 12:10
each ``stall`` n                n + 2,048
each ``wait`` n                 n
each ``reset`` n                n + 16
each ``ring`` frame             64 ring cycles
each ``ring_reset`` n           n + 4 ring cycles
=============================== ==============================================

A ring cycle counts as ceil(40 ns / clk period) ``clk`` cycles, which is 6 at
both 7.5 and 6.667 ns. A job's passes take two frames each, because the slots
A and B take alternate frames, and a stall can hold a job in idle passes for
up to two frames after it ends. On expiry
the run prints the event it was in, the beats taken and the words and frames
received.

The fit_limits run
------------------

``fit_limits`` streams one block with two satellites and runs ten one-pass jobs on
it. ``model/cases.py`` writes it like every other run (``fit_limits()`` there).

- Channels 0 to 7 follow a satellite so weak that every surface word stays within
  11 bits, so each of their fits has block exponent 0 and reads the surface words
  down to their least significant bit. The signal lies in bin 0 or 1.
- Channels 8 and 9 follow a satellite with an echo in antiphase 0.4 chip behind
  the direct path, which gives fitted amplitudes larger than the surface.
  Channel 8's ``a1_re`` lies between 2047.5 and 2048 before rounding and
  saturates to 2047 only because it rounds up. Channel 9's ``a2_re`` lies between
  -2048.5 and -2048 and rounds up onto -2048 without saturating.

No other run reaches either corner. Every fitted pass of the other runs has an
exponent of 1 or more, and none of their amplitudes saturates or rounds onto a
limit. The command errors of channels 8 and 9 were chosen on the model, and a
small change of the model or the signal can move the amplitudes off their
corners. ``python3 -m model.cases`` therefore checks on the model, when it writes
the case and with ``--check``, that every fit of channels 0 to 7 has exponent 0
and that both amplitudes still reach their corners, and fails otherwise
(``fit_limits_corners()``).

The run streams its block at pace 220 while the shape tables load, as the other
runs do, and takes about 90,000 ``clk`` cycles.

The locked testbench passes ``fit_limits`` on the RTL of commit aa2e2db, the
sources of release 1.1 with its patch folded in (``make bench-reference``, which
runs ``scripts/reference_bench.sh``), so the run tests release 1.1's function
and not only the present implementation.

Benches of the top's rules
--------------------------

Five benches in ``tests/unit/top_rules`` check rules that the locked bench
can't reach at the ports in its twelve runs. ``make units`` runs them, and each
fails on release 5.1's RTL (``TOP_RULES_RTL`` names another RTL folder).

================ ======================================================================
bench            what it checks
================ ======================================================================
reset_hold       ``clk`` resets of 1 to 300 cycles swept from the fifth byte of a held
                 CONTROL, PIVOT or SHAPE_HI write to past its status byte, fitter enabled
                 and disabled: status bit 2 for a reset that starts two ``ring_clk``
                 cycles or more before node 0 sends the status byte (the interface
                 promises it only for more than two), and an effect
                 that agrees with the status (registers read back, SHAPE_ADDR, every
                 table entry)
shape_hold       the kit's 256x32 model with its timing checks in the four-state
                 simulator and a 1.5 ns delay on its inputs: ``rst_n`` falls at several
                 times inside z stores and a shape write, no check fires and no entry
                 outside 0 to 23 changes
first_frame      one-pass jobs 0, 8, 200, 500 and 511 chips from the slot's last phase,
                 on blocks complete at frame cycles 0 to 1,000: the next frame up to
                 cycle 898, one frame later after it, whatever the distance
stopped_shapes   shape writes and STATUS reads with the fifth byte at every cycle from
                 40 before to 16 after a frame start, with unfitted passes running
epoch            16 blocks at 8.192 MS/s with the fitter on, completions spread over the
                 frame and at 897 to 905: every block's last result word within 133,333
                 cycles of its last beat, and its first pass in the frame that cycle 898
                 gives
================ ======================================================================

A sixth bench, ``tests/unit/code_generator``, drives the code generator as the
scheduler does through 188 seeks in both directions (0 to 16 chips back, 1 to
1,022 ahead, across the wrap), and compares every preload bit and every beat of
80 passes with the reference model's codes. Each seek must end within 32 cycles.
Release 5.1's generator fails the bound (515 cycles for 511 chips).

Survivors of the top's mutant check
-----------------------------------

With ``fit_limits`` the sign-off's mutant check of the top (its own draw of 30
mutants over all modules and 20 in control logic) leaves four survivors.
``fit_limits`` catches two mutants that the other 11 runs miss: bit 0 of a surface
read register stuck at 1 (channels 0 to 7) and the inverted rounding term of the
12-bit overflow test in ``fitter_rounder.sv`` (channels 8 and 9).

- All, 0: ``surface_control.sv`` line 248, bit 0 of ``correction_q`` stuck at 0
  (``u_correlator_3``). Every sample level and every wiped-off product is odd, so
  each window sum of 512 of them is even and the bit is always 0. This rests on an
  argument, not a proof.
- All, 22: ``sync_bit.sv`` line 13, ``enable_sync.stage_first`` never reset
  (``u_correlator_3``). The first stage follows the bin enable in reset too, so it
  differs only in the first cycle after the reset, 8 cycles before any first beat.
  This rests on an argument and on a scratch probe that saw no port change, not on
  a proof.
- All, 23: ``refiner.sv`` line 590, ``ring_out_valid`` never reset. It stays 1 from
  the assertion of ``ring_rst_n`` to the next ``ring_clk`` edge. The release 5.0
  ring monitor read ``ring_out`` only while ``ring_rst_n`` was high, so no case
  could show it. From release 5.1 it is caught (see below).
- Control, 102: ``correlator.sv`` line 204, ``nibble == 5'(2 + k)`` stuck at 1 for
  nibble 3 (``u_correlator_0``). The carrier bits 7:4 then take the nibble of frame
  cycle 991, which is 0 like the right value. This rests on an argument, not a
  proof.

From release 5.1 the ring monitor also checks that ``ring_out_valid`` is 0 at
every ``ring_clk`` edge where ``ring_rst_n`` is low. In the twelve runs no ring
reset is asserted while a byte is on ``ring_out``, so survivor 23 still passes
them from a start at 0. ``reset_ring_out`` asserts it in the middle of frames,
and a copy of the RTL without the reset of ``ring_out_valid`` fails it at
6.667 and 7.5 ns with ``ring_out_valid 1 while ring_rst_n is low``, as does a
copy that holds ``ring_out_valid`` through the reset. From a start at 1 the
copy already fails every run at the first ring reset.

The mutant check counts the extra bench, except in a release run. At a release
survivor 23 is therefore caught only if the check starts the registers at 1.

Mutants that no port test can catch
-----------------------------------

The sign-off's mutant check runs this bench in Verilator, in two states, and has
started every register at 0 in one check and at 1 in another. These survivors
change no port in any run that the ports allow:

- ``fitter.sv``, ``operand`` never reset: it reloads the idle issue word at
  every edge, also in reset, and the lanes ignore an operand without its beat or latch
  bit.
- ``correlator.sv``, ``nibble == 5'(2 + k)`` stuck at 0 (nibble 2, carrier bits 3:0,
  never loaded): those bits are 0 in every carrier word ``d x 2^8``, so the mutant
  survives from a start at 0 and is caught by ``single`` from a start at 1.
- The same condition stuck at 1 for nibble 3 (carrier bits 7:4) in ``u_correlator_0``:
  the bits then take the nibble of frame cycle 991, which is 0 like the right value.
- ``sync_bit.sv``, ``enable_sync.stage_first`` never reset: it follows the bin enable
  in reset too, so it differs only in the first cycle after the reset, 8 cycles before
  any first beat.
- ``reset_sync.sv``, the correlator's ``clk_reset.stage_first`` stuck at 1: the
  correlator leaves reset one cycle early, and the top's first frame starts 8 cycles
  after its own release.
- ``clock_gate.sv``, the accumulators' gate forced open (``SCE`` inverted): with
  neither ``valid_sum`` nor ``window_turn`` set the accumulators add 0, so only power
  changes.
- ``surface_control.sv``, ``sweep_pending`` never reset: the frame counter reads 0 in
  reset, so every edge is a window boundary without a strobe and clears it.
- ``tap_array.sv``, ``valid_sum`` never reset: it clears at the first edge from
  ``valid_now``, and its one extra add is dropped at the window turn a few cycles
  after the reset.
- ``surface_control.sv``, bit 0 of ``correction_i`` or ``correction_q`` stuck at 0:
  every sample level is odd, and so is every wiped-off product, so each window sum of
  512 samples is even and that bit is always 0.
- ``tap_array.sv``, ``window_start_now`` never reset: it clears at the first edge from
  ``window_start`` and drives only ``window_turn``, which is reset itself.
