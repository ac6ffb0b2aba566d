import numpy as np

from .codes import PRELOAD_BITS, TAPS, replica_bits

BINS = 4
BLOCK_BEATS = 1024
BLOCK_SAMPLES = 8192
WINDOW_SAMPLES = 512                # 64 beats
WINDOWS = BLOCK_SAMPLES // WINDOW_SAMPLES
WINDOW_BITS = 14                    # holding bank

# wipe-off rotation by -(2s + 1) x 22.5 degrees
COSINE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SINE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

# sign-magnitude code of a 2-bit value
LEVEL = np.array([1, 3, -1, -3], dtype=np.int64)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def decode_block(beats):
    """Beats of one block to I and Q sample arrays, sample 0 first."""
    words = np.asarray(beats, dtype=np.int64)
    nibbles = (words[:, None] >> (4 * np.arange(8, dtype=np.int64))) & 0xF
    nibbles = nibbles.reshape(-1)
    return LEVEL[nibbles & 3], LEVEL[(nibbles >> 2) & 3]


def carrier_word(dopp):
    return (wrap(dopp, 20) << 8) & 0xFFFFFFFF


def bin_sectors(dopp, position):
    """Top three NCO phase bits of every sample of a pass for one bin."""
    step = (carrier_word(dopp) + (2 * position - 3) * (1 << 16)) & 0xFFFFFFFF
    n = np.arange(BLOCK_SAMPLES, dtype=np.int64)
    return ((n * step) & 0xFFFFFFFF) >> 29


def tap_matrix(prn, boc, start):
    """Replica of sample n - t at [t, n], as +1/-1."""
    bits = replica_bits(prn, boc, start)
    signs = 1 - 2 * bits
    view = np.lib.stride_tricks.sliding_window_view(signs, BLOCK_SAMPLES)
    return view[PRELOAD_BITS - np.arange(TAPS)]


def pass_surface(samples, prn, boc, start, dopp):
    """Surface words of one pass: [bin][tap] = (I, Q), 24-bit signed."""
    in_phase, quadrature = samples
    replica = tap_matrix(prn, boc, start).astype(np.float64)
    replica = replica.reshape(TAPS, WINDOWS, WINDOW_SAMPLES)
    rotated = np.empty((WINDOWS, WINDOW_SAMPLES, 2 * BINS), dtype=np.float64)
    for position in range(BINS):
        sector = bin_sectors(dopp, position)
        cosine = COSINE[sector]
        sine = SINE[sector]
        rotated[:, :, 2 * position] = (in_phase * cosine + quadrature * sine).reshape(WINDOWS, WINDOW_SAMPLES)
        rotated[:, :, 2 * position + 1] = (quadrature * cosine - in_phase * sine).reshape(WINDOWS, WINDOW_SAMPLES)

    # Float sums are exact here: every window sum stays below 2^13.
    window_sums = np.einsum('twn,wnk->twk', replica, rotated).round().astype(np.int64)
    held = wrap(window_sums, WINDOW_BITS)
    surface = wrap(held.sum(axis=1), 24)
    return [[(int(surface[t, 2 * b]), int(surface[t, 2 * b + 1])) for t in range(TAPS)] for b in range(BINS)]


def reference_surface(samples, prn, boc, start, dopp, position, tap):
    """One point by a plain loop over the samples, for spot checks."""
    in_phase, quadrature = samples
    bits = replica_bits(prn, boc, start)
    sector = bin_sectors(dopp, position)
    total_i = 0
    total_q = 0
    for window in range(WINDOWS):
        part_i = 0
        part_q = 0
        for n in range(window * WINDOW_SAMPLES, (window + 1) * WINDOW_SAMPLES):
            s = int(sector[n])
            i_rot = int(in_phase[n]) * int(COSINE[s]) + int(quadrature[n]) * int(SINE[s])
            q_rot = int(quadrature[n]) * int(COSINE[s]) - int(in_phase[n]) * int(SINE[s])
            sign = 1 - 2 * int(bits[n - tap + PRELOAD_BITS])
            part_i += i_rot * sign
            part_q += q_rot * sign
        total_i = wrap(total_i + wrap(part_i, WINDOW_BITS), 24)
        total_q = wrap(total_q + wrap(part_q, WINDOW_BITS), 24)
    return total_i, total_q
