Yakima-CORR fitter
==================

The fitter turns the surface of a finished pass into the next pass's code
phase and Doppler, and into the amplitudes and echo delay of the result. It
combines the four Doppler bins into one complex correlation ``z(t)`` over the
``TAPS`` = 24 taps and fits

    z(t) = a1 S(t - tau1) + a2 S(t - tau2)

with complex amplitudes ``a1``, ``a2`` and real delays ``tau1``, ``tau2`` in taps.
``S`` is the stored correlation shape of the job's modulation. We run a linear
amplitude solve with the delays fixed, then two Gauss-Newton iterations, and
drop the echo when one of its pivots becomes too small. The model in
``model/fitter.py`` is the bit-exact reference of the RTL and follows this
document.

The fit
-------

Every iteration linearizes the model around the current delays:

    z(t) ~ A1 u(t) + A2 v(t) + B1 u'(t) + B2 v'(t)

where ``u`` and ``v`` are the shape at ``tau1`` and ``tau2``, ``u'`` and ``v'`` its slope,
``A`` the new amplitudes and ``B_k = -a_k delta_k`` the amplitude-weighted delay
steps. The normal matrix of this system depends on the shapes alone, so we
split it into blocks that never hold a data value:

- ``G`` (u and v against each other), ``H`` (u and v against the slopes) and
  ``K`` (the slopes against each other), each 2 x 2.
- ``F = G^-1 H`` and the Schur complement ``S = K - H^T F``.

With the correlations ``b = <u, z>, <v, z>`` and ``c = <u', z>, <v', z>``:

- ``beta = G^-1 b`` is the amplitude solve with the delays fixed.
- ``sigma = c - H^T beta`` and ``B = S^-1 sigma``.
- ``A = beta - F B``.
- ``delta_k = -Re(B_k conj(a_k)) / |a_k|^2``, where ``a_k`` is ``beta_k`` in the
  first iteration and the first iteration's ``A_k`` in the second.

For one path this is exactly the Gauss-Newton step. With two paths we solve
``B_k`` as a complex number and keep only its component along ``a_k``, which
keeps the amplitudes out of the matrix that we invert. The fixed point is the
same least-squares fit.

Both delays move on the 1/8 tap grid of the shape tables. The first iteration
starts ``tau1`` on the peak tap of the front end's peak search (``T1 = 8 peak``
in 1/8 tap), so a code phase that is a few taps off does not let the echo take
the main peak. ``tau2`` starts at ``T1 + job_delay`` when the job carries a
fitted echo, or at ``T1 + 32`` (4 taps) otherwise, clamped to the delay range.

Pivot rule
~~~~~~~~~~

The echo is dropped when one of its two pivots falls below the PIVOT register
times the matching pivot of the direct path, with ``p = PIVOT[15:1] / 2^15``
(bit 0 of PIVOT is not used). The reset value 0x0100 gives ``p`` = 1/256.

- The shape pivot is tested right after the shape sums: ``det G <= p g11^2``.
  It goes to zero as ``tau2`` approaches ``tau1``, so coincident delays always
  drop the echo.
- The delay pivot is tested after the amplitude solve. In the six-unknown
  normal matrix the delay columns are ``-a_k u'_k``, so the echo's delay pivot
  is ``|a2|^2`` times the pivot of ``S``. We use ``beta`` for ``a`` and drop the
  echo when ``|beta2|^2 det S <= p |beta1|^2 s11^2``. A pivot on ``S`` alone can't
  see an echo of zero amplitude, which would then be kept with a tiny ``a2``.

A failed shape pivot drops the echo at once, and the iteration goes on with
the echo entries forced. A failed delay pivot drops the echo from the next
iteration on, so the iteration in which it fails finishes its two-path step
and no algebra is repeated. After the last iteration it only clears the echo
in the result. Once dropped, the echo stays dropped for the rest of the fit,
and the direct path's three unknowns are solved by the same sequence with the
echo entries forced (``g12 = h12 = h21 = h22 = k12 = 0``, ``g22`` and ``k22``
equal to 1.0, and zero echo correlations). The result then has ``direct`` set,
``echo`` and ``multipath`` clear, ``a2`` = 0 and ``delay`` = 0.

