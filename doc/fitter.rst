Yakima-CORR fitter
==================

The fitter turns the surface of a finished pass into the next pass's code
phase and Doppler, and into the amplitudes and echo delay of the result. It
combines the four Doppler bins into one complex correlation ``z(t)`` over the
32 taps and fits

    z(t) = a1 S(t - tau1) + a2 S(t - tau2)

with complex amplitudes ``a1``, ``a2`` and real delays ``tau1``, ``tau2`` in taps.
``S`` is the stored correlation shape of the job's modulation. We run a linear
amplitude solve with the delays fixed, then two Gauss-Newton iterations, and
drop the echo when its pivot becomes too small. The model in ``model/fitter.py``
is the bit-exact reference of the RTL and follows this document.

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
- ``delta_k = -Re(B_k conj(a_k)) / |a_k|^2`` with ``a_k`` the amplitudes that the
  iteration started from.

For one path this is exactly the Gauss-Newton step. With two paths we solve
``B_k`` as a complex number and keep only its component along ``a_k``, which
keeps the amplitudes out of the matrix that we invert. The fixed point is the
same least-squares fit.

Both delays move on the 1/8 tap grid of the shape tables. The first iteration
starts from ``tau1`` = 15.5 taps, where the code generator places the signal,
and from ``tau2 = tau1 + job_delay / 8`` when the job carries a fitted echo, or
``tau1 + 4`` taps otherwise.

Pivot rule
~~~~~~~~~~

The echo is dropped when one of its two pivots falls below the PIVOT register
times the matching pivot of the direct path:

- amplitude pivot: ``det G <= p g11^2``
- delay pivot: ``det S <= p s11^2``

with ``p = PIVOT[15:1] / 2^15`` (bit 0 of PIVOT is not used). The reset value
0x0100 gives ``p`` = 1/256. Both pivots go to zero as ``tau2`` approaches ``tau1``,
so coincident delays always drop the echo. Once dropped, the echo stays dropped
for the rest of the fit, and the direct path's three unknowns are solved by
the same sequence with the echo entries forced (``g12 = h12 = h21 = h22 = k12 = 0``,
``g22`` and ``k22`` equal to 1.0, and zero echo correlations). The result then has
``direct`` set, ``echo`` and ``multipath`` clear, ``a2`` = 0 and ``delay`` = 0.

Front end
---------

We sweep the channel three times before the fit and once during it.

#. Exponent sweep. Over every enabled point we OR the ones' complement
   magnitudes (``x XOR sign``) of I and Q. The block exponent is
   ``E = max(0, bitlen - 11)``, so every scaled value ``x >> E`` fits in 12 bits.
#. Peak sweep. The metric of a tap is the sum over enabled bins of
   ``|I >> E| + |Q >> E|``. The peak is the first tap with the largest metric. At the
   peak we keep, for every bin, the phase class, the L1 magnitude
   ``m = |I| + |Q|`` and the enable.
#. Store sweep. Each selected bin is rotated by the conjugate of its class and
   added into ``z(t)``, which is written into entries 0 to 31 of the value table
   as ``{im[15:0], re[15:0]}``.
#. Doppler sweep, after the first Gauss-Newton iteration. We keep the four
   bins at the tap nearest ``tau1``.

A bin is selected when it is enabled and ``2 m >= m_max`` over the enabled bins,
which is the 1/4 power rule with the L1 magnitude in place of the power. The
reference bin is the lowest enabled bin with ``m = m_max``.

The phase class ``s`` of ``(I, Q)`` uses the wipe-off table of the Yakima-CORR plan
(section "Correlator"). With ``g = |Q| < |I|``:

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
fitter overwrites entries 0 to 31 of both tables with ``z(t)`` during every fit,
which no other unit reads. The copy in the slope table lets a correlation read
``z`` and a shape value in the same cycle.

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
``i11 i12 i22``             Q11          ``W(adj(S) m_s, 4 - n_s)``
``t1 t2``                   z / 32       ``W(adj(G) b, 14)``
``beta``                    z / 2        ``W(t m_g, 1 - n_g)``
``sigma``                   z / 8        ``W(c << 15 - H^T beta, 15)``
``B``                       z / 4        ``W(i sigma, 10)``
``A``                       z / 2        ``W(beta << 12 - F B, 12)``
=========================== ============ =====================================================

The shape sums run over the taps where the shape lies within +-8 taps,
``t = max(0, ceil((T - 64) / 8))`` to ``min(31, floor((T + 64) / 8))`` for a delay
``T`` in 1/8 tap, and the cross terms over the overlap of both ranges. The
table entry of tap ``t`` is ``8t - T + 128``.

