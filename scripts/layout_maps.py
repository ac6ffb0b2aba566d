#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

EXCLUDED = ("sg13g2_fill", "sg13g2_decap")
ROTATED = {"E", "W", "FE", "FW"}
# Routing layers of the demand map: track pitch (um) and whether the tracks run vertically.
GUIDE_LAYERS = {"Metal2": (0.48, True), "Metal3": (0.42, False), "Metal4": (0.48, True), "Metal5": (0.42, False)}
BLOCKED = (150, 150, 150)
OUTLINE = (255, 255, 255)
DENSITY_RAMP = [(0.0, (15, 15, 60)), (0.3, (40, 80, 200)), (0.55, (40, 170, 90)),
                (0.7, (230, 220, 50)), (0.85, (240, 130, 30)), (1.0, (200, 20, 20))]
DEMAND_RAMP = [(0.0, (15, 15, 60)), (0.4, (40, 80, 200)), (0.8, (40, 170, 90)),
               (1.0, (230, 220, 50)), (1.2, (240, 90, 20)), (1.5, (255, 60, 255))]
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
RECORD = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


# INPUTS

class MapError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = [None, None]
            elif name and words[0] == "CLASS" and macros[name][0] is None:
                macros[name][0] = words[1] if len(words) > 1 else ""
            elif name and words[0] == "SIZE" and macros[name][1] is None:
                if len(words) < 4 or words[2] != "BY":
                    raise MapError(f"{path}: cannot parse SIZE of macro {name}")
                macros[name][1] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    if not macros:
        raise MapError("the LEF files define no macro")
    return macros


def read_def(path):
    with open(path, "rb") as f:
        f.seek(0, 2)
        f.seek(max(0, f.tell() - 4096))
        if b"END DESIGN" not in f.read():
            raise MapError(f"{path} does not end with END DESIGN (truncated?)")
    units = die = count = None
    lines = []
    with open(path, errors="replace") as f:
        for line in f:
            if count is not None:
                if line.strip().startswith("END COMPONENTS"):
                    break
                lines.append(line)
                continue
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(points) < 2:
                    raise MapError(f"{path}: cannot parse DIEAREA")
                xs, ys = zip(*points)
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["COMPONENTS"] and len(words) > 1:
                count = int(words[1])
        else:
            raise MapError(f"{path} has no complete COMPONENTS section")
    if units is None or die is None:
        raise MapError(f"{path} has no UNITS DISTANCE MICRONS or no DIEAREA before COMPONENTS")
    *records, rest = "".join(lines).split(";")
    if rest.strip() or len(records) != count:
        raise MapError(f"{path}: COMPONENTS declares {count} components, {len(records)} parsed")
    components = []
    for record in records:
        head, place = RECORD.match(record), PLACEMENT.search(record)
        if not head:
            raise MapError(f"{path}: cannot parse component {record.strip()[:80]!r}")
        if not place:
            raise MapError(f"{path}: component {head.group(1)} has no placement")
        components.append((head.group(1), head.group(2), int(place.group(1)), int(place.group(2)), place.group(3)))
    return units, die, components


def read_guide(path):
    nets, name, rects = [], None, None
    with open(path, errors="replace") as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            try:
                if rects is None and name is None and len(words) == 1 and words != ["("]:
                    name = words[0]
                elif rects is None and name is not None and words == ["("]:
                    rects = []
                elif rects is not None and words == [")"]:
                    nets.append((name, rects))
                    name = rects = None
                elif rects is not None and len(words) == 5:
                    rects.append((*map(int, words[:4]), words[4]))
                else:
                    raise ValueError
            except ValueError:
                raise MapError(f"{path}:{number}: cannot parse {line.strip()!r}") from None
    if name is not None or not nets:
        raise MapError(f"{path} is empty or ends inside net {name}")
    return nets


# MAPS

# Bin index and overlap of the intervals [low, high) with each bin they reach
def overlaps(low, high, bounds):
    count = len(bounds) - 1
    first = np.clip(np.searchsorted(bounds, low, "right") - 1, 0, count - 1)
    last = np.clip(np.searchsorted(bounds, high, "left") - 1, 0, count - 1)
    steps = []
    for offset in range(int((last - first).max()) + 1):
        index = np.minimum(first + offset, count - 1)
        length = np.clip(np.minimum(high, bounds[index + 1]) - np.maximum(low, bounds[index]), 0, None)
        steps.append((index, length * (first + offset <= last)))
    return steps


