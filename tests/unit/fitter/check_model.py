"""Compare the fixed-point fit with the floating-point fit on synthetic surfaces."""

import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import fitter  # noqa: E402

TAU_TOLERANCE = 1          # 1/8 tap
ECHO_TOLERANCE = 2         # 1/8 tap
AMPLITUDE_TOLERANCE = 0.05  # of |a1|, plus 2 LSB
DOPPLER_TOLERANCE = 2      # Doppler LSB
ECHO_SIGNIFICANT = 0.25    # echo delays are compared above this amplitude ratio
TAPS = 24


def correlation(x_chips, boc):
    a = abs(x_chips)
    if boc:
        return 1 - 3 * a if a <= 0.5 else (a - 1 if a < 1 else 0.0)
    return max(0.0, 1 - a)


def surface(paths, doppler_hz, boc=False, noise=0.0, seed=1, disabled=()):
    """paths: (amplitude, phase in degrees, delay in taps); returns points[bin][tap]."""
    rng = random.Random(seed)
    points = []
    for j in range(4):
        x = (doppler_hz - (2 * j - 3) * 125) / 1000
        gain = (math.sin(math.pi * x) / (math.pi * x) if x else 1.0) * cmath.exp(1j * math.pi * x)
        row = []
        for t in range(TAPS):
            value = 0j
            for amplitude, phase, delay in paths:
                shape = correlation((t - delay) / fitter.CHIP_TAPS, boc)
                value += amplitude * shape * cmath.exp(1j * math.radians(phase))
            value = value * gain + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            row.append((round(value.real) & 0xFFFFFF, round(value.imag) & 0xFFFFFF, j not in disabled))
        points.append(row)
    return points


# name, surface, job fields, expected direct flag
CASES = [
    ('direct at 135 degrees', dict(paths=[(60000, 135, 11.9)], doppler_hz=40),
     dict(echo=False, delay=0), True),
    ('echo at 90 degrees, 0.5 chip', dict(paths=[(60000, 135, 11.2), (30000, 225, 15.2)], doppler_hz=-30),
     dict(echo=True, delay=30), False),
    ('coincident delays', dict(paths=[(50000, 20, 12.1)], doppler_hz=0),
     dict(echo=True, delay=0), True),
    ('code 3 taps off', dict(paths=[(60000, 135, 14.6)], doppler_hz=40),
     dict(echo=False, delay=0), True),
    ('weak signal', dict(paths=[(3000, 300, 10.6)], doppler_hz=80, noise=250, seed=7),
     dict(echo=False, delay=0), None),
    ('BOC(1,1) direct', dict(paths=[(40000, 60, 12.3)], doppler_hz=-60, boc=True),
     dict(echo=False, delay=0), True),
]


def check(points, paths, job, expect_direct, values, slopes):
    control = dict(enable=True, mp_threshold=32, pivot=0x0100)
    fixed = fitter.fit(points, job, control, values, slopes)
    real = fitter.fit_float(points, job, control['pivot'], values, slopes)
    errors = []
    tau1 = (job['start'] - fixed['code']) % fitter.CODE_MODULUS // 1023
    if abs(tau1 - real['tau1']) > TAU_TOLERANCE:
        errors.append('tau1 %d against %d' % (tau1, real['tau1']))
    if fixed['direct'] != real['direct']:
        errors.append('direct %s against %s' % (fixed['direct'], real['direct']))
    if expect_direct is not None and fixed['direct'] != expect_direct:
        errors.append('direct %s, expected %s' % (fixed['direct'], expect_direct))
    significant = abs(real['a2']) > ECHO_SIGNIFICANT * abs(real['a1'])
    if not fixed['direct'] and not real['direct'] and significant:
        if abs(fixed['delay'] - (real['tau2'] - real['tau1'])) > ECHO_TOLERANCE:
            errors.append('delay %d against %d' % (fixed['delay'], real['tau2'] - real['tau1']))
    scale = AMPLITUDE_TOLERANCE * abs(real['a1']) + 2
    for name, value in (('a1', real['a1']), ('a2', real['a2'])):
        got = complex(fixed[name + '_re'], fixed[name + '_im'])
        if abs(got - value) > scale:
            errors.append('%s %s against %.1f%+.1fj' % (name, got, value.real, value.imag))
    if significant and not real['direct'] and not fixed['multipath']:
        errors.append('multipath not flagged')
    if expect_direct and fixed['multipath']:
        errors.append('multipath flagged')
    if expect_direct and abs(real['tau1'] - 8 * max(paths, key=lambda path: path[0])[2]) > 2 * TAU_TOLERANCE:
        errors.append('tau1 %d away from the strongest path' % real['tau1'])
    if abs(fixed['dopp'] - real['dopp']) > DOPPLER_TOLERANCE:
        errors.append('dopp %d against %.1f' % (fixed['dopp'], real['dopp']))
    return fixed, real, errors


def main():
    values, slopes = fitter.shape_tables()
    failed = 0
    for name, signal, echo, expect_direct in CASES:
        points = surface(**signal)
        job = dict(chan=3, boc=signal.get('boc', False), start=5_000_000, dopp=1000, **echo)
        fixed, real, errors = check(points, signal['paths'], job, expect_direct, values, slopes)
        status = 'FAIL' if errors else 'ok'
        print('%-30s %s  tau1 %d/%d  delay %d  a1 %d%+dj  a2 %d%+dj  dopp %d  direct %s'
              % (name, status, (job['start'] - fixed['code']) % fitter.CODE_MODULUS // 1023,
                 real['tau1'], fixed['delay'], fixed['a1_re'], fixed['a1_im'],
                 fixed['a2_re'], fixed['a2_im'], fixed['dopp'], fixed['direct']))
        for error in errors:
            print('    ' + error)
        failed += bool(errors)
    print('%d passed, %d failed' % (len(CASES) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
