import argparse
import collections
import pathlib
import re
import sys

POSITIONS = 4
LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
SLOT_BITS = 56


def block(position):
    return 'u_correlator_%d' % position


def bits(name, count):
    return ['%s[%d]' % (name, index) for index in range(count)]


RING_FORWARD = ['ring_in_valid'] + bits('ring_in_data', 8)
RING_NEXT = ['ring_next_valid'] + bits('ring_next_data', 8)
RING_BACK_IN = ['ring_back_in_valid'] + bits('ring_back_in_data', 8)
RING_BACK_OUT = ['ring_back_out_valid'] + bits('ring_back_out_data', 8)
CONTROLS = ['clk', 'ring_clk', 'rst_n', 'ring_rst_n', 'scan_en', 'test_mode']


# REQUESTS
def correlator_requests():
    lines = ['fwd %s' % pin for pin in bits('broadcast_in', 48)]
    lines += ['fwd %s' % pin for pin in bits('return_in', 168)]
    lines += ['back %s' % pin for pin in bits('return_out', SLOT_BITS)]
    lines += ['fwd %s' % pin for pin in RING_FORWARD]
    lines += ['back %s' % pin for pin in RING_NEXT]
    lines += ['fwd %s' % pin for pin in RING_BACK_IN]
    lines += ['fwd %s' % pin for pin in bits('scan_in', 16)]
    lines += ['back %s' % pin for pin in bits('scan_next', 16)]
    lines += ['fwd %s' % pin for pin in bits('scan_back_in', 16)]
    lines += ['back %s_out' % pin for pin in CONTROLS]
    lines += ['fwd rst_n', 'fwd ring_rst_n']
    return lines


def refiner_requests():
    lines = []
    for position in range(POSITIONS):
        for pin in bits('broadcast_in', 48) + RING_FORWARD + RING_BACK_IN + bits('scan_in', 16) \
                + bits('scan_back_in', 16) + CONTROLS:
            lines.append('back %s/%s' % (block(position), pin))
        slots = 4 if position == 0 else 3
        lines += ['fwd %s/%s' % (block(position), pin) for pin in bits('return_out', SLOT_BITS * slots)]
    lines += ['fwd %s/%s' % (block(0), pin) for pin in RING_BACK_OUT + bits('scan_back_out', 16)]
    return lines


# TRACES
class Traces:
    def __init__(self, path, level):
        self.path = path
        self.level = level
        self.nets = {}
        self.back = {}
        self.forward = collections.defaultdict(list)
        text = pathlib.Path(path).read_text()
        for line in text.splitlines():
            fields = line.split('\t')
            if fields[0] == 'dbu':
                self.dbu = int(fields[1])
            elif fields[0] == 'net':
                lengths = {}
                for item in fields[2].split():
                    layer, length = item.split('=')
                    lengths[layer] = int(length)
                self.nets[fields[1]] = lengths
            elif fields[0] == 'path':
                direction, start, end, kind, nets, repeaters = fields[1:7]
                row = {'start': start, 'end': end, 'kind': kind, 'nets': nets.split(),
                       'repeaters': repeaters.split()}
                if direction == 'back':
                    self.back[start] = row
                else:
                    self.forward[start].append(row)
            else:
                raise SystemExit('bus plan: unreadable line in %s: %s' % (path, line))

    def fail(self, message):
        raise SystemExit('bus plan: %s (%s)' % (message, self.path))

    def source(self, pin, expected):
        row = self.back.get(pin)
        if row is None:
            self.fail('no trace back from %s' % pin)
        if not re.fullmatch(expected, row['end'] + ' ' + row['kind']):
            self.fail('%s is driven by %s %s, not %s' % (pin, row['end'], row['kind'], expected))
        return row

    def load(self, pin, expected):
        rows = [row for row in self.forward.get(pin, []) if re.fullmatch(expected, row['end'] + ' ' + row['kind'])]
        if not rows:
            found = ', '.join('%s %s' % (row['end'], row['kind']) for row in self.forward.get(pin, [])) or 'nothing'
            self.fail('%s reaches %s, not %s' % (pin, found, expected))
        return rows

    def loads(self, pin):
        return self.forward.get(pin, [])


