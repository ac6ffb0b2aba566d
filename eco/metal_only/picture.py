#!/usr/bin/env python3
"""Draws the top's strip from the changed DEF with the used spares and the touched nets marked."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SIZE = re.compile(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', re.M)
MACRO = re.compile(r'^MACRO\s+(\S+)(.*?)^END\s+\1\s*$', re.M | re.S)
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for match in MACRO.finditer(text):
            size = SIZE.search(match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, wanted_nets):
    units = None
    components = []
    routes = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = int(text.split()[3])
            elif text.startswith('COMPONENTS '):
                section = 'components'
            elif text.startswith('NETS '):
                section = 'nets'
            elif text.startswith('END '):
                section = None
            elif section == 'components':
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            elif section == 'nets':
                entry.append(text)
                if text.endswith(';'):
                    name = entry[0].split()[1]
                    if name in wanted_nets:
                        routes[name] = ' '.join(entry)
                    entry = []
    if units is None:
        sys.exit('picture: no DEF units')
    return units, components, routes


def segments(route):
    """Straight pieces of a DEF route as ((x0, y0), (x1, y1)) in DEF units."""
    pieces = []
    for part in re.split(r'\+ ROUTED|\bNEW\b', route)[1:]:
        points = []
        for x, y in POINT.findall(part):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y)))
        pieces.extend(zip(points, points[1:]))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('used')
    parser.add_argument('touched')
    parser.add_argument('output')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--strip', type=float, nargs=4, metavar=('X0', 'Y0', 'X1', 'Y1'), required=True,
                        help='window of the whole picture, in um')
    parser.add_argument('--zoom', help='second picture of the change, zoomed to its spares and nets')
    arguments = parser.parse_args()

    with open(arguments.used) as handle:
        used = {line.split('\t')[1] for line in handle if line.startswith('used\t')}
    with open(arguments.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    if not used or not touched:
        sys.exit('picture: no used spares or touched nets')
    sizes = read_sizes(arguments.lef)
    units, components, routes = read_def(arguments.def_file, touched)
    missing = touched - set(routes)
    if missing:
        sys.exit('picture: no route for ' + ', '.join(sorted(missing)))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('strip')
    layers = {name: layout.layer(number, 0, name) for number, name in
              enumerate(['cells', 'macros', 'spares', 'nets', 'used'], start=1)}
    found = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ('W', 'E', 'FW', 'FE'):
            width, height = height, width
        if name in used:
            layer = 'used'
            found.add(name)
        elif name.startswith('spare_'):
            layer = 'spares'
        elif master.startswith('RM_IHPSG13') or master == 'correlator':
            layer = 'macros'
        elif master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap'):
            continue
        else:
            layer = 'cells'
        box = db.Box(x, y, x + width, y + height)
        # A used spare is drawn 4 um larger all round, so that it shows beside its nets.
        if layer == 'used':
            box = box.enlarged(4 * units, 4 * units)
        top.shapes(layers[layer]).insert(box)
    if found != used:
        sys.exit('picture: used spares not in the DEF: ' + ', '.join(sorted(used - found)))

    # Nets are drawn 2 um wide, so that they show at the strip's scale.
    net_box = db.Box()
    for route in routes.values():
        for (x0, y0), (x1, y1) in segments(route):
            path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], 2 * units, units, units)
            top.shapes(layers['nets']).insert(path)
            net_box += path.bbox()

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.show_layout(layout, False)
    view.max_hier()
    colours = {'cells': 0xc8c8c8, 'macros': 0x8080a0, 'spares': 0xf0a000, 'nets': 0x0050ff, 'used': 0xe00000}
    for name, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f'{layout.get_info(index).layer}/0@1'
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.delete_layer(view.begin_layers())

    x0, y0, x1, y1 = arguments.strip
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(arguments.output, int((x1 - x0) / 2), int((y1 - y0) / 2))
    if arguments.zoom:
        box = net_box.to_dtype(layout.dbu).enlarged(40, 40)
        view.zoom_box(box)
        view.save_image(arguments.zoom, int(box.width() * 3), int(box.height() * 3))
    print(f'picture: {len(used)} used spares and {len(routes)} nets drawn')


if __name__ == '__main__':
    main()
