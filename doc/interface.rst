Yakima-CORR interface
=====================

The refiner (``refiner``) receives 4-bit complex samples and tracking commands
on valid/ready ports of the main clock ``clk``, and returns one result for every
accepted command that a later one does not replace, on a third valid/ready port. A register ring on its own clock
``ring_clk`` configures it and loads the correlation shapes. Everything that a
testbench needs to check the ports is given here. The processing itself is
described in the plan (Yakima-CORR plan, sections "Data flow" and "Fitter").

Ports of the refiner
--------------------

All ports lie on the west edge. Inputs are sampled and outputs are driven by
registers on the rising edge of their clock.

============================ ===== ========== ===============================================
port                         dir   clock      meaning
============================ ===== ========== ===============================================
``clk``                      in               main clock, 6.667 ns (7.5 ns up to release 4.1)
``rst_n``                    in    async      reset of the ``clk`` domain, active low
``sample_valid``             in    ``clk``    a beat of eight samples is offered
``sample_ready``             out   ``clk``    the beat is taken when valid and ready are 1
``sample_data[31:0]``        in    ``clk``    eight samples, sample 0 (oldest) in bits 3:0
``command_valid``            in    ``clk``    a tracking command is offered
``command_ready``            out   ``clk``    the command is taken when valid and ready are 1
``command_data[63:0]``       in    ``clk``    the command, see "Commands"
``result_valid``             out   ``clk``    a result word is offered
``result_ready``             in    ``clk``    the word is taken when valid and ready are 1
``result_data[63:0]``        out   ``clk``    the result word, see "Results"
``ring_clk``                 in               ring clock, 40 ns, asynchronous to ``clk``
``ring_rst_n``               in    async      reset of the ``ring_clk`` domain, active low
``ring_in_valid``            in    ring_clk   a ring byte is offered
``ring_in_ready``            out   ring_clk   the byte is taken when valid and ready are 1
``ring_in_data[7:0]``        in    ring_clk   the ring byte
``ring_out_valid``           out   ring_clk   a returning ring byte; it is never held back
``ring_out_data[7:0]``       out   ring_clk   the returning ring byte
``scan_en``                  in    static     scan shift enable, 0 in functional mode
``test_mode``                in    static     1 in scan modes: reset synchronizers and clock gates bypassed
``scan_in[19:0]``            in    ``clk``    scan chain inputs (lanes 0 to 15 run through the correlators)
``scan_out[19:0]``           out   ``clk``    scan chain outputs
============================ ===== ========== ===============================================

In functional mode ``scan_en`` and ``test_mode`` are 0. The scan ports have no
function until scan insertion, and the RTL drives ``scan_out`` low.

Samples
-------

A sample is two 2-bit sign-magnitude values, I in bits 1:0 and Q in bits 3:2
of its nibble. Bit 1 (bit 3) is the sign, bit 0 (bit 2) the magnitude:

======= =======
code    value
======= =======
``00``  +1
``01``  +3
``10``  -1
``11``  -3
======= =======

Two consecutive beats make one 64-bit buffer word, the even beat in bits 31:0.
A block is 1,024 beats (8,192 samples, 1 ms at 8.192 MS/s). The buffer holds two
blocks. A block is complete when its 1,024th beat is taken.

``sample_ready`` is 0 while the ``clk`` domain is in reset and in the first cycle
after its synchronized reset ends. After that it is 0 only while both blocks
hold data that is complete and not yet replayed to the end, or one is complete
and the other is being filled and full. The beat stream has no other
structure: beats that arrive while a block is being filled simply continue it.
A block that completes while no job is waiting for it is released at once, and
its samples are never replayed.

Commands
--------

=========== ====== ==============================================================
bits        field  meaning
=========== ====== ==============================================================
3:0         chan   tracking channel, 0 to 15
8:4         prn    PRN number minus 1 (Gold code of GPS C/A PRN 1 to 32)
9           boc    0: BPSK, 1: BOC(1,1) square subcarrier on the same Gold code
12:10       passes number of passes minus 1 (1 to 8 passes)
15:13       --     reserved, ignored
41:16       code   code phase at the block's first sample: chip 41:32 (0 to 1,022), fraction 31:16
61:42       dopp   carrier Doppler, two's complement, 1 LSB = 1/2.048 Hz (2^8 carrier NCO steps)
63:62       --     reserved, ignored
=========== ====== ==============================================================

A chip field of 1,023 is taken as chip 0. Memory and Weil codes are not
supported.