def pattern(name):
    name = re.sub(r'\\', '', name.split('/')[0])
    return re.sub(r'\d+', '*', re.sub(r'\$_DFF\w*$', '', name))


class Path:
    pieces = collections.defaultdict(dict)
    stations = collections.defaultdict(dict)

    def __init__(self, bus):
        self.bus = bus
        self.lengths = collections.Counter()
        self.repeaters = []

    def add(self, traces, row, piece, station=None):
        lengths = collections.Counter()
        for net in row['nets']:
            for layer, length in traces.nets[net].items():
                lengths[layer] += length / traces.dbu
        repeaters = [item.split(':')[1] for item in row['repeaters']]
        self.lengths.update(lengths)
        self.repeaters += repeaters
        key = (traces.path, row['start'], row['end'])
        Path.pieces[(self.bus, piece)][key] = (lengths, repeaters)
        if row['kind'].startswith('register:'):
            station = (self.bus, traces.level, station or pattern(row['end']))
            Path.stations[station][row['end']] = short(row['kind'].split(':')[1])
        return self


REGISTER = r'\S+ register:\S+'
TOP = 'top, '
PART = 'correlator, '
CHANNEL = 'top, channel between instances'


def driven_by(position, pin):
    return re.escape('%s/%s' % (block(position), pin)) + ' block'


# BUSES
# Each function gives, for one position, a list of paths, one a bit, that run
# from the last station before the instance to the station in it.
def broadcast(top, part, position):
    paths = []
    for pin in bits('broadcast_in', 48):
        out = pin.replace('_in', '_out')
        path = Path('broadcast').add(top, top.source('%s/%s' % (block(0), pin), REGISTER),
                                     TOP + 'launch register to u_correlator_0')
        for hop in range(position):
            path.add(part, part.load(pin, re.escape(out) + ' port')[0], PART + 'feedthrough')
            path.add(top, top.source('%s/%s' % (block(hop + 1), pin), driven_by(hop, out)),
                     CHANNEL)
        inner = [row for row in part.loads(pin) if row['kind'].startswith('register:')]
        if not inner:
            continue
        paths.append(path.add(part, inner[0], PART + 'pin to input register'))
    return paths


def return_slot(top, part, position):
    paths = []
    for index in range(SLOT_BITS):
        bit = SLOT_BITS * position + index
        ends = top.loads('%s/return_out[%d]' % (block(0), bit))
        if [row['kind'] for row in ends] == ['unused']:
            continue
        path = Path('return slot').add(part, part.source('return_out[%d]' % index, REGISTER),
                                       PART + 'return register to pin')
        for hop in range(position, 0, -1):
            bit = SLOT_BITS * (position - hop) + index
            path.add(top, top.load('%s/return_out[%d]' % (block(hop), bit), driven_by(hop - 1, 'return_in[%d]' % bit))[0],
                     CHANNEL)
            path.add(part, part.load('return_in[%d]' % bit, re.escape('return_out[%d]' % (bit + SLOT_BITS)) + ' port')[0],
                     PART + 'feedthrough')
        bit = SLOT_BITS * position + index
        paths.append(path.add(top, top.load('%s/return_out[%d]' % (block(0), bit), REGISTER)[0],
                              TOP + 'u_correlator_0 to fitter input register'))
    return paths


def ring_forward(top, part, position):
    paths = []
    for pin, out in zip(RING_FORWARD, RING_NEXT):
        path = Path('ring')
        if position == 0:
            path.add(top, top.source('%s/%s' % (block(0), pin), REGISTER), TOP + 'node 0 to u_correlator_0')
        else:
            path.add(part, part.source(out, REGISTER), PART + 'node register to pin')
            path.add(top, top.source('%s/%s' % (block(position), pin), driven_by(position - 1, out)),
                     CHANNEL)
        paths.append(path.add(part, part.load(pin, r'\S+ (register|logic):\S+')[0], PART + 'pin to node'))
    return paths


