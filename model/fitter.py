"""Bit-exact arithmetic of the fitter, and the shape tables it uses."""

import math

CODE_MODULUS = 1023 * 65536
CODE_STEP = 8184                 # code advance per tap, 2^-16 chip
CHIP_TAPS = 8192 / 1023          # taps (samples) per chip
ONE_G = 1 << 12                  # 1.0 in the amplitude block of the Gram matrix
ONE_K = 1 << 14                  # 1.0 in the slope block
GN_ITERATIONS = 2
ECHO_START = 32                  # 4 taps behind the direct path, in 1/8 tap
STEP_LIMIT = 16                  # 2 taps per iteration
WINDOW = 64                      # shape window, +-8 taps in 1/8 tap

# wipe-off table, also the phase classes of the bin combination
ROTATION = [(2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1)]


# ---------------------------------------------------------------- INTEGER HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    """Arithmetic shift right with rounding half up; a negative shift is a left shift."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def word(value, shift):
    """A register file word: rounded, shifted and saturated to 16 bits."""
    return saturate(round_shift(value, shift))


def reciprocal(value):
    """Normalized reciprocal (m, n) of a positive sum: 1/value = m * 2^(n - 29)."""
    if value <= 0:
        return 0, 0
    n = 15 - value.bit_length()
    return ((1 << 29) - 1) // round_shift_floor(value, -n), n