Determinants stay exact (``det G`` in Q24, ``det S`` in Q28). Their reciprocal is
normalized: with ``L`` the bit length of ``d`` and ``n = 15 - L``, the mantissa is
``m = floor((2^29 - 1) / (d 2^n))``, so ``1/d = m 2^(n - 29)`` and ``m`` lies in
[2^14, 2^15). A determinant that is not positive gives ``m = n = 0``. The pivot tests
are exact: ``g11 g22 - g12^2 - W(PIVOT[15:1] g11, 15) g11 <= 0`` and the same with
``s``.

The delay step of path ``k`` uses ``P = B_re a_re + B_im a_im`` and
``Q = a_re^2 + a_im^2``, both shifted right (floor) by ``max(0, bitlen(Q) - 15)``.
The step in 1/8 tap is ``-16 P / Q`` rounded half away from zero and clamped to
+-16, or 0 when the shifted ``Q`` is 0. Each delay is then clamped to 0 to 248
(0 to 31 taps).

Results
-------

=================== ==================================================================
output              rule
=================== ==================================================================
``fit_code``        ``(job_start - 1023 T1) mod (1023 x 2^16)``, ``T1`` in 1/8 tap
``fit_dopp``        ``job_dopp + d``, wrapping in 20 bits
``fit_a1``, ``a2``  ``a (cos + j sin)`` of the reference bin's class, ``round(x, 4)``,
                    saturated to 12 bits, so one LSB is 32 units of ``z``
``fit_delay``       ``T2 - T1`` saturated to 8 bits, 0 when the echo is dropped
``fit_echo``        the echo was kept
``fit_multipath``   echo kept and ``256 (Q2 >> s) > mp_threshold (Q1 >> s)``
``fit_direct``      the echo was dropped
``fit_fitted``      1
=================== ==================================================================

In the multipath rule ``Q_k = |a_k|^2`` in the integer units of ``A`` and
``s = max(0, bitlen(Q1) - 15)``.

The Doppler step ``d`` uses the four bins at the tap ``min(31, (T1 + 4) >> 3)`` of the
delays after the first iteration. With ``P_j = (I >> E)^2 + (Q >> E)^2`` for an enabled
bin and 0 otherwise, ``D = sum P_j`` and ``N = -3 P0 - P1 + P2 + 3 P3``, both shifted right
by ``max(0, bitlen(D) - 15)``. Then ``d = 256 N / D`` rounded half away from zero and
clamped to +-256 (+-125 Hz), or 0 when ``D`` is 0.

With ``enable`` low at ``fit_start`` no fit runs. ``fit_done`` follows at once with
``fit_code = (job_start - 126852) mod (1023 x 2^16)``, the job's Doppler, zero
amplitudes, ``fit_delay = job_delay``, ``fit_echo = job_echo`` and the three flags
clear.

Schedule
--------

Sweeps are requested one window ahead, so a request in window ``w`` runs in
window ``w + 1``. A correlator takes a request during a running sweep only in the
cycle of a window boundary, which the fitter's frame cycles 127 and 191 reach.
The exponent, peak and store sweeps therefore run back to back in windows 2 to 4.
The surface of the previous pass is complete at frame cycle 64.

The fit engine is a sequencer over a register file of 40 words, two
multiply-accumulate lanes (16 x 16, 36-bit sums), two word formers and one serial
divider. Every sum over the taps is a pass of 17 taps (34 for ``g12`` and ``k12``)
that reads both tables in each cycle, with taps outside a delay's window masked,
so every pass has a fixed length. The schedule below was measured in the unit
testbench with a return latency of 8 cycles.

=================== =======================================================
frame cycles        work
=================== =======================================================
1 to 110            shape sums at the start delays
64, 127, 191        requests of the exponent, peak and store sweeps
110 to 225          shape-only algebra at the start delays
265 to 330          store sweep, ``z`` written into both tables
331 to 410          correlations at the start delays
410 to 497          amplitude solve, first Gauss-Newton step, new delays
about 500           request of the Doppler sweep
497 to 612          shape sums at the new delays
612 to 790          shape-only algebra and correlations at the new delays
790 to 880          second Gauss-Newton step
880 to 913          Doppler step, multipath flag, amplitudes and outputs
=================== =======================================================

``fit_done`` comes at frame cycle 913 for every enabled fit of the unit tests
(894 when all bins are disabled), 17 cycles after the deadline of 896. No unit
case drops the echo in the second iteration. That path repeats the shape-only
algebra and is not measured yet.