def ring_return(top, part, position):
    paths = []
    for pin, out, far in zip(RING_BACK_IN, RING_BACK_OUT, RING_NEXT):
        path = Path('ring return lane')
        if position == POSITIONS - 1:
            path.add(part, part.source(far, REGISTER), PART + 'node register to pin')
            path.add(top, top.source('%s/%s' % (block(position), pin), driven_by(position, far)),
                     TOP + 'loop at u_correlator_3')
        else:
            path.add(top, top.source('%s/%s' % (block(position), pin), driven_by(position + 1, out)),
                     CHANNEL)
        path.add(part, part.load(pin, re.escape(out) + ' port')[0], PART + 'feedthrough')
        if position == 0:
            path.add(top, top.load('%s/%s' % (block(0), out), REGISTER)[0], TOP + 'u_correlator_0 to ring_out register')
        paths.append(path)
    return paths


LATCH = r'\S+ register:sg13g2_dllrq_1'


def scan_forward(top, part, position):
    paths = []
    for pin, out in zip(bits('scan_in', 16), bits('scan_next', 16)):
        path = Path('scan lanes')
        if position == 0:
            path.add(top, top.source('%s/%s' % (block(0), pin), re.escape(pin) + ' port'), TOP + 'scan_in port to u_correlator_0')
        else:
            path.add(part, part.source(out, LATCH), PART + 'end latch to pin')
            path.add(top, top.source('%s/%s' % (block(position), pin), driven_by(position - 1, out)),
                     CHANNEL)
        paths.append(path.add(part, part.load(pin, r'\S+/SCD register:\S+')[0], PART + 'pin to first flop',
                              'first flop of the segment'))
    return paths


def scan_return(top, part, position):
    paths = []
    for pin, out, far in zip(bits('scan_back_in', 16), bits('scan_back_out', 16), bits('scan_next', 16)):
        path = Path('scan return lane')
        if position == POSITIONS - 1:
            path.add(part, part.source(far, LATCH), PART + 'end latch to pin')
            path.add(top, top.source('%s/%s' % (block(position), pin), driven_by(position, far)), TOP + 'loop at u_correlator_3')
        else:
            path.add(top, top.source('%s/%s' % (block(position), pin), driven_by(position + 1, out)),
                     CHANNEL)
        path.add(part, part.load(pin, re.escape(out) + ' port')[0], PART + 'feedthrough')
        if position == 0:
            path.add(top, top.load('%s/%s' % (block(0), out), r'\S+/D register:\S+')[0], TOP + 'u_correlator_0 to capture flop')
        paths.append(path)
    return paths


# Clocks end at the instance's pin, resets at its synchronizer, test controls
# at the pin.
def control(name, inner):
    def paths(top, part, position):
        path = Path(name).add(top, top.source('%s/%s' % (block(0), name), re.escape(name) + ' port'),
                              TOP + 'port to u_correlator_0')
        for hop in range(position):
            path.add(part, part.source(name + '_out', re.escape(name) + ' port'), PART + 'feedthrough')
            path.add(top, top.source('%s/%s' % (block(hop + 1), name), driven_by(hop, name + '_out')),
                     CHANNEL)
        if inner:
            path.add(part, part.load(name, r'\S+/RESET_B register:\S+')[0], PART + 'pin to synchronizer')
        return [path]
    return paths


BUSES = [
    ('broadcast', broadcast),
    ('return slot', return_slot),
    ('ring', ring_forward),
    ('ring return lane', ring_return),
    ('scan lanes', scan_forward),
    ('scan return lane', scan_return),
    ('clk', control('clk', False)),
    ('ring_clk', control('ring_clk', False)),
    ('rst_n', control('rst_n', True)),
    ('ring_rst_n', control('ring_rst_n', True)),
    ('scan_en', control('scan_en', False)),
    ('test_mode', control('test_mode', False)),
]


