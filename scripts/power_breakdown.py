import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ("clock", "sequential", "combinational", "macro", "pad")
KINDS = ("internal", "switching", "leakage")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl)")
CLOCK_CELL = re.compile(r"^sg13g2_(s?lgcp)")
INDEX = re.compile(r"\[\d+\]")


def figures(report):
    """The power figures of a sign-off report, whatever its nesting."""
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if isinstance(value, (int, float)) and key.endswith("power_mw"):
                    found.setdefault(key, float(value))
                else:
                    walk(value)
        elif isinstance(node, list):
            for item in node:
                walk(item)

    walk(report)
    return found


def cell_kind(instance, cell):
    if SEQUENTIAL.match(cell):
        return "flops"
    if CLOCK_CELL.match(cell) or instance.startswith("clkbuf") or "clkbuf" in instance.split(".")[-1]:
        return "clock"
    if not cell.startswith("sg13g2_"):
        return "macro"
    return "logic"


def unit_of(instance, depth):
    parts = instance.split(".")
    if len(parts) == 1:
        return "(level)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power report down by class, unit and register.")
    parser.add_argument("run", type=Path, help="a level's sign-off output folder")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--registers", type=int, default=25, help="register groups to list")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block's own sign-off report, whose power each instance adds")
    args = parser.parse_args()

    report_path = args.run / "report.json"
    table_path = args.run / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            print(f"power_breakdown: missing {path}", file=sys.stderr)
            return 1
    found = figures(json.loads(report_path.read_text()))
    if "power_mw" not in found:
        print(f"power_breakdown: no power_mw in {report_path}", file=sys.stderr)
        return 1

    blocks = {}
    for item in args.block:
        cell, _, path = item.partition("=")
        block_found = figures(json.loads(Path(path).read_text())) if Path(path).is_file() else {}
        if "power_mw" not in block_found:
            print(f"power_breakdown: no power_mw for block {cell} in {path}", file=sys.stderr)
            return 1
        blocks[cell] = block_found["power_mw"]

    units = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(lambda: [0, 0.0])
    total = 0.0
    rows = 0
    with table_path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power = float(row["total_w"]) * 1e3
            except (KeyError, ValueError):
                print(f"power_breakdown: unparsed line in {table_path}: {row}", file=sys.stderr)
                return 1
            rows += 1
            instance = row["instance"]
            if row["cell"] in blocks:
                power = blocks[row["cell"]]
            elif not row["cell"].startswith(("sg13g2_", "RM_")):
                print(f"power_breakdown: {instance} is a {row['cell']}, whose report is not given", file=sys.stderr)
                return 1
            total += power
            kind = "block" if row["cell"] in blocks else cell_kind(instance, row["cell"])
            unit = instance if kind == "block" else unit_of(instance, args.depth)
            units[unit][kind] += power
            units[unit]["all"] += power
            if kind == "flops":
                group = INDEX.split(instance)[0].split("$")[0]
                registers[group][0] += 1
                registers[group][1] += power
    if rows == 0:
        print(f"power_breakdown: {table_path} lists no instance", file=sys.stderr)
        return 1

    print(f"Power of {args.run} on the workload: {found['power_mw']:.2f} mW")
    print()
    print("BY CLASS (mW, the report's figures)")
    for name in CLASSES + KINDS:
        key = f"{name}_power_mw"
        print(f"  {name:<15} {found[key]:8.3f}" if key in found else f"  {name:<15}      n/a")
    print()
    print(f"BY UNIT (mW, summed over {table_path.name}: {total:.3f} mW in {rows} instances)")
    print(f"  {'unit':<36} {'flops':>8} {'clock':>8} {'logic':>8} {'macro':>8} {'block':>8} {'all':>8}")
    for unit, sums in sorted(units.items(), key=lambda item: -item[1]["all"]):
        print(f"  {unit:<36} {sums['flops']:8.3f} {sums['clock']:8.3f} {sums['logic']:8.3f} "
              f"{sums['macro']:8.3f} {sums['block']:8.3f} {sums['all']:8.3f}")
    print()
    print(f"REGISTER GROUPS ({args.registers} highest)")
    print(f"  {'register':<44} {'flops':>6} {'mW':>8} {'uW/flop':>8}")
    for group, (count, power) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]:
        print(f"  {group:<44} {count:6d} {power:8.3f} {power / count * 1e3:8.2f}")
    if abs(total - found["power_mw"]) > 0.01 * found["power_mw"]:
        print(f"power_breakdown: instances sum to {total:.3f} mW against the report's {found['power_mw']:.3f}",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