A command becomes a job for the next block that completes after the command is
taken. A command that is taken while a job of the same channel waits for that
same future block replaces it, keeping its place in the order. A command taken
on the edge that takes a block's 1,024th beat joins the next block, and a
waiting job of its channel stays with the block that completes. Both give a
result. A job that belongs to a block that has already completed is never
replaced or removed by a later command, so each accepted command gives exactly
one result, except where a later command replaces it or a reset discards it.

The queue holds 16 jobs, waiting and not yet started, of at most two blocks.
``command_ready`` is 0 while the ``clk`` domain is in reset, in the first cycle
after the reset ends, and while all 16 entries are in use (a job leaves its
entry when its first pass starts). A command that would replace a waiting job
must therefore also wait for a free entry while the queue is full. A command
holds an entry for the two cycles after it is taken, also when it replaces a
waiting job, so with 15 entries in use ``command_ready`` is 0 in those two
cycles.

Results
-------

Each job returns two result words, word 0 first. The two words of one job are
consecutive on the port. Jobs return their results in the order in which they
finish.

Word 0:

=========== ========== ==============================================================
bits        field      meaning
=========== ========== ==============================================================
3:0         chan       channel
4           word       0
5           multipath  the echo was fitted and is stronger than the multipath threshold
6           direct     the fit ran with the direct path alone (echo dropped by the pivot rule)
7           fitted     the fitter ran on the last pass; 0 with the fitter disabled
33:8        code       refined code phase at the block's first sample, same format as the command
53:34       dopp       refined Doppler, same format as the command
57:54       exp        block exponent ``E`` of the fit on the last pass, 0 with ``fitted`` 0
63:58       --         0
=========== ========== ==============================================================

From release 4.1 a multipath threshold of 0 turns the flag off: ``multipath``
is 0 in every result whose last fit ran with CONTROL[15:8] at 0, whatever the
echo's strength. The fitter reads CONTROL at the start of each fit, so a write
during a fit takes effect at the next one. Up to release 4.0 a threshold of 0
set the flag for every echo that the pivot rule kept.

Word 1:

=========== ========== ==============================================================
bits        field      meaning
=========== ========== ==============================================================
3:0         chan       channel
4           word       1
7:5         --         0
19:8        a1_re      direct path amplitude, real part, 12-bit two's complement
31:20       a1_im      direct path amplitude, imaginary part
43:32       a2_re      echo amplitude, real part
55:44       a2_im      echo amplitude, imaginary part
63:56       delay      echo delay after the direct path, two's complement, 1 LSB = 1/8 tap
=========== ========== ==============================================================

The amplitude scale and saturation are given in the plan's section "Fitter".

