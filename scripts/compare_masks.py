#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

KIT_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
PASSED, DIFFERS, CANNOT_RUN = 0, 1, 2


class CheckError(Exception):
    pass


# LAYER TABLES

def read_lyp(path):
    names = {}
    for entry in ElementTree.parse(path).iter():
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0]
        layer, slash, datatype = source.partition("/")
        if name and slash and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    return names


def read_map(path):
    names = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not (words[2].isdigit() and words[3].isdigit()):
            continue
        if words[0] == "NAME":
            name = words[1].split("/")[0] + ".label"
        else:
            name = words[0] + "." + words[1].split(",")[0].lower()
        names.setdefault((int(words[2]), int(words[3])), name)
    return names


def read_tables(paths):
    if not paths:
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set and no --layer-table is given")
        paths = [Path(os.environ["PDK_ROOT"]) / KIT_TABLE]
    names = {}
    for path in paths:
        try:
            table = read_map(path) if path.suffix == ".map" else read_lyp(path)
        except (OSError, ElementTree.ParseError) as error:
            raise CheckError(f"cannot read layer table {path}: {error}")
        if not table:
            raise CheckError(f"layer table {path} names no layer")
        for layer, name in table.items():
            names.setdefault(layer, name)
    return names


def base_name(name):
    return name.split(".")[0]


# LAYOUTS

def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    return layout


