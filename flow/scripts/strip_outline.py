#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SITE = 0.48
ROW = 3.78
INSTANCE = re.compile(r"^\s*(\\?[\w$.\[\]]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for line in path.read_text().splitlines():
        match = pattern.match(line.split("#", 1)[0])
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Size the top's strip from its netlist and write the outline settings.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--settings", type=Path, required=True, help="the top's flow settings")
    parser.add_argument("--block-lef", type=Path, required=True, help="abstract of the hardened block")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and memory LEF")
    parser.add_argument("--block", default="correlator")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    try:
        growth = float(settings["STRIP_GROWTH"])
        utilization = float(settings["STRIP_UTILIZATION"])
        channel = float(settings["INSTANCE_CHANNEL"])
        end_strip = float(settings["END_STRIP"])
        margin = float(settings["CORE_MARGIN_X"])
        least_strip = float(settings["LEAST_STRIP"])
        widest_strip = float(settings["WIDEST_STRIP"])
        set_strip = float(settings["SET_STRIP"]) if settings.get("SET_STRIP") else None
    except (KeyError, ValueError) as error:
        print(f"strip_outline: setting {error} missing or not a number in {args.settings}", file=sys.stderr)
        return 1
    block_sizes = lef_sizes([args.block_lef])
    if args.block not in block_sizes:
        print(f"strip_outline: no {args.block} in {args.block_lef}", file=sys.stderr)
        return 1
    block_width, block_height = block_sizes[args.block]
    rows = round(block_height / ROW) + 1

    sizes = lef_sizes(args.lef)
    cells = macros = 0.0
    blocks = 0
    unknown = set()
    for master, _ in INSTANCE.findall(args.netlist.read_text()):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if master == args.block:
            blocks += 1
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("sg13g2_"):
            cells += width * height
        else:
            macros += width * height
    if unknown:
        print(f"strip_outline: no LEF for {', '.join(sorted(unknown)[:5])}", file=sys.stderr)
        return 1
    if blocks != 4:
        print(f"strip_outline: expected four {args.block} instances, found {blocks}", file=sys.stderr)
        return 1

    # The strip, the channels and the end strip share one utilization; the instances count as neither.
    core_height = rows * ROW
    free = (cells * growth + macros) / utilization
    core_width = (free + blocks * block_width * block_height) / core_height
    rule = core_width - blocks * (channel + block_width) - end_strip
    strip = max(rule, least_strip)
    strip = math.ceil(round(strip / SITE, 6)) * SITE
    needed = strip

    # The strip never grows past the widest that chip integration has been
    # given, unless a release sets it outright, when the rule is only reported.
    if set_strip is not None:
        strip = set_strip
    elif needed > widest_strip + 1e-6:
        print(f"strip_outline: the netlist needs a strip of {needed:.2f} um, over the widest {widest_strip:.2f} um",
              file=sys.stderr)
        return 1
    strip_area = strip * core_height
    strip_use = (cells * growth + macros) / strip_area
    core_width = strip + blocks * (channel + block_width) + end_strip
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * ROW

    print(f"# Written by flow/scripts/strip_outline.py from {args.netlist}: cells {cells:,.0f} um2, "
          f"macros {macros:,.0f} um2, {block_width} um instances, growth {growth}, utilization {utilization}")
    print(f"# strip needed {needed:.2f} um (the rule gives {rule:.2f} um), at most {widest_strip:.2f} um")
    if set_strip is not None:
        print(f"# strip set at {strip:.2f} um, where the grown cells and the macros take {strip_use:.1%} of it")
    print(f"export STRIP_WIDTH = {strip:.2f}")
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {margin:.2f} {ROW:.2f} {die_width - margin:.2f} {die_height - ROW:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