The block exponent is the right shift that the fitter applies to the surface
before it combines the bins. ``P`` is the OR of ``|I|`` and ``|Q|`` over every
enabled point of the surface that the last pass made, with ``|x| = x XOR sign``
(the ones' complement magnitude of the 24-bit value). Then
``E = max(0, bitlen(P) - 11)``, which lies between 0 and 12 by this rule. A
surface value stays below 2^17 in magnitude (16 windows of 512 samples, each at
most 9 after the wipe-off), so ``E`` is at most 6 and bit 57 is 0 in every
result. When the fitter is disabled at the start of the last pass's fit, no fit
runs and ``exp`` is 0.

A job reserves the space for its two words before its first pass starts. The
result queue holds four jobs. While no space can be reserved, the job's slot
runs idle passes, the block stays in the buffer, and the back-pressure reaches
``sample_ready`` once both blocks are held. A result word stays on the port until
it is taken. ``result_valid`` is 0 while the ``clk`` domain is in reset.

Frames are counted in cycles from the rising ``clk`` edge at which a frame
begins, which starts cycle 0. When no earlier block is replaying, a block whose
1,024th beat is taken on the edge that ends cycle 898 of a frame or earlier can
have its first pass in the next frame, and one taken later a frame after that,
whatever the code phases. The pass runs there if that frame's slot has one of
the block's jobs (slot A takes the first, third and later odd jobs of the list,
slot B the even ones, so a block of one job runs only in slot A's frames) and
the result queue has room. Word 0 of a job is offered on a free result port 2
cycles after its last fit ends (``fit_done``), and word 1 in the cycle after.

Ring
----

The ring carries frames of five bytes through node 0 (the top) and nodes 1 to 4
(correlators 0 to 3), and back to ``ring_out``. Every node forwards each byte one
``ring_clk`` cycle after it receives it, changed as below. Node 0 first collects
the whole frame and then sends its five bytes on consecutive cycles.

====== ======== ==============================================================
byte   field    meaning
====== ======== ==============================================================
0      header   bit 7: write (1) or read (0); bits 2:0: node 0 to 4; bits 6:3 reserved,
                ignored and returned as sent
1      address  register address
2      data     data bits 15:8; a read returns the register here
3      data     data bits 7:0
4      status   sent as 0; bit 0: the addressed node took the frame; bit 1: refused,
                target busy; bit 2: refused, target in reset; bit 3: no such register
                (with bit 0; a read then returns 0)
====== ======== ==============================================================

Bytes are counted from the ring reset, in groups of five, by every node. A
refused frame returns with bit 0 clear and its data bytes as sent.
``ring_in_ready`` is 0 while the ring domain is in reset, and while node 0 holds
a frame (from the fifth byte until its frame has been sent on and, after a done
shape write, its word has been stored).

Node 0 registers:

======= ============== ====== ======= ==========================================================
address name           access reset   meaning
======= ============== ====== ======= ==========================================================
0x00    ID             R      0x0000  node number
0x01    CONTROL        RW     0x0000  bit 0: fitter enable; bits 15:8: multipath threshold
0x02    STATUS         R      --      bit 0: fitter stopped; bit 1: ``clk`` domain in reset
0x03    SHAPE_ADDR     RW     0x0000  bits 7:0: table entry; bit 8: table (0 value, 1 slope)
0x04    SHAPE_LO       RW     0x0000  BPSK half of the next shape word
0x05    SHAPE_HI       W      --      BOC(1,1) half; writing it stores {SHAPE_HI, SHAPE_LO}
0x06    PIVOT          RW     0x0100  pivot threshold of the echo (see "Fitter")
======= ============== ====== ======= ==========================================================

CONTROL, PIVOT and the shape tables lie in the ``clk`` domain. A frame that writes
them, or reads CONTROL or PIVOT, is held by node 0 while a request and
acknowledge handshake carries it across:

- A write, or a read of CONTROL or PIVOT, while the ``clk`` domain is in reset
  is refused with status bit 2. The read's data bytes then return as sent.
- Node 0 fixes the status of a write as it sends the status byte on, five
  ``ring_clk`` cycles before that byte leaves on ``ring_out``. A ``clk`` reset that
  starts after node 0 has taken the fifth byte and more than two ``ring_clk``
  cycles before the status byte is sent refuses the write with status bit 2,
  however short the reset is. One that starts later gives either status bit 2
  or the status that the write has without the reset, and a write done in that
  way was done before the reset. A write refused with bit 2 leaves nothing
  behind, so after the reset CONTROL and PIVOT read their reset values.
- A shape write is done only while the fitter is disabled and stopped, and is
  otherwise refused with status bit 1. A done shape write increments SHAPE_ADDR
  bits 7:0 as its status is sent, and its word is stored in the table after
  that. Node 0 takes no new frame until the word is stored, which waits for a
  ``clk`` reset to end, and the fitter can't start before then.
- CONTROL and PIVOT writes are always done outside reset. The fitter reads them
  at the start of each fit, so a change takes effect at the next fit.
- The fitter is stopped when it is disabled and no fit is running. A fit that
  starts with the enable low does not run, so it never counts as running.
  Clearing the enable lets a running fit finish.

SHAPE_ADDR and SHAPE_LO lie in the ring domain. A read of SHAPE_HI returns 0.

A fit takes the shapes from entries 64 to 192 of each table and multiplies any
other entry that it reads as a shape by zero, so an entry outside that range
that was never written does not change a result.

Correlator nodes 1 to 4:

======= ============== ====== ======= ==========================================================
address name           access reset   meaning
======= ============== ====== ======= ==========================================================
0x00    ID             R      node    node number (1 + position)
0x01    CONTROL        RW     0x0001  bit 0: Doppler bin enable
======= ============== ====== ======= ==========================================================

The bin enable lies in the ring domain, reaches the ``clk`` domain through a
synchronizer and is sampled at the first beat of each pass. A disabled bin
returns its points with the enable flag clear, and the fitter leaves it out.
Writes are done in every state. A frame addressed to a node that does not
exist passes unchanged.

A write to the ID of any node or to STATUS is taken with status bit 0 and
changes nothing. Bits that the register tables do not define read as 0, and
writes to them are ignored. These are CONTROL bits 7:1 and SHAPE_ADDR bits
15:9 of node 0, and CONTROL bits 15:1 of nodes 1 to 4. PIVOT keeps all 16
bits, and the fitter ignores bit 0.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously by a two-stage synchronizer in each level.

``rst_n`` alone (the ring keeps running):

- The buffer, the command queue, both slots, the fitter and the result queue
  are emptied. Beats, commands and results in flight are lost, and a job that
  was accepted but has not returned its result gives none.
- The shape tables keep their contents. CONTROL returns to 0 and PIVOT to
  0x0100.
- A ring frame that writes a ``clk`` domain register is refused with status
  bit 2, also when the reset starts while node 0 holds it and more than two
  ``ring_clk`` cycles before node 0 sends its status byte on (see "Ring").
  The ``clk`` side counts as in reset until one ``clk`` cycle after its
  synchronized reset ends, so a write whose fifth byte node 0 takes by then is
  refused with bit 2 and leaves nothing behind.
- A ring read of CONTROL or PIVOT while the ``clk`` domain is in reset is
  refused with status bit 2, and its data bytes return as sent.
- After the reset ends, ``sample_ready`` and ``command_ready`` rise in the second
  cycle. Frame 0 begins at the tenth rising ``clk`` edge after ``rst_n`` rises,
  and frames of 1,024 cycles follow, each carrying one pass.

``ring_rst_n`` alone (passes keep running):

- A frame in flight is lost, bytes up to ``ring_out`` included; a partial frame
  can appear at ``ring_out``. ``ring_out_valid`` is 0 while ``ring_rst_n`` is
  low. SHAPE_ADDR, SHAPE_LO and the correlators' CONTROL
  return to their reset values, so all four bins are enabled again from the next
  pass on.
- A ``clk`` domain write that node 0 had started is either done or not, and the
  frame that carried it is lost. A done shape word that still waits for a ``clk``
  reset to end is not stored. The ``clk`` side takes no new request until it has
  seen the request low once.
- The ``clk`` domain registers keep their values.
- After the reset ends, ``ring_in_ready`` rises in the second ``ring_clk`` cycle.

Requests that meet
------------------

- A newer command for a channel and a job of that channel waiting for the same
  future block: the newer one replaces it. For a block that has completed: the
  newer command waits for the next block.
- Two commands for the same channel taken in one block: only the later one runs.
- Fitter sweeps and surface dumps: they use fixed, separate memory cycles and
  never meet.
- Shape writes and the fitter: decided in the ``clk`` domain, see "Ring".
- Result back-pressure: see "Results".
- Both blocks full: ``sample_ready`` is 0 until the replayed block is released.
- A ring write to a target in reset: refused (node 0) or done in the ring
  domain (nodes 1 to 4).

Correlator ports
----------------

Every port lies on the west or the east edge. An east port lies at the same y as
the west port that it continues.

==================================================== ================================================== ===================================
west edge                                            east edge                                          inside
==================================================== ================================================== ===================================
``clk``, ``ring_clk``, ``rst_n``,                    same names with ``_out``                           buffered, forwarded
``ring_rst_n``, ``scan_en``, ``test_mode``
``broadcast_in[47:0]``                               ``broadcast_out[47:0]``                            input register taps the feedthrough
``return_out[223:0]``                                ``return_in[167:0]``                               slot 0 own, slots 1 to 3 through
``ring_in_valid``, ``ring_in_data[7:0]``             ``ring_next_valid``, ``ring_next_data[7:0]``       through this node
``ring_back_out_valid``, ``ring_back_out_data[7:0]`` ``ring_back_in_valid``, ``ring_back_in_data[7:0]`` return lane, buffered
``scan_in[15:0]``                                    ``scan_next[15:0]``                                this instance's chain segments
``scan_back_out[15:0]``                              ``scan_back_in[15:0]``                             return lane, buffered
``position[1:0]``                                                                                       tied by the top
==================================================== ================================================== ===================================

Return slot ``j`` occupies ``return_out[56*j+55:56*j]``; ``return_out`` slots 1 to 3
are ``return_in`` slots 0 to 2 (``return_in[56*j+55:56*j]``), so each hop shifts
one slot and the top receives correlator ``j`` on slot ``j``.

Broadcast bus:

=========== ============ ==============================================================
bits        field        meaning
=========== ============ ==============================================================
31:0        samples      the beat's eight samples, as on ``sample_data``
39:32       replica      replica bit of each sample (bit 32 + k for sample k): 0 is +1, 1 is -1
40          valid        the beat counts (0 in idle passes and between frames)
41          first        first cycle of a pass
42          last         last cycle of a pass
43          sweep        sweep strobe; the side field then holds the channel to sweep
47:44       side         configuration nibbles, or the sweep channel
=========== ============ ==============================================================

Return slot:

=========== ============ ==============================================================
bits        field        meaning
=========== ============ ==============================================================
23:0        i            surface I of the point
47:24       q            surface Q of the point
52:48       tap          tap index, 0 to 23
53          point        the slot carries a point
54          lastpoint    last point of the sweep
55          enabled      the bin enable sampled at the first beat of the pass in progress
                         when the point leaves
=========== ============ ==============================================================

A slot is all zero from reset and in every cycle that carries no point.

Timing of both buses is given in the plan's section "Buses and latencies".
