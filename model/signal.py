import numpy as np

from .codes import CODE_CHIPS, gold_code
from .correlator import BLOCK_SAMPLES

SAMPLE_RATE = 8.192e6


def satellite(prn, code_phase, doppler, amplitude, boc=False, carrier_phase=0.0, echoes=()):
    """code_phase in chips at the first sample, doppler in Hz, phases in degrees,
    echoes as (delay in chips, relative amplitude, relative phase)."""
    return dict(prn=prn, boc=boc, code_phase=code_phase, doppler=doppler, amplitude=amplitude,
                carrier_phase=carrier_phase, echoes=tuple(echoes))


def _path(prn, boc, code_phase, n):
    chip_phase = (code_phase + n * (CODE_CHIPS / BLOCK_SAMPLES)) % CODE_CHIPS
    chips = gold_code(prn)[chip_phase.astype(np.int64)]
    if boc:
        chips = chips ^ (np.floor(chip_phase * 2).astype(np.int64) & 1)
    return 1.0 - 2.0 * chips


def synthesize(satellites, blocks, seed, noise=1.0, threshold=1.0):
    """Beats of consecutive blocks: complex baseband plus Gaussian noise, quantized to 2 bits."""
    samples = blocks * BLOCK_SAMPLES
    n = np.arange(samples, dtype=np.float64)
    signal = np.zeros(samples, dtype=np.complex128)
    for sat in satellites:
        carrier = np.exp(1j * (2 * np.pi * sat['doppler'] * n / SAMPLE_RATE + np.radians(sat['carrier_phase'])))
        paths = [(0.0, 1.0, 0.0)] + list(sat['echoes'])
        for delay, relative, phase in paths:
            code = _path(sat['prn'], sat['boc'], sat['code_phase'] - delay, n)
            signal += sat['amplitude'] * relative * np.exp(1j * np.radians(phase)) * code * carrier

    generator = np.random.default_rng(seed)
    signal += noise * (generator.standard_normal(samples) + 1j * generator.standard_normal(samples))
    return quantize(signal, threshold * noise)


def quantize(signal, threshold):
    def code(x):
        return ((x < 0).astype(np.int64) << 1) | (np.abs(x) > threshold).astype(np.int64)

    nibbles = code(signal.real) | (code(signal.imag) << 2)
    nibbles = nibbles.reshape(-1, 8)
    words = np.zeros(len(nibbles), dtype=np.int64)
    for k in range(8):
        words |= nibbles[:, k] << (4 * k)
    return [int(w) for w in words]

