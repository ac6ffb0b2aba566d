"""Lists the ten worst setup and hold paths of each level, mode and corner with the class of each path."""

import argparse
import pathlib
import re
import sys

LEVELS = ('correlator', 'refiner')
MODES = ('func', 'shift', 'capture')
CORNERS = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}
CHECKS = {'setup': 'max', 'hold': 'min'}
CLASSES = ('feedthrough', 'macro', 'port', 'crossing', 'shift', 'internal')
COUNT = 10

PIN_LINE = re.compile(r'^\s*(?:-?[0-9.]+\s+)+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$')
SLACK = re.compile(r'^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$')
POINT = re.compile(r'^(Startpoint|Endpoint): (\S+)(?:\s+\((.*)\))?\s*$')
CLOCKED = re.compile(r'(?:clocked by|clock) (\S+?)\)?$')
INSTANCE = re.compile(r'^(u_correlator_[0-3])(?:/|$)')
SCAN_PORT = re.compile(r'(^|/)(scan_in|scan_next|scan_out|scan_back_in|scan_back_out)(\[|$)')


class ReportError(Exception):
    pass


def parse_block(text, where):
    lines = text.splitlines()
    path = {'start': None, 'end': None, 'group': None, 'type': None, 'slack': None,
            'start_kind': '', 'end_kind': '', 'pins': []}
    pending = None
    for line in lines:
        match = POINT.match(line)
        if match:
            key = 'start' if match.group(1) == 'Startpoint' else 'end'
            path[key] = match.group(2)
            path[key + '_kind'] = match.group(3) or ''
            pending = None if match.group(3) else key
            continue
        if pending and line.strip().startswith('('):
            path[pending + '_kind'] = line.strip()[1:-1]
            pending = None
            continue
        pending = None
        if line.startswith('Path Group: '):
            path['group'] = line[len('Path Group: '):].strip()
        elif line.startswith('Path Type: '):
            path['type'] = line[len('Path Type: '):].strip()
        elif 'data arrival time' in line and not path.get('arrived'):
            path['arrived'] = True
        elif not path.get('arrived'):
            pin = PIN_LINE.match(line)
            if pin:
                path['pins'].append((pin.group(1), pin.group(2)))
        match = SLACK.match(line)
        if match:
            path['slack'] = float(match.group(1))
    missing = [key for key in ('start', 'end', 'type', 'slack') if path[key] is None]
    if missing or not path.get('arrived') or not path['pins']:
        raise ReportError('%s: unreadable path block (no %s): %s'
                          % (where, ', '.join(missing) or 'data path', ' '.join(lines[:2])[:160]))
    return path


def read_paths(file, path_type=None):
    if not file.is_file():
        raise ReportError('%s: missing report' % file)
    text = file.read_text()
    cut = text.find('\nPARTITION BUDGETS')
    if cut >= 0:
        text = text[:cut]
    starts = [match.start() for match in re.finditer(r'^Startpoint: ', text, re.M)]
    if not starts:
        raise ReportError('%s: no path in report' % file)
    paths = []
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else len(text)
        paths.append(parse_block(text[start:stop], '%s, path %d' % (file, index + 1)))
    if path_type:
        paths = [path for path in paths if path['type'] == path_type]
        if not paths:
            raise ReportError('%s: no path of type %s' % (file, path_type))
    return paths


def clock_of(kind):
    match = CLOCKED.search(kind)
    return match.group(1) if match else None


def instance_of(name):
    match = INSTANCE.match(name)
    return match.group(1) if match else None


def data_pins(path):
    """Pins from the startpoint on; the clock network before it is left out."""
    pins = path['pins']
    start = path['start']
    for index, (pin, cell) in enumerate(pins):
        if pin == start or pin.startswith(start + '/'):
            return pins[index:]
    return pins


def classify(path, level, mode):
    start_kind, end_kind = path['start_kind'], path['end_kind']
    start_port = start_kind.startswith('input port')
    end_port = end_kind.startswith('output port')
    pins = data_pins(path)

    names = [path['start'], path['end']] + [pin for pin, cell in pins]
    ends = [pins[0], pins[-1]]
    if any(cell.startswith('RM_IHPSG13') for pin, cell in ends):
        return 'macro'

    scan = any(SCAN_PORT.search(name) or name.endswith('/SCD') for name in names)
    scan = scan or any(re.search(r'(^|/)scan_(lockup|capture)_', name) for name in names[:2])
    if scan:
        return 'shift'

    if start_port and end_port:
        return 'feedthrough'
    if level != 'correlator':
        outer = {instance_of(path['start']), instance_of(path['end'])}
        crossed = {instance_of(pin) for pin, cell in pins} - outer - {None}
        if crossed:
            return 'feedthrough'
    if start_port or end_port:
        return 'port'
    if level != 'correlator' and instance_of(path['start']) != instance_of(path['end']):
        return 'port'

    launch, capture = clock_of(start_kind), clock_of(end_kind)
    if launch and capture and launch != capture:
        return 'crossing'
    if mode == 'shift':
        return 'shift'
    return 'internal'