def round_shift_floor(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def normalize(value):
    """Shift that brings a non-negative sum below 2^15."""
    return max(0, value.bit_length() - 15)


def rounded_quotient(numerator, denominator, limit):
    """Quotient rounded half away from zero and clamped to +-limit; 0 for a zero denominator."""
    if denominator <= 0:
        return 0
    q = min(limit, (2 * abs(numerator) + denominator) // (2 * denominator))
    return -q if numerator < 0 else q


# ---------------------------------------------------------------- SHAPE TABLES

def _bpsk(x):
    return max(0.0, 1.0 - abs(x))


def _bpsk_slope(x):
    if x == 0 or abs(x) >= 1:
        return 0.0
    return -math.copysign(1.0, x)


def _boc(x):
    a = abs(x)
    if a <= 0.5:
        return 1.0 - 3.0 * a
    if a < 1.0:
        return a - 1.0
    return 0.0


def _boc_slope(x):
    a = abs(x)
    if x == 0 or a >= 1:
        return 0.0
    if a < 0.5:
        return -3.0 * math.copysign(1.0, x)
    if a == 0.5:
        return -1.0 * math.copysign(1.0, x)
    return math.copysign(1.0, x)


def shape_tables():
    """256 value words and 256 slope words, 32 bits each: BOC(1,1) in bits 31:16, BPSK in 15:0."""
    values, slopes = [], []
    for entry in range(256):
        x = (entry - 128) / 8 / CHIP_TAPS          # delay in chips
        halves = []
        for shape, slope in ((_bpsk, _bpsk_slope), (_boc, _boc_slope)):
            value = round(shape(x) * 16384)
            rate = round(slope(x) / CHIP_TAPS * 32768)
            halves.append((value & 0xFFFF, rate & 0xFFFF))
        values.append(halves[1][0] << 16 | halves[0][0])
        slopes.append(halves[1][1] << 16 | halves[0][1])
    return values, slopes


# ---------------------------------------------------------------- FRONT END

def _point(points, j, t):
    i, q, enabled = points[j][t]
    return signed(i, 24), signed(q, 24), bool(enabled)


def start_offset(taps):
    """Replica start of a pass relative to the code phase, (taps - 1) / 2 taps of code."""
    return (taps - 1) * CODE_STEP // 2


def block_exponent(points):
    pattern = 0
    for j in range(4):
        for t in range(len(points[j])):
            i, q, enabled = _point(points, j, t)
            if enabled:
                pattern |= (i ^ (i >> 23)) & 0xFFFFFF
                pattern |= (q ^ (q >> 23)) & 0xFFFFFF
    return max(0, pattern.bit_length() - 11)


def magnitude(x):
    """Ones' complement magnitude, x XOR sign."""
    return ~x if x < 0 else x


def phase_class(i, q):
    smaller_q = magnitude(q) < magnitude(i)
    if i >= 0 and q >= 0:
        return 0 if smaller_q else 1
    if q >= 0:
        return 3 if smaller_q else 2
    if i < 0:
        return 4 if smaller_q else 5
    return 7 if smaller_q else 6


def peak_search(points):
    """Peak tap, and per bin the phase class, L1 magnitude and enable at that tap, on raw values."""
    best, peak = -1, 0
    for t in range(len(points[0])):
        metric = 0
        for j in range(4):
            i, q, enabled = _point(points, j, t)
            if enabled:
                metric += magnitude(i) + magnitude(q)
        if metric > best:
            best, peak = metric, t
    bins = []
    for j in range(4):
        i, q, enabled = _point(points, j, peak)
        bins.append((phase_class(i, q), magnitude(i) + magnitude(q), enabled))
    return peak, bins


def bin_selection(bins):
    strongest = max([m for _, m, e in bins if e], default=0)
    mask = [e and 2 * m >= strongest for _, m, e in bins]
    reference = 0
    for j in range(4):
        if bins[j][2] and bins[j][1] == strongest:
            reference = j
            break
    return mask, reference


def combine(points, exponent, bins, mask):
    z = []
    for t in range(len(points[0])):
        re = im = 0
        for j in range(4):
            if mask[j]:
                i, q, _ = _point(points, j, t)
                i >>= exponent
                q >>= exponent
                c, s = ROTATION[bins[j][0]]
                re += i * c + q * s
                im += q * c - i * s
        z.append((re, im))
    return z


# ---------------------------------------------------------------- SHAPES AT A DELAY

def tap_range(tau, taps):
    return max(0, (tau - WINDOW + 7) // 8), min(taps - 1, (tau + WINDOW) // 8)


def shape(table, boc, tau, t):
    return signed(table[8 * t - tau + 128] >> (16 if boc else 0), 16)


def gram(values, slopes, boc, taps, tau1, tau2):
    g = {}
    for k, tau in ((1, tau1), (2, tau2)):
        lo, hi = tap_range(tau, taps)
        ss = sd = dd = 0
        for t in range(lo, hi + 1):
            s = shape(values, boc, tau, t)
            d = shape(slopes, boc, tau, t)
            ss += s * s
            sd += s * d
            dd += d * d
        g['g%d%d' % (k, k)] = word(ss, 16)
        g['h%d%d' % (k, k)] = word(sd, 16)
        g['k%d%d' % (k, k)] = word(dd, 16)
    lo1, hi1 = tap_range(tau1, taps)
    lo2, hi2 = tap_range(tau2, taps)
    uv = uv_ = vu_ = u_v_ = 0
    for t in range(max(lo1, lo2), min(hi1, hi2) + 1):
        u = shape(values, boc, tau1, t)
        v = shape(values, boc, tau2, t)
        du = shape(slopes, boc, tau1, t)
        dv = shape(slopes, boc, tau2, t)
        uv += u * v
        uv_ += u * dv
        vu_ += v * du
        u_v_ += du * dv
    g['g12'] = word(uv, 16)
    g['h12'] = word(uv_, 16)
    g['h21'] = word(vu_, 16)
    g['k12'] = word(u_v_, 16)
    return g


def correlate(z, values, slopes, boc, tau):
    lo, hi = tap_range(tau, len(z))
    b = [0, 0]
    c = [0, 0]
    for t in range(lo, hi + 1):
        s = shape(values, boc, tau, t)
        d = shape(slopes, boc, tau, t)
        for part in range(2):
            b[part] += z[t][part] * s
            c[part] += z[t][part] * d
    return [word(x, 17) for x in b], [word(x, 18) for x in c]


def force_direct(g):
    """Echo entries of the Gram matrix once the echo is dropped."""
    g.update(g12=0, h12=0, h21=0, h22=0, k12=0, g22=ONE_G, k22=ONE_K)


# ---------------------------------------------------------------- SHAPE-ONLY ALGEBRA

def schur(g, pivot, direct):
    """Inverse of G, F = G^-1 H and the Schur complement S with its inverse; drops the echo on det G."""
    r = dict(g)
    det_g = g['g11'] * g['g22'] - g['g12'] * g['g12']
    if not direct:
        limit = word((pivot >> 1) * g['g11'], 15)
        if det_g - limit * g['g11'] <= 0:
            direct = True
            force_direct(g)
            r = dict(g)
            det_g = g['g11'] * g['g22']
    m, n = reciprocal(det_g)
    r['m_g'], r['n_g'] = m, n
    adj = ((g['g22'], -g['g12']), (-g['g12'], g['g11']))
    h = ((g['h11'], g['h12']), (g['h21'], g['h22']))
    for i in range(2):
        for j in range(2):
            u = word(adj[i][0] * h[0][j] + adj[i][1] * h[1][j], 15)
            r['f%d%d' % (i + 1, j + 1)] = word(u * m, 2 - n)
    f = ((r['f11'], r['f12']), (r['f21'], r['f22']))
    r['s11'] = word((g['k11'] << 12) - h[0][0] * f[0][0] - h[1][0] * f[1][0], 12)
    r['s12'] = word((g['k12'] << 12) - h[0][0] * f[0][1] - h[1][0] * f[1][1], 12)
    r['s22'] = word((g['k22'] << 12) - h[0][1] * f[0][1] - h[1][1] * f[1][1], 12)
    det_s = r['s11'] * r['s22'] - r['s12'] * r['s12']
    m, n = reciprocal(det_s)
    r['i11'] = word(r['s22'] * m, 4 - n)
    r['i12'] = word(-r['s12'] * m, 4 - n)
    r['i22'] = word(r['s11'] * m, 4 - n)
    return r, direct


# ---------------------------------------------------------------- DATA ALGEBRA

def amplitudes(r, b):
    """beta = G^-1 b for the real and the imaginary part."""
    beta = [[0, 0], [0, 0]]
    for p in range(2):
        t1 = word(r['g22'] * b[0][p] - r['g12'] * b[1][p], 14)
        t2 = word(r['g11'] * b[1][p] - r['g12'] * b[0][p], 14)
        beta[0][p] = word(t1 * r['m_g'], 1 - r['n_g'])
        beta[1][p] = word(t2 * r['m_g'], 1 - r['n_g'])
    return beta


def weak_echo(r, beta, pivot):
    """Delay pivot weighted by the amplitudes: |beta2|^2 det S <= p |beta1|^2 s11^2, in words."""
    power1 = beta[0][0] * beta[0][0] + beta[0][1] * beta[0][1]
    power2 = beta[1][0] * beta[1][0] + beta[1][1] * beta[1][1]
    shift = normalize(power1 + power2)
    power1 >>= shift
    power2 >>= shift
    limit = word((pivot >> 1) * r['s11'], 15)
    u = word(power2 * r['s22'] - power1 * limit, 15)
    v = word(power2 * r['s12'], 15)
    return r['s11'] * u - r['s12'] * v <= 0


def gauss_newton(r, beta, c, a):
    """One step from the correlations: new amplitudes and delay steps in 1/8 tap."""
    sigma = [[0, 0], [0, 0]]
    for p in range(2):
        sigma[0][p] = word((c[0][p] << 15) - r['h11'] * beta[0][p] - r['h21'] * beta[1][p], 15)
        sigma[1][p] = word((c[1][p] << 15) - r['h12'] * beta[0][p] - r['h22'] * beta[1][p], 15)
    bstep = [[0, 0], [0, 0]]
    for p in range(2):
        bstep[0][p] = word(r['i11'] * sigma[0][p] + r['i12'] * sigma[1][p], 10)
        bstep[1][p] = word(r['i12'] * sigma[0][p] + r['i22'] * sigma[1][p], 10)
    new = [[0, 0], [0, 0]]
    for p in range(2):
        new[0][p] = word((beta[0][p] << 12) - r['f11'] * bstep[0][p] - r['f12'] * bstep[1][p], 12)
        new[1][p] = word((beta[1][p] << 12) - r['f21'] * bstep[0][p] - r['f22'] * bstep[1][p], 12)
    steps = []
    for k in range(2):
        power = a[k][0] * a[k][0] + a[k][1] * a[k][1]
        project = bstep[k][0] * a[k][0] + bstep[k][1] * a[k][1]
        shift = normalize(power)
        steps.append(rounded_quotient(-16 * (project >> shift), power >> shift, STEP_LIMIT))
    return new, steps


def doppler_step(points, exponent, tap):
    power = []
    for j in range(4):
        i, q, enabled = _point(points, j, tap)
        i >>= exponent
        q >>= exponent
        power.append(i * i + q * q if enabled else 0)
    total = sum(power)
    moment = -3 * power[0] - power[1] + power[2] + 3 * power[3]
    shift = normalize(total)
    return rounded_quotient(256 * (moment >> shift), total >> shift, 256)


# ---------------------------------------------------------------- FIT

def _disabled(job, taps):
    return dict(code=(job['start'] - start_offset(taps)) % CODE_MODULUS, dopp=signed(job['dopp'], 20),
                a1_re=0, a1_im=0, a2_re=0, a2_im=0, delay=signed(job['delay'], 8),
                echo=bool(job['echo']), multipath=False, direct=False, fitted=False, exponent=0)


def start_delays(job, peak, taps):
    """Direct path on the peak tap, echo at the job's delay behind it."""
    tau1 = 8 * peak
    tau2 = tau1 + (signed(job['delay'], 8) if job['echo'] else ECHO_START)
    return tau1, max(0, min(8 * (taps - 1), tau2))


def fit(points, job, control, values, slopes):
    taps = len(points[0])
    if not control['enable']:
        return _disabled(job, taps)
    boc = bool(job['boc'])
    pivot = control['pivot'] & 0xFFFF
    tau_max = 8 * (taps - 1)

    # front end: two sweeps
    exponent = block_exponent(points)
    peak, bins = peak_search(points)
    mask, reference = bin_selection(bins)
    z = combine(points, exponent, bins, mask)

    tau = list(start_delays(job, peak, taps))
    direct = False
    a = None
    doppler_tap = 0
    for iteration in range(GN_ITERATIONS):
        g = gram(values, slopes, boc, taps, tau[0], tau[1])
        if direct:
            force_direct(g)
        r, direct = schur(g, pivot, direct)
        b = [[0, 0], [0, 0]]
        c = [[0, 0], [0, 0]]
        b[0], c[0] = correlate(z, values, slopes, boc, tau[0])
        if not direct:
            b[1], c[1] = correlate(z, values, slopes, boc, tau[1])
        beta = amplitudes(r, b)
        weak = not direct and weak_echo(r, beta, pivot)
        if a is None:
            a = beta
        a, steps = gauss_newton(r, beta, c, a)
        for k in range(2):
            tau[k] = max(0, min(tau_max, tau[k] + steps[k]))
        if iteration == 0:
            doppler_tap = min(taps - 1, (tau[0] + 4) >> 3)
        direct = direct or weak

    # outputs
    code = (job['start'] - 1023 * tau[0]) % CODE_MODULUS
    delta = doppler_step(points, exponent, doppler_tap)
    dopp = signed(job['dopp'] + delta, 20)
    c, s = ROTATION[bins[reference][0]]
    out = []
    for k in range(2):
        re, im = a[k]
        out.append((saturate(round_shift(re * c - im * s, 4), 12),
                    saturate(round_shift(re * s + im * c, 4), 12)))
    if direct:
        out[1] = (0, 0)
    power1 = a[0][0] ** 2 + a[0][1] ** 2
    power2 = a[1][0] ** 2 + a[1][1] ** 2
    shift = normalize(power1)
    multipath = (not direct and control['mp_threshold'] != 0
                 and 256 * (power2 >> shift) > control['mp_threshold'] * (power1 >> shift))
    return dict(code=code, dopp=dopp,
                a1_re=out[0][0], a1_im=out[0][1], a2_re=out[1][0], a2_im=out[1][1],
                delay=0 if direct else saturate(tau[1] - tau[0], 8),
                echo=not direct, multipath=multipath, direct=direct, fitted=True, exponent=exponent)


# ---------------------------------------------------------------- FLOATING-POINT FIT

def fit_float(points, job, pivot=0x0100, values=None, slopes=None):
    """The same algorithm in floating point, for checking the fixed-point fit."""
    if values is None:
        values, slopes = shape_tables()
    boc = bool(job['boc'])
    taps = len(points[0])
    tau_max = 8 * (taps - 1)
    exponent = block_exponent(points)
    peak, bins = peak_search(points)
    mask, reference = bin_selection(bins)
    z = []
    for t in range(taps):
        acc = 0j
        for j in range(4):
            if mask[j]:
                i, q, _ = _point(points, j, t)
                c, s = ROTATION[bins[j][0]]
                acc += complex(i, q) * complex(c, -s) / 2 ** exponent
        z.append(acc)

    def vector(table, tau, scale):
        lo, hi = tap_range(tau, taps)
        return [shape(table, boc, tau, t) / scale if lo <= t <= hi else 0.0 for t in range(taps)]

    def dot(x, y):
        return sum(p * q for p, q in zip(x, y))

    tau = list(start_delays(job, peak, taps))
    direct = False
    a = None
    doppler_tap = 0
    threshold = (pivot >> 1) / 32768
    for iteration in range(GN_ITERATIONS):
        u, v = vector(values, tau[0], 16384), vector(values, tau[1], 16384)
        du, dv = vector(slopes, tau[0], 32768), vector(slopes, tau[1], 32768)
        if not direct:
            gamma = [[dot(x, y) for y in (u, v, du, dv)] for x in (u, v, du, dv)]
            det_g = gamma[0][0] * gamma[1][1] - gamma[0][1] ** 2
            direct = det_g <= threshold * gamma[0][0] ** 2
        weak = False
        if not direct:
            beta = _solve([gamma[0][:2], gamma[1][:2]], [dot(x, z) for x in (u, v)])
            s = _schur(gamma)
            det_s = s[0][0] * s[1][1] - s[0][1] ** 2
            weak = abs(beta[1]) ** 2 * det_s <= threshold * abs(beta[0]) ** 2 * s[0][0] ** 2
        basis = [u, du] if direct else [u, v, du, dv]
        gamma = [[dot(x, y) for y in basis] for x in basis]
        rhs = [sum(x * w for x, w in zip(b, z)) for b in basis]
        solution = _solve(gamma, rhs)
        if direct:
            amp, step = [solution[0], 0j], [solution[1], 0j]
            start = [rhs[0] / gamma[0][0], 0j]
        else:
            amp, step = solution[:2], solution[2:]
            start = beta
        if a is None:
            a = start
        steps = []
        for k in range(2):
            power = abs(a[k]) ** 2
            delta = 0.0 if power == 0 else -(step[k] * a[k].conjugate()).real / power
            steps.append(max(-STEP_LIMIT, min(STEP_LIMIT, round(8 * delta))))
        a = amp
        for k in range(2):
            tau[k] = max(0, min(tau_max, tau[k] + steps[k]))
        if iteration == 0:
            doppler_tap = min(taps - 1, (tau[0] + 4) >> 3)
        direct = direct or weak

    power = []
    for j in range(4):
        i, q, enabled = _point(points, j, doppler_tap)
        power.append((i * i + q * q) / 4 ** exponent if enabled else 0.0)
    total = sum(power)
    delta = 0.0 if total == 0 else 256 * (-3 * power[0] - power[1] + power[2] + 3 * power[3]) / total
    delta = max(-256.0, min(256.0, delta))
    c, s = ROTATION[bins[reference][0]]
    turn = complex(c, s) / 32
    return dict(tau1=tau[0], tau2=tau[1], a1=a[0] * turn, a2=0j if direct else a[1] * turn,
                dopp=job['dopp'] + delta, direct=direct,
                code=(job['start'] - 1023 * tau[0]) % CODE_MODULUS)


def _schur(gamma):
    g11, g12, g22 = gamma[0][0], gamma[0][1], gamma[1][1]
    det = g11 * g22 - g12 * g12
    if det <= 0:
        return [[0.0, 0.0], [0.0, 0.0]]
    inv = [[g22 / det, -g12 / det], [-g12 / det, g11 / det]]
    h = [[gamma[i][j] for j in (2, 3)] for i in (0, 1)]
    f = [[sum(inv[i][k] * h[k][j] for k in range(2)) for j in range(2)] for i in range(2)]
    return [[gamma[2 + i][2 + j] - sum(h[k][i] * f[k][j] for k in range(2)) for j in range(2)]
            for i in range(2)]


def _solve(matrix, rhs):
    n = len(rhs)
    m = [[complex(x) for x in row] + [complex(rhs[i])] for i, row in enumerate(matrix)]
    for col in range(n):
        for row in range(col + 1, n):
            factor = m[row][col] / m[col][col]
            for k in range(col, n + 1):
                m[row][k] -= factor * m[col][k]
    x = [0j] * n
    for row in reversed(range(n)):
        acc = m[row][n] - sum(m[row][k] * x[k] for k in range(row + 1, n))
        x[row] = acc / m[row][row]
    return x