def layers_of(layout):
    return {index: (info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


class Census:
    """Flat shape counts per layer and placements under the top, built only for cells that differ."""

    def __init__(self, layout):
        self.layout = layout
        self.layers = layers_of(layout)
        self.shapes = {}
        self.placements = {layout.top_cell().cell_index(): 1}

    def flat(self, cell_index):
        if cell_index not in self.shapes:
            cell = self.layout.cell(cell_index)
            counts = Counter()
            for index, layer in self.layers.items():
                size = cell.shapes(index).size()
                if size:
                    counts[layer] += size
            children = Counter()
            for instance in cell.each_inst():
                children[instance.cell_index] += instance.size()
            for child, number in children.items():
                for layer, size in self.flat(child).items():
                    counts[layer] += number * size
            self.shapes[cell_index] = counts
        return self.shapes[cell_index]

    def placed(self, cell_index):
        if cell_index not in self.placements:
            total = 0
            for parent in self.layout.cell(cell_index).each_parent_inst():
                total += parent.child_inst().size() * self.placed(parent.parent_cell_index())
            self.placements[cell_index] = total
        return self.placements[cell_index]


# COMPARISON

def compare(before, after):
    census = (Census(before), Census(after))
    rows = defaultdict(lambda: {"removed": 0, "added": 0, "cells": set()})
    current = {}
    diff = db.LayoutDiff()

    def begin_cell(cell_before, cell_after):
        current["cells"] = (cell_before, cell_after)

    def begin_layer(info, index_before, index_after):
        current["layer"] = (info.layer, info.datatype)

    def add(layer, side, number, cell):
        row = rows[layer]
        row["added" if side else "removed"] += number
        row["cells"].add(cell.name)

    def shape_handler(side):
        def handle(*_):
            cell = current["cells"][side]
            add(current["layer"], side, census[side].placed(cell.cell_index()), cell)
        return handle

    # A placement that differs counts every shape of the cell that it places.
    def instance_handler(side):
        def handle(array, _):
            parent = current["cells"][side]
            number = array.size() * census[side].placed(parent.cell_index())
            for layer, size in census[side].flat(array.cell_index).items():
                add(layer, side, number * size, parent)
        return handle

    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only").add(shape_handler(0))
        getattr(diff, f"on_{kind}_in_b_only").add(shape_handler(1))
    diff.on_instance_in_a_only += instance_handler(0)
    diff.on_instance_in_b_only += instance_handler(1)

    # Cells are paired by geometry where their names differ, so renamed via
    # cells compare equal. Boxes and paths become polygons, so the same shape
    # written another way is not a change. Without Verbose the comparison
    # stops at the first difference and reports no shapes.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoProperties
             | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoTextDetails)
    equal = diff.compare(before.top_cell(), after.top_cell(), flags)
    if not equal and not rows:
        raise CheckError("the layouts differ, but no difference could be assigned to a layer")
    return rows


# REPORT

def cell_list(names, shown=3):
    names = sorted(names)
    text = ",".join(names[:shown])
    return text + (f" +{len(names) - shown}" if len(names) > shown else "")


def report(rows, names, allowed):
    header = ("layer", "gds", "shapes", "removed", "added", "cells")
    table = [header]
    refused = []
    for layer in sorted(rows):
        row = rows[layer]
        name = names[layer]
        table.append((name, f"{layer[0]}/{layer[1]}", str(row["removed"] + row["added"]), str(row["removed"]),
                      str(row["added"]), cell_list(row["cells"])))
        if base_name(name) not in allowed:
            refused.append(f"{name} ({layer[0]}/{layer[1]})")
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines = []
    for line in table:
        cells = [line[0].ljust(widths[0]), line[1].ljust(widths[1])]
        cells += [value.rjust(width) for value, width in zip(line[2:5], widths[2:5])]
        lines.append("  ".join(cells + [line[5]]).rstrip())
    for item in refused:
        lines.append(f"not allowed to change: {item}")
    if refused:
        lines.append(f"FAIL {len(refused)} of {len(rows)} differing layers may not change")
    elif rows:
        lines.append(f"PASS {len(rows)} differing {'layer is' if len(rows) == 1 else 'layers are'} allowed to change")
    else:
        lines.append("PASS no layer differs")
    return lines, refused


# MAIN

def check(arguments):
    names = read_tables(arguments.layer_table)
    known = {base_name(name) for name in names.values()}
    unknown = sorted(set(arguments.allow) - known)
    if unknown:
        raise CheckError(f"allowed layers not in the layer table: {' '.join(unknown)}")

    before = read_layout(arguments.before)
    after = read_layout(arguments.after)
    if before.top_cell().name != after.top_cell().name:
        raise CheckError(f"top cells differ: {before.top_cell().name} and {after.top_cell().name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CheckError(f"database units differ: {before.dbu} and {after.dbu}")

    unnamed = set()
    for layout, path in ((before, arguments.before), (after, arguments.after)):
        unnamed |= {(layer, str(path)) for layer in layers_of(layout).values() if layer not in names}
    if unnamed:
        listed = ", ".join(f"{layer[0]}/{layer[1]} in {path}" for layer, path in sorted(unnamed))
        raise CheckError(f"layers without a name in the layer table: {listed}")

    rows = compare(before, after)
    return report(rows, names, set(arguments.allow))


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files of one top cell layer by layer.",
        epilog="Exit status 0 when every differing layer is allowed, 1 when another layer differs "
               "and 2 when the files cannot be compared.")
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--allow", nargs="+", default=[], metavar="LAYER",
                        help="layers that may change, by name and in every datatype (Metal1)")
    parser.add_argument("--layer-table", type=Path, action="append", metavar="FILE",
                        help=f"KLayout .lyp or flow .map file, default $PDK_ROOT/{KIT_TABLE}")
    parser.add_argument("--out", type=Path, help="file for the table")
    arguments = parser.parse_args()

    # A stale report must not outlive a run that could not compare.
    if arguments.out and arguments.out.exists():
        arguments.out.unlink()
    start = time.monotonic()
    try:
        lines, refused = check(arguments)
    except CheckError as error:
        print(f"masks: {error}", file=sys.stderr)
        return CANNOT_RUN

    print("\n".join(lines))
    print(f"compared {arguments.before} and {arguments.after} in {time.monotonic() - start:.1f} s")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(lines) + "\n")
    return DIFFERS if refused else PASSED


if __name__ == "__main__":
    sys.exit(main())