# REPORT
def short(master):
    return master.replace('sg13g2_', '')


def summary(paths):
    count = len(paths)
    lengths = collections.Counter()
    cells = collections.Counter()
    for path in paths:
        lengths.update(path.lengths)
        cells.update(path.repeaters)
    repeaters = [len(path.repeaters) for path in paths]
    layers = {layer: lengths[layer] / count for layer in LAYERS + ['patch']}
    return {
        'bits': count,
        'layers': layers,
        'total': sum(layers.values()),
        'low': min(repeaters),
        'high': max(repeaters),
        'mean': sum(repeaters) / count,
        'cells': ', '.join('%s %d' % (short(master), number)
                           for master, number in sorted(cells.items(), key=lambda item: -item[1])),
    }


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += [' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def report(top, part, used):
    rows = []
    for name, paths_of in BUSES:
        for position in range(POSITIONS):
            paths = paths_of(top, part, position)
            if not paths:
                raise SystemExit('bus plan: no path of %s at position %d' % (name, position))
            result = summary(paths)
            repeaters = '%d' % result['low'] if result['low'] == result['high'] else \
                '%d to %d (%.1f)' % (result['low'], result['high'], result['mean'])
            rows.append([name, position, result['bits']]
                        + ['%.0f' % result['layers'][layer] if result['layers'][layer] else '--' for layer in used]
                        + ['%.0f' % result['total'], repeaters])
    headings = ['bus', 'pos.', 'bits'] + [layer.replace('Metal', 'M') for layer in used] + ['total', 'repeaters']
    positions = table(headings, rows)

    rows = []
    for (name, piece), found in Path.pieces.items():
        paths = []
        for lengths, repeaters in found.values():
            path = Path(name)
            path.lengths = lengths
            path.repeaters = repeaters
            paths.append(path)
        result = summary(paths)
        repeaters = '%d' % result['low'] if result['low'] == result['high'] else \
            '%d to %d (%.1f)' % (result['low'], result['high'], result['mean'])
        rows.append([name, piece, result['bits']]
                    + ['%.0f' % result['layers'][layer] if result['layers'][layer] else '--' for layer in used]
                    + ['%.0f' % result['total'], repeaters, result['cells'] or '--'])
    headings[1] = 'piece'
    pieces = table(headings + ['cells, all bits'], rows)

    rows = [[name, level, names, ', '.join(sorted(set(found.values()))), len(found)]
            for (name, level, names), found in Path.stations.items()]
    stations = table(['bus', 'level', 'registers', 'cell', 'count'], rows)
    return '\n\n'.join([positions, pieces, stations])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    requests = commands.add_parser('requests')
    requests.add_argument('correlator')
    requests.add_argument('refiner')
    tables = commands.add_parser('report')
    tables.add_argument('correlator')
    tables.add_argument('refiner')
    tables.add_argument('output')
    arguments = parser.parse_args()

    if arguments.command == 'requests':
        pathlib.Path(arguments.correlator).write_text('\n'.join(correlator_requests()) + '\n')
        pathlib.Path(arguments.refiner).write_text('\n'.join(refiner_requests()) + '\n')
        return

    part = Traces(arguments.correlator, 'correlator')
    top = Traces(arguments.refiner, 'top')
    seen = set()
    for traces in (part, top):
        for lengths in traces.nets.values():
            seen.update(layer for layer, length in lengths.items() if length and layer != 'patch')
    unknown = seen - set(LAYERS)
    if unknown:
        raise SystemExit('bus plan: unknown routing layers %s' % ', '.join(sorted(unknown)))
    used = [layer for layer in LAYERS if layer in seen]
    text = ('Made by scripts/bus_plan.py from %s and %s. Wire per bit in um by layer, and in all with the patches.\n\n'
            % (arguments.correlator, arguments.refiner)) + report(top, part, used) + '\n'
    pathlib.Path(arguments.output).write_text(text)
    print(text)


if __name__ == '__main__':
    sys.exit(main())
