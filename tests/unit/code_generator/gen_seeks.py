import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import codes  # noqa: E402

CHIPS = codes.CODE_CHIPS
UNIT = 1 << 16
BEAT = 8 * codes.CODE_STEP
PRELOAD_BEATS = 3
PASS_SAMPLES = 8192
SEED = 5

# The seek target lies three beats before the replica start of the job's code phase
TARGET_BEFORE_START = PRELOAD_BEATS * BEAT

# Jobs of each slot, PRN and BOC
JOBS = {
    0: [(1, 0), (13, 1), (24, 0), (32, 1)],
    1: [(2, 1), (9, 0), (19, 1), (31, 0)],
}

# Chips behind and ahead of the position that the seek starts from
BEHIND = (0, 1, 7, 8, 9, 15, 16)
AHEAD = (1, 7, 8, 63, 64, 65, 511, 959, 960, 1007, 1008, 1022)
DISTANCES = [('behind', d) for d in BEHIND] + [('ahead', d) for d in AHEAD]

# First ten chips of PRN 1 to 10, in octal as the C/A code tables give them
FIRST_CHIPS = (0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454, 0o1626, 0o1504)

# What follows a seek. NONE and PRELOAD stay in the window, PASS and IDLE end it.
NONE, PRELOAD, PASS, IDLE = 0, 1, 2, 3
WINDOW_SEEKS = 5
EDGE_FRACTIONS = (0x0001, 0x7FFF, 0x8000, 0xFFFF, 0x0000, 0x00C0, 0xFF40)


def fraction(rng):
    if rng.random() < 0.2:
        return rng.choice(EDGE_FRACTIONS)
    return rng.randrange(1, UNIT)


def after(phase, mode):
    return phase if mode in (NONE, IDLE) else (phase + PRELOAD_BEATS * BEAT) % codes.CODE_MODULUS


def target_chip(chip, direction, distance):
    return (chip - distance) % CHIPS if direction == 'behind' else (chip + distance) % CHIPS


def slot_seeks(slot, rng):
    """Seeks of one slot in order, each [prn, boc, target, mode, aim]. The aim is a distance
    from the position before the seek, or the position wanted after it."""
    seeks = []
    for job, (prn, boc) in enumerate(JOBS[slot]):
        order = list(range(len(DISTANCES)))
        rng.shuffle(order)
        for place, index in enumerate(order):
            direction, distance = DISTANCES[index]
            unchecked = bool(seeks) and seeks[-1][3] in (NONE, IDLE)

            # A setup seek leaves the generator close enough to chip 0 that this one wraps
            if distance > 0 and index % len(JOBS[slot]) == job:
                offset = rng.randrange(distance)
                chip = offset if direction == 'behind' else CHIPS - 1 - offset
                mode = PRELOAD if unchecked or rng.random() < 0.5 else NONE
                seeks.append([prn, boc, None, mode, ('at', chip * UNIT + fraction(rng))])
                unchecked = mode == NONE

            choice = rng.random()
            if place == len(order) - 1:
                mode = PASS
            elif unchecked:
                mode = PASS if choice < 0.55 else PRELOAD
            else:
                mode = PASS if choice < 0.45 else PRELOAD if choice < 0.8 else NONE if choice < 0.9 else IDLE
            seeks.append([prn, boc, None, mode, (direction, distance)])
    return seeks


def windows(seeks):
    """Splits a slot's seeks into frames. A window ends after a pass or an idle seek, and a long
    one is cut short by a pass."""
    result = []
    current = []
    for seek in seeks:
        if len(current) == WINDOW_SEEKS - 1 and seek[3] in (NONE, PRELOAD):
            seek[3] = PASS
        current.append(seek)
        if seek[3] in (PASS, IDLE):
            result.append(current)
            current = []
    assert not current
    return result


def resolve(seeks, rng):
    """Fills in the targets from the position that each seek starts from."""
    position = 0
    for seek in seeks:
        direction, distance = seek[4]
        if direction == 'at':
            seek[2] = distance if seek[3] in (NONE, IDLE) else (distance - PRELOAD_BEATS * BEAT) % codes.CODE_MODULUS
        else:
            seek[2] = target_chip(position // UNIT, direction, distance) * UNIT + fraction(rng)
        position = after(seek[2], seek[3])
        if direction == 'at':
            assert position == distance


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: gen_seeks.py OUTPUT')
    for prn, octal in enumerate(FIRST_CHIPS, 1):
        chips = int(''.join(str(int(chip)) for chip in codes.gold_code(prn)[:10]), 2)
        if chips != octal:
            sys.exit('model: PRN %d starts %04o, the C/A table gives %04o' % (prn, chips, octal))
    rng = random.Random(SEED)
    plan = {}
    for slot in (0, 1):
        seeks = slot_seeks(slot, rng)
        plan[slot] = windows(seeks)
        resolve(seeks, rng)

    lines = []
    counts = {NONE: 0, PRELOAD: 0, PASS: 0, IDLE: 0}
    for number in range(max(len(plan[0]), len(plan[1]))):
        for slot in (1, 0):
            if number >= len(plan[slot]):
                continue
            window = plan[slot][number]
            start_cycle = rng.randrange(0, 880 - 60 * (len(window) - 1))
            for place, (prn, boc, target, mode, _) in enumerate(window):
                counts[mode] += 1
                start = (target + TARGET_BEFORE_START) % codes.CODE_MODULUS
                code_phase = (start - codes.START_OFFSET) % codes.CODE_MODULUS
                assert codes.replica_start(code_phase) == start
                preload = 0
                pass_bits = 0
                if mode in (PRELOAD, PASS):
                    before = codes.replica_bits(prn, boc, start, first=-codes.PRELOAD_BITS,
                                                count=codes.PRELOAD_BITS)
                    for j in range(1, codes.PRELOAD_BITS + 1):
                        preload |= int(before[codes.PRELOAD_BITS - j]) << (j - 1)
                if mode == PASS:
                    bits = codes.replica_bits(prn, boc, start, first=0, count=PASS_SAMPLES)
                    pass_bits = int(''.join(str(int(b)) for b in bits[::-1]), 2)
                lines.append('%d %d %d %d %d %d %07x %06x %x\n' % (
                    slot, prn, boc, int(place == 0), start_cycle, mode, code_phase, preload, pass_bits))

    Path(sys.argv[1]).parent.mkdir(parents=True, exist_ok=True)
    with open(sys.argv[1], 'w') as out:
        out.writelines(lines)
    print('%d seeks in %d windows: %d with a pass, %d with preload steps, %d idle, %d followed by a seek'
          % (len(lines), len(plan[0]) + len(plan[1]), counts[PASS], counts[PRELOAD], counts[IDLE], counts[NONE]))


if __name__ == '__main__':
    main()