Front end
---------

We sweep the channel twice before the fit and once during it. In the front
end ``|x|`` is the ones' complement magnitude ``x XOR sign`` (``-x - 1`` for a
negative ``x``) of a raw 24-bit value.

#. Peak sweep. Over every enabled point we OR ``|I|`` and ``|Q|``. The block
   exponent is ``E = max(0, bitlen - 11)``, so every scaled value ``x >> E`` fits
   in 12 bits. The metric of a tap is the sum over enabled bins of
   ``|I| + |Q|`` on the raw values, and the peak is the first tap with the
   largest metric. Neither needs ``E``, so both run in one sweep. At the peak we
   keep, for every bin, the phase class, the raw L1 magnitude
   ``m = |I| + |Q|`` and the enable.
#. Store sweep. Each selected bin is rotated by the conjugate of its class and
   added into ``z(t)``, which is written into entries 0 to ``TAPS - 1`` of both
   tables as ``{im[15:0], re[15:0]}``.
#. Doppler sweep, after the first Gauss-Newton iteration. We keep the four
   bins at the tap nearest ``tau1``.

A bin is selected when it is enabled and ``2 m >= m_max`` over the enabled bins,
which is the 1/4 power rule with the L1 magnitude in place of the power. The
reference bin is the lowest enabled bin with ``m = m_max``.

The phase class ``s`` of the raw ``(I, Q)`` uses the wipe-off table of the
Yakima-CORR plan (section "Correlator"). With ``g = |Q| < |I|``:

========================= ========== ==========
quadrant                  g = 1      g = 0
========================= ========== ==========
``I >= 0``, ``Q >= 0``    0          1
``I < 0``, ``Q >= 0``     3          2
``I < 0``, ``Q < 0``      4          5
``I >= 0``, ``Q < 0``     7          6
========================= ========== ==========

The rotated bin is ``re = I cos + Q sin`` and ``im = Q cos - I sin``. The sum of up
to four rotated bins stays within 16 bits.

Shape tables
------------

Entry ``e`` of each table belongs to the delay ``x = (e - 128) / 8`` taps. One chip
is 8192/1023 = 8.0078 taps. BPSK is in bits 15:0 and BOC(1,1) in bits 31:16.

=========== ============================================ ==================================
table       word                                          BPSK peak / slope
=========== ============================================ ==================================
value       ``round(2^14 R(x))``                          16384
slope       ``round(2^15 dR/dx)``, ``x`` in taps           +-4092
=========== ============================================ ==================================

``R`` is the band-unlimited autocorrelation of the replica, with ``y`` the delay in
chips:

- BPSK: ``R = 1 - |y|`` for ``|y| < 1``.
- BOC(1,1): ``R = 1 - 3|y|`` for ``|y| <= 1/2`` and ``R = |y| - 1`` for ``1/2 <= |y| < 1``,
  so the zero crossings lie at 1/3 chip and the side lobes reach -1/2.
- Both are 0 beyond one chip. The slope is 0 at ``y = 0``.

``model.fitter.shape_tables()`` computes both tables, and the testbenches load them
through the ring. The fit uses only entries 64 to 192 (``|x| <= 8`` taps). The
fitter overwrites entries 0 to ``TAPS - 1`` of both tables with ``z(t)`` during
every fit, which no other unit reads. The copy in the slope table lets a
correlation read ``z`` and a shape value in the same cycle.

Arithmetic
----------

All words are signed 16-bit unless stated. A word is formed from an exact
integer sum by ``round(x, s) = (x + 2^(s-1)) >> s`` (a negative ``s`` shifts left)
and saturation to 16 bits. We write ``W(x, s)`` for this below. Amplitudes are in
units of the combined correlation ``z``.