def spread(rects, ex, ey):
    grid = np.zeros((len(ey) - 1, len(ex) - 1))
    if rects:
        x0, y0, x1, y1 = np.asarray(rects, float).T
        for i, dx in overlaps(x0, x1, ex):
            for j, dy in overlaps(y0, y1, ey):
                np.add.at(grid, (j, i), dx * dy)
    return grid


def edges(low, high, step):
    count = int(np.ceil((high - low) / step - 1e-9))
    return np.minimum(low + step * np.arange(count + 1), high)


def colour(values, stops):
    xs = [s for s, _ in stops]
    return np.stack([np.interp(values, xs, [c[k] for _, c in stops]) for k in range(3)], -1)


def picture(rgb, step, origin, blocks):
    ny, nx, _ = rgb.shape
    scale = max(2, min(8, 800 // max(nx, ny)))
    image = np.repeat(np.repeat(rgb[::-1].astype(np.uint8), scale, 0), scale, 1)
    height, width = ny * scale, nx * scale
    for bx0, by0, bx1, by1 in blocks:
        c0, c1 = [min(width - 1, max(0, int((v - origin[0]) * scale / step))) for v in (bx0, bx1 - 1e-6)]
        r0, r1 = [min(height - 1, max(0, int(height - (v - origin[1]) * scale / step))) for v in (by1 - 1e-6, by0)]
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = OUTLINE
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = OUTLINE
    return image


# OUTPUT

def png(image):
    height, width, _ = image.shape
    raw = np.hstack([np.zeros((height, 1), np.uint8), image.reshape(height, -1)]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def density_map(args, units, die, components, macros, text):
    cells, blocks, skipped, ignored = [], [], 0, Counter()
    for name, master, x, y, orient in components:
        kind, size = macros.get(master, (None, None))
        if size is None:
            raise MapError(f"master {master} of {name} has no SIZE in the LEF files")
        w, h = size[::-1] if orient in ROTATED else size
        box = (x / units, y / units, x / units + w, y / units + h)
        if kind == "CORE" and master.startswith(EXCLUDED):
            skipped += 1
        elif kind == "CORE":
            cells.append(box)
        elif kind == "BLOCK":
            blocks.append(box)
        else:
            ignored[kind] += 1
    dx0, dy0, dx1, dy1 = [v / units for v in die]
    ex, ey = edges(dx0, dx1, args.bin), edges(dy0, dy1, args.bin)
    area = spread(cells, ex, ey)
    whole = np.outer(np.diff(ey), np.diff(ex))
    free = np.clip(whole - spread(blocks, ex, ey), 0, None)
    opened = free > 1e-6 * whole
    if not opened.any():
        raise MapError("no bin has free area")
    density = np.where(opened, area / np.where(opened, free, 1), 0)
    rgb = np.where(opened[..., None], colour(density, DENSITY_RAMP), BLOCKED)
    densities, weights = density[opened], free[opened]
    order = np.argsort(densities)
    percentile95 = densities[order][np.searchsorted(np.cumsum(weights[order]) / weights.sum(), 0.95)]
    text += [f"die {dx1 - dx0:.2f} x {dy1 - dy0:.2f} um, bins {args.bin:g} um ({len(ex) - 1} x {len(ey) - 1})",
             f"standard cells {len(cells)} ({area.sum():.0f} um2), fill/decap excluded {skipped}, "
             f"blocks {len(blocks)}, other classes ignored {dict(ignored) or 0}",
             f"free area (die minus blocks) {weights.sum():.0f} um2",
             f"density = standard-cell area / free area of the bin, weighted by free area: "
             f"mean {area[opened].sum() / weights.sum():.1%}, 95th percentile {percentile95:.1%}"]
    text.append("free area above " + ", ".join(f"{limit:.0%}: {weights[densities > limit].sum() / weights.sum():.1%}"
                                            for limit in (0.7, 0.85, 1.0)))
    for axis, label, e in ((1, "x (west to east)", ex), (0, "y (south to north)", ey)):
        bands = []
        for group in np.array_split(np.arange(len(e) - 1), 5):
            pick = (slice(None), group) if axis else (group, slice(None))
            share = area[pick][opened[pick]].sum() / max(free[pick][opened[pick]].sum(), 1e-9)
            bands.append(f"{e[group[0]]:.0f}-{e[group[-1] + 1]:.0f} um {share:.1%}")
        text.append(f"profile in {label}: " + "; ".join(bands))
    text.append("ten densest bins (x, y range in um, density, free share of bin):")
    rows, cols = np.nonzero(opened)
    for k in np.argsort(-density[rows, cols], kind="stable")[:10]:
        j, i = rows[k], cols[k]
        text.append(f"  x {ex[i]:.1f}-{ex[i + 1]:.1f} y {ey[j]:.1f}-{ey[j + 1]:.1f}  "
                    f"{density[j, i]:.1%}  {free[j, i] / whole[j, i]:.0%}")
    return picture(rgb, args.bin, (dx0, dy0), blocks), blocks


def guide_map(path, units, die, blocks, text):
    nets = read_guide(path)
    sizes = Counter()
    for _, rects in nets:
        sizes.update(v for x1, y1, x2, y2, _ in rects for v in (x2 - x1, y2 - y1))
    step = sizes.most_common(1)[0][0]
    if step <= 0:
        raise MapError(f"{path}: cannot infer the gcell size")
    # The router's grid: whole gcells from the die's lower left, the last one taking the remainder.
    nx, ny = max(1, (die[2] - die[0]) // step), max(1, (die[3] - die[1]) // step)
    ex = np.append(die[0] + step * np.arange(nx), die[2])
    ey = np.append(die[1] + step * np.arange(ny), die[3])
    covered = {layer: [] for layer in GUIDE_LAYERS}
    for _, rects in nets:
        seen = {layer: set() for layer in GUIDE_LAYERS}
        for x1, y1, x2, y2, layer in rects:
            if layer in seen:
                i0, i1 = max(0, (x1 - die[0]) // step), min(nx - 1, -((die[0] - x2) // step) - 1)
                j0, j1 = max(0, (y1 - die[1]) // step), min(ny - 1, -((die[1] - y2) // step) - 1)
                seen[layer].update(j * nx + i for j in range(j0, j1 + 1) for i in range(i0, i1 + 1))
        for layer, flat in seen.items():
            covered[layer].extend(flat)
    ratios = []
    for layer, (pitch, vertical) in GUIDE_LAYERS.items():
        demand = np.bincount(np.asarray(covered[layer], int), minlength=nx * ny).reshape(ny, nx)
        span = np.diff(ex) if vertical else np.diff(ey)[:, None]
        tracks = np.maximum(np.floor(span / units / pitch + 1e-9), 1) * np.ones((ny, nx))
        ratios.append(demand / tracks)
    ratios = np.array(ratios)
    worst = ratios.max(0)
    names = list(GUIDE_LAYERS)
    text += ["", f"guides {path}: {len(nets)} nets, gcell {step / units:g} um ({nx} x {ny})",
             "demand = nets whose guides cover the gcell / tracks through it (pitch 0.48 um on Metal2 and Metal4,",
             "0.42 um on Metal3 and Metal5); a demand proxy only: blockages, pins, vias and the router's own",
             "capacity and overflow are not counted",
             "ten hottest gcells (x, y range in um, layer, ratio):"]
    for k in np.argsort(-worst, axis=None, kind="stable")[:10]:
        j, i = divmod(int(k), nx)
        text.append(f"  x {ex[i] / units:.1f}-{ex[i + 1] / units:.1f} y {ey[j] / units:.1f}-{ey[j + 1] / units:.1f}  "
                    f"{names[int(ratios[:, j, i].argmax())]}  {worst[j, i]:.2f}")
    text.append(f"share of all {nx * ny} gcells over 0.8 / 1.0:")
    text += [f"  {layer}: {(r > 0.8).mean():.1%} / {(r > 1.0).mean():.1%}" for layer, r in zip(names, ratios)]
    origin = (die[0] / units, die[1] / units)
    return picture(colour(worst, DEMAND_RAMP), step / units, origin, blocks)


def main():
    parser = argparse.ArgumentParser(description="Density and global-route demand maps of a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guide")
    parser.add_argument("--bin", type=float, default=14.4)
    parser.add_argument("--out", required=True, metavar="PREFIX")
    args = parser.parse_args()
    try:
        if args.bin <= 0:
            raise MapError("--bin must be positive")
        macros = {name: tuple(value) for name, value in read_lef(args.lef).items()}
        units, die, components = read_def(args.def_file)
        text = [f"DEF {args.def_file}"]
        density, blocks = density_map(args, units, die, components, macros, text)
        outputs = {"_density.png": png(density)}
        if args.guide:
            outputs["_guides.png"] = png(guide_map(args.guide, units, die, blocks, text))
        outputs["_maps.txt"] = ("\n".join(text) + "\n").encode()
        for suffix, data in outputs.items():
            Path(args.out + suffix + ".part").write_bytes(data)
        for suffix in outputs:
            os.replace(args.out + suffix + ".part", args.out + suffix)
    except (MapError, OSError, ValueError) as error:
        print(f"layout_maps: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