def worst(paths, level, mode):
    """The ten worst paths, and the slack down to which no group was cut short."""
    by_group = {}
    for path in paths:
        by_group.setdefault(path['group'], []).append(path['slack'])
    largest = max(len(slacks) for slacks in by_group.values())
    cut = [max(slacks) for slacks in by_group.values() if len(slacks) == largest]
    ranked = sorted(paths, key=lambda path: path['slack'])[:COUNT]
    for path in ranked:
        path['class'] = classify(path, level, mode)
    complete = min(cut) if len(by_group) > 1 else None
    return ranked, complete


def literal(text):
    return '``%s``' % text


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('signoff', type=pathlib.Path,
                        help='sign-off folder holding correlator/ and refiner/')
    parser.add_argument('--correlator', type=pathlib.Path, help='the correlator run, if not SIGNOFF/correlator')
    parser.add_argument('--refiner', type=pathlib.Path, help='the top run, if not SIGNOFF/refiner')
    parser.add_argument('--flat', type=pathlib.Path, default=pathlib.Path('build/flat'),
                        help='folder of the flat reports MODE_CORNER.rpt')
    parser.add_argument('--rst', type=pathlib.Path, help='write the tables here rather than to stdout')
    options = parser.parse_args()

    folders = {level: getattr(options, level) or options.signoff / level for level in LEVELS}
    sections = []
    counts = []
    try:
        for level in LEVELS + ('flat',):
            for mode in MODES:
                for corner, corner_name in CORNERS.items():
                    if level == 'flat':
                        flat = options.flat / ('%s_%s.rpt' % (mode, corner))
                        everything = read_paths(flat)
                    for check, path_type in CHECKS.items():
                        if level == 'flat':
                            paths = [path for path in everything if path['type'] == path_type]
                            if not paths:
                                raise ReportError('%s: no path of type %s' % (flat, path_type))
                        else:
                            report = folders[level] / 'timing' / mode / corner_name / ('%s.rpt' % check)
                            paths = read_paths(report, path_type)
                        ranked, complete = worst(paths, level, mode)
                        sections.append((level, mode, corner, check, ranked, complete))
                        tally = {name: 0 for name in CLASSES}
                        for path in ranked:
                            tally[path['class']] += 1
                        counts.append([level, mode, corner, check] + [tally[name] or '' for name in CLASSES]
                                      + ['%.3f' % ranked[0]['slack']])
    except ReportError as error:
        sys.exit('worst paths: %s' % error)

    out = ['Worst paths by class', '====================', '',
           'Made by ``scripts/worst_paths.py`` from the sign-off reports in ``%s`` and ``%s``'
           % (folders['correlator'], folders['refiner']),
           'and the flat reports in ``%s``.' % options.flat, '',
           'Classes among the ten worst paths', '---------------------------------', '']
    out += table(['level', 'mode', 'corner', 'check'] + list(CLASSES) + ['worst ns'], counts)
    for level, mode, corner, check, ranked, complete in sections:
        title = '%s, %s, %s, %s' % (level, mode, corner, check)
        out += ['', title, '-' * len(title), '']
        rows = [[rank, '%.3f' % path['slack'], path['class'], literal(path['start']), literal(path['end'])]
                for rank, path in enumerate(ranked, 1)]
        out += table(['rank', 'slack ns', 'class', 'startpoint', 'endpoint'], rows)
        if complete is not None and ranked[-1]['slack'] > complete:
            out += ['', 'The report cuts each path group short, so the list is complete only down to %.3f ns.'
                    % complete]
    text = '\n'.join(out) + '\n'
    if options.rst:
        options.rst.parent.mkdir(parents=True, exist_ok=True)
        options.rst.write_text(text)
        print('worst paths: %d tables in %s' % (len(sections), options.rst))
    else:
        sys.stdout.write(text)


if __name__ == '__main__':
    main()