=========================== ============ =====================================================
quantity                    format       definition
=========================== ============ =====================================================
``g11 g12 g22``             Q12          ``W(sum S S, 16)``
``h11 h12 h21 h22``         Q13          ``W(sum S S', 16)``, ``h12 = <u, v'>``, ``h21 = <v, u'>``
``k11 k12 k22``             Q14          ``W(sum S' S', 16)``
``b1 b2``                   z / 8        ``W(sum z S, 17)``, real and imaginary
``c1 c2``                   z / 8        ``W(sum z S', 18)``
``u_ij``                    Q10          ``W(adj(G) H, 15)``
``f_ij``                    Q13          ``W(u_ij m_g, 2 - n_g)``
``s11 s12 s22``             Q14          ``W(k << 12 - (H^T F), 12)``
``i11 i12 i22``             Q11          ``W(adj(S) m_s, 4 - n_s)``, ``i12 = W(-s12 m_s, 4 - n_s)``
``t1 t2``                   z / 32       ``W(adj(G) b, 14)``
``beta``                    z / 2        ``W(t m_g, 1 - n_g)``
``sigma``                   z / 8        ``W(c << 15 - H^T beta, 15)``
``B``                       z / 4        ``W(i sigma, 10)``
``A``                       z / 2        ``W(beta << 12 - F B, 12)``
=========================== ============ =====================================================

The shape sums run over the taps where the shape lies within +-8 taps,
``t = max(0, ceil((T - 64) / 8))`` to ``min(TAPS - 1, floor((T + 64) / 8))`` for a
delay ``T`` in 1/8 tap, and the cross terms over the overlap of both ranges. The
table entry of tap ``t`` is ``8t - T + 128``.

Determinants stay exact (``det G`` in Q24, ``det S`` in Q28). Their reciprocal is
normalized: with ``L`` the bit length of ``d`` and ``n = 15 - L``, the mantissa is
``m = floor((2^29 - 1) / (d 2^n))``, so ``1/d = m 2^(n - 29)`` and ``m`` lies in
[2^14, 2^15). For ``n < 0``, ``d 2^n`` is ``d >> -n`` (floor), so
``m = floor((2^29 - 1) / (d >> -n))``. A determinant that is not positive gives
``m = n = 0``. The shape pivot test is exact:
``g11 g22 - g12^2 - W(PIVOT[15:1] g11, 15) g11 <= 0``.

The delay pivot is formed from words, so that every product is 16 x 16:

#. ``P1 = |beta1|^2`` and ``P2 = |beta2|^2``, exact.
#. ``e = max(0, bitlen(P1 + P2) - 15)``, ``q1 = P1 >> e``, ``q2 = P2 >> e`` (floor).
#. ``w = W(PIVOT[15:1] s11, 15)``, ``x = W(q2 s22 - q1 w, 15)``, ``y = W(q2 s12, 15)``.
#. The echo is dropped when ``s11 x - s12 y <= 0``.

This is ``(|beta2|^2 det S - p |beta1|^2 s11^2) / 2^(15 + e)`` up to the rounding of
the words. Both amplitudes at zero drop the echo.

The delay step of path ``k`` uses ``P = B_re a_re + B_im a_im`` and
``Q = a_re^2 + a_im^2``, both shifted right (floor) by ``max(0, bitlen(Q) - 15)``.
The step in 1/8 tap is ``-16 P / Q`` rounded half away from zero and clamped to
+-16, or 0 when the shifted ``Q`` is 0. Each delay is then clamped to 0 to
``8 (TAPS - 1)``, which is 184 with 24 taps.

Results
-------

=================== ==================================================================
output              rule
=================== ==================================================================
``fit_code``        ``(job_start - 1023 T1) mod (1023 x 2^16)``, ``T1`` in 1/8 tap
``fit_dopp``        ``job_dopp + d``, wrapping in 20 bits
``fit_a1``, ``a2``  the last iteration's ``A`` times ``(cos + j sin)`` of the
                    reference bin's class, ``round(x, 4)``, saturated to 12 bits, so
                    one LSB is 32 units of ``z``
``fit_delay``       ``T2 - T1`` saturated to 8 bits, 0 when the echo is dropped
``fit_echo``        the echo was kept
``fit_multipath``   echo kept, ``mp_threshold`` not 0 (from release 4.1), and
                    ``256 (Q2 >> s) > mp_threshold (Q1 >> s)``
``fit_direct``      the echo was dropped
``fit_fitted``      1
``fit_exponent``    the block exponent ``E`` of the peak sweep
=================== ==================================================================

In the multipath rule ``Q_k = |A_k|^2`` of the last iteration, in the integer
units of ``A``, and ``s = max(0, bitlen(Q1) - 15)``.

The Doppler step ``d`` uses the four bins at the tap ``min(TAPS - 1, (T1 + 4) >> 3)`` of the
delays after the first iteration. With ``P_j = (I >> E)^2 + (Q >> E)^2`` for an enabled
bin and 0 otherwise, ``D = sum P_j`` and ``N = -3 P0 - P1 + P2 + 3 P3``, both shifted right
by ``max(0, bitlen(D) - 15)``. Then ``d = 256 N / D`` rounded half away from zero and
clamped to +-256 (+-125 Hz), or 0 when ``D`` is 0.

With ``enable`` low at ``fit_start`` no fit runs. ``fit_done`` follows at frame
cycle 4 with ``fit_code = (job_start - START_OFFSET) mod (1023 x 2^16)``, where
``START_OFFSET = (TAPS - 1) x 8184 / 2`` = 94,116, the job's Doppler, zero
amplitudes, ``fit_delay = job_delay``, ``fit_echo = job_echo``, the three flags
clear and ``fit_exponent`` = 0.

Schedule
--------

A correlator takes a sweep strobe while no sweep waits, and while none runs
unless its count is at a window boundary. The sweep then runs in the window
after the one that took the strobe. The strobe passes the launch and input
registers, so the count is one behind the frame cycle. Sweeps can therefore
only run in every other window. We request the peak sweep at frame cycle 2 and
the store sweep at frame cycle 131, so they run in windows 1 and 3, and their
points reach the fitter at frame cycles 76 to 121 and 204 to 249. The last dump
of the previous pass ends in window 0, before window 1 reads the surface. The
Doppler sweep is requested as soon as the first iteration ends.

The fit engine is a sequencer over a register file of 16 word pairs, two
multiply-accumulate lanes, one word former and one serial divider.

- A lane registers its operands, forms the eight radix-4 Booth rows of the
  16 x 16 product and adds them and one constant into a 36-bit carry-save sum.
  Each row holds its 18-bit partial product with the sign bit inverted, so that
  the sign extensions of all rows fold into the constant, and a negated product
  flips the sign of every Booth digit. No stage holds a carry chain longer than
  18 bits, and the finished sum is resolved in two halves of 18 bits.
- The total of a lane is valid in one cycle only, six cycles after the issue of
  the last beat. The divider and the test flag take lane 0's total in that
  cycle.
- The word former takes lane 0's total in that cycle and lane 1's, held for
  it, in the next. A beat whose result goes to lane 1 is therefore spaced by
  one cycle from a next beat that writes lane 0 (four beats in the program).
  The file has a single write port.
- A beat reads one pair for the x operands of both lanes and one pair for the
  y operands. Lane 0 writes low halves and lane 1 high halves. Words whose
  lifetimes never overlap share a half (``K`` lives in the pair of ``b2``, and
  the rotated outputs in the pairs of ``b1`` and ``b2``), so the file needs as
  many pairs as one lane has words live at once. That is 16 during the
  amplitude solve, once the Schur complement is formed with ``s11`` and ``s22``
  in lane 1.
- Every sum over the taps is a pass of 17 taps (34 for ``g12`` and ``k12``) that
  reads both tables in each cycle, with taps outside a delay's window masked,
  so every pass has a fixed length. A store of ``z`` takes both table ports and
  holds the pass for that cycle.
- A sync releases two cycles before the last result is written, because a beat
  reads its operands two cycles after its issue. It waits one cycle more when
  the last result has a word for lane 1, and for the last result itself when
  that result goes to the divider or the test flag.
- The static fields of an instruction that the lanes and the word former need
  are decoded a cycle after its issue, from a copy of the program counter.
- The divider holds every load with its bit length and applies it in the next
  cycle, so the numerator of a quotient must end at least two beats after its
  denominator. The program keeps three.

The front end takes the peak sweep at the full point rate, with the magnitudes,
L1 sums and phase classes of all four bins in one cycle. The store and Doppler
sweeps scale and rotate two bins a cycle. The points of a sweep arrive on two
consecutive cycles with two free cycles behind them, so bins 0 and 1 are taken
on arrival and bins 2 and 3 two cycles later from a delay line. The sum of the
lower half waits in a second delay for the upper half of the same point, and
``z`` is written five cycles after its point arrives.

Note that the front end relies on this return pattern of the correlators. A
point in either free cycle would meet a delayed half and corrupt both.

The schedule below was measured in the unit testbench, whose sweep model
follows the correlator's strobe rule and return latency, on the case with a
direct path and an echo kept in both iterations.

=================== =======================================================
frame cycles        work
=================== =======================================================
0 to 132            peak sweep, bin selection, start delays
133 to 260          shape sums at the start delays, held by the ``z`` stores
                    of frame cycles 209 to 254
260 to 320          shape pivot, inverse of ``G``, correlations at ``tau1``
320 to 409          ``F``, ``S``, inverse of ``S``, echo correlations, amplitudes
409 to 491          first Gauss-Newton step with the delay pivot
493                 request of the Doppler sweep
492 to 618          shape sums at the new delays, Doppler sums from 581
618 to 846          shape-only algebra, correlations, second step
847 to 870          multipath flag, output rotation
874                 ``fit_done``
=================== =======================================================

The Doppler sums run in the second iteration before its last shape pass, so
that their division ends while the lanes finish the pass.

``fit_done`` comes at frame cycle 874 at the latest in the unit cases, 22
cycles before the deadline. This includes the cases that drop the echo by the
delay pivot in the first or the second iteration (``no_echo``, ``boc_direct``).
Four cases that drop the echo in the first iteration (``coincident``,
``coincident_echo``, ``negative_echo_start``, ``pivot_high``) end at 864,
``late_peak`` ends at 869, and with all bins disabled the fit ends at 857. The
top-level testbench shows the same latest ``fit_done`` in each of its tests that
runs a fit. No unit case drops the echo by the shape pivot in the second
iteration. That path repeats nothing, so it runs the same sequence as the
normal path.

Size
----

The synthesis estimate at 7.5 ns, at the RTL freeze, is 16,216 cells for the
whole fitter (2,569 of them flops), with 0.18 ns of slack. At release 5.0's
6.667 ns the lanes and the divider met without a change in the release 5.0
trial (run12), so the schedule above stands (Yakima-CORR plan, section "RTL
freeze"). Synthesized alone, the blocks take:

=================================== ========== ==========
block                               cells      flops
=================================== ========== ==========
sequencer, register file, operands  7,065      1,162
front end                           4,383      765
multiply-accumulate lane, each      1,628      199
divider                             1,390      222
word former                         277        22
=================================== ========== ==========

The register file holds 512 of the sequencer's flops. The first estimate
gave the fitter about 8,000 cells. The plan's corrected size of 26,000 cells
for the top level takes the fitter at 16,216.
