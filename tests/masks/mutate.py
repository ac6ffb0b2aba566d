#!/usr/bin/env python3
import argparse
import struct
import sys
from pathlib import Path

import klayout.db as db

STANDARD_CELL = "sg13g2_inv_1"
ACTIV = db.LayerInfo(1, 0)
METAL3 = db.LayerInfo(30, 0)
UNNAMED = db.LayerInfo(999, 0)
VIA3_CELL = "VIA_Via3_XY"
SHIFT = 200  # database units, 0.2 um
BGNSTR, ENDSTR, ENDLIB = 0x05, 0x07, 0x04


def first_shape(cell, layout, info):
    index = layout.find_layer(info)
    if index is None or cell.shapes(index).is_empty():
        sys.exit(f"{cell.name} has no shape on {info}")
    return next(iter(cell.shapes(index).each()))


# FAULTS

def base_layer(layout):
    cell = layout.cell(STANDARD_CELL)
    if cell is None:
        sys.exit(f"no cell {STANDARD_CELL}")
    shape = first_shape(cell, layout, ACTIV)
    before = str(shape)
    shape.transform(db.Trans(0, 10))
    return f"{STANDARD_CELL} {before} moved up by 10 nm on Activ"


def metal3(layout):
    shape = first_shape(layout.top_cell(), layout, METAL3)
    before = str(shape)
    shape.transform(db.Trans(0, SHIFT))
    return f"top {before} moved up by 0.2 um on Metal3"


def via_moved(layout):
    for instance in layout.top_cell().each_inst():
        if instance.cell.name == VIA3_CELL:
            before = str(instance.trans)
            instance.transform(db.Trans(SHIFT, 0))
            return f"top {VIA3_CELL} at {before} moved right by 0.2 um"
    sys.exit(f"the top places no {VIA3_CELL}")


def top_renamed(layout):
    top = layout.top_cell()
    before = top.name
    top.name = before + "_other"
    return f"top cell {before} renamed {top.name}"


def unnamed_layer(layout):
    top = layout.top_cell()
    top.shapes(layout.layer(UNNAMED)).insert(db.Box(0, 0, 1000, 1000))
    return f"top box on {UNNAMED}, a layer that the kit does not name"


def renamed(layout):
    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    for cell in vias:
        cell.name += "_renamed"
    return f"{len(vias)} via cells renamed"


# The structures are reversed in the stream itself, because the writer puts
# cells in its own order whatever order they were made in.
def reverse_structures(path):
    data = path.read_bytes()
    structures = []
    first = start = end = None
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            sys.exit(f"{path}: bad record at byte {position}")
        if kind == BGNSTR:
            start = position
            first = position if first is None else first
        elif kind == ENDSTR:
            structures.append(data[start:position + length])
        elif kind == ENDLIB:
            end = position
            break
        position += length
    if first is None or end is None:
        sys.exit(f"{path}: no structures or no end of library")
    path.write_bytes(data[:first] + b"".join(reversed(structures)) + data[end:])
    return len(structures)


def truncated(source, target):
    data = source.read_bytes()
    target.write_bytes(data[:len(data) // 2])
    return f"first {len(data) // 2} of {len(data)} bytes"


EDITS = {"base_layer": base_layer, "metal3": metal3, "via_moved": via_moved,
         "top_renamed": top_renamed, "unnamed_layer": unnamed_layer, "renamed": renamed}
CASES = sorted(EDITS) + ["truncated"]


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a GDS file.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("cases", nargs="+", choices=CASES)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    for case in arguments.cases:
        target = arguments.work / f"{case}.gds"
        if case == "truncated":
            note = truncated(arguments.gds, target)
        else:
            layout = db.Layout()
            layout.read(str(arguments.gds))
            note = EDITS[case](layout)
            layout.write(str(target))
            if case == "renamed":
                note += f", {reverse_structures(target)} cells written in reverse order"
        print(f"{case}: {note}")


if __name__ == "__main__":
    main()
