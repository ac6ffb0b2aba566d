#!/usr/bin/env python3
"""Puts the routed touched nets of the routing session into the patched DEF."""

import argparse
import re
import sys

PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def net_entries(lines):
    """Yields (name, first, last) for each net of the NETS section, with 0-based line spans."""
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if not inside:
            inside = text.startswith('NETS ')
            continue
        if text.startswith('END NETS'):
            if start is not None:
                raise ValueError(f'net {name} has no end before END NETS')
            return
        if start is None:
            if not text.startswith('- '):
                raise ValueError(f'line {number + 1}: expected a net, read {text[:60]!r}')
            start = number
            name = text.split()[1]
        if text.endswith(';'):
            yield name, start, number
            start = None
    raise ValueError('no END NETS')


def pins(entry):
    """The net's connections, read up to its first property."""
    text = ' '.join(line.strip() for line in entry)
    head = text.split(' + ', 1)[0]
    return sorted(PIN.findall(head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched', help='DEF with the new connections and the touched nets unrouted')
    parser.add_argument('routed', help='DEF of the routing session')
    parser.add_argument('touched', help='list of touched nets')
    parser.add_argument('output')
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    with open(arguments.routed) as handle:
        routed_lines = handle.readlines()
    routed = {name: routed_lines[first:last + 1] for name, first, last in net_entries(routed_lines)
              if name in touched}
    missing = [name for name in touched if name not in routed]
    if missing:
        sys.exit(f'splice: the routing session has no routed entry for {", ".join(missing)}')
    for name, entry in routed.items():
        if not any('+ ROUTED' in line for line in entry):
            sys.exit(f'splice: {name} is not routed')

    with open(arguments.patched) as handle:
        patched_lines = handle.readlines()
    spans = {name: (first, last) for name, first, last in net_entries(patched_lines) if name in touched}
    if len(spans) != len(touched):
        sys.exit('splice: the patched DEF lacks ' + ', '.join(sorted(set(touched) - set(spans))))
    for name, (first, last) in spans.items():
        if any('+ ROUTED' in line for line in patched_lines[first:last + 1]):
            sys.exit(f'splice: {name} still has wires in the patched DEF')

    for name, (first, last) in spans.items():
        if pins(patched_lines[first:last + 1]) != pins(routed[name]):
            sys.exit(f'splice: {name} connects other pins in the routing session')

    output = []
    position = 0
    for name, (first, last) in sorted(spans.items(), key=lambda item: item[1][0]):
        output.extend(patched_lines[position:first])
        output.extend(routed[name])
        position = last + 1
    output.extend(patched_lines[position:])
    with open(arguments.output, 'w') as handle:
        handle.writelines(output)
    print(f'splice: {len(spans)} touched nets routed into {arguments.output}')


if __name__ == '__main__':
    main()
