import numpy as np

CODE_CHIPS = 1023
CODE_STEP = 8184                    # 2^-16 chip per sample
CODE_MODULUS = CODE_CHIPS << 16
TAPS = 24                           # correlator taps, one sample apart
START_OFFSET = (TAPS - 1) * CODE_STEP // 2      # signal midway between the middle taps
PRELOAD_BITS = TAPS - 1

# G2 stages of the C/A phase selector, PRN 1 to 32
PHASE_SELECTOR = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)

_codes = {}


def gold_code(prn):
    """Chips of PRN 1 to 32 as 0/1, chip 0 first; 1 stands for -1."""
    if prn in _codes:
        return _codes[prn]
    first, second = PHASE_SELECTOR[prn - 1]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = np.zeros(CODE_CHIPS, dtype=np.int64)
    for k in range(CODE_CHIPS):
        chips[k] = g1[9] ^ g2[first - 1] ^ g2[second - 1]
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    _codes[prn] = chips
    return chips


def replica_start(code_phase):
    return (code_phase + START_OFFSET) % CODE_MODULUS


def replica_bits(prn, boc, start, first=-PRELOAD_BITS, count=8192 + PRELOAD_BITS):
    """Replica bits of samples first .. first + count - 1 of a pass starting at p = start."""
    n = np.arange(first, first + count, dtype=np.int64)
    phase = (start + CODE_STEP * n) % CODE_MODULUS
    bits = gold_code(prn)[phase >> 16]
    if boc:
        bits = bits ^ ((phase >> 15) & 1)
    return bits

