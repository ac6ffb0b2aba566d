"""Writes a level's design file for sign-off, with its clock periods taken
from constraints/budgets.tcl. The files under designs/ name the period by its
setting there. Generated files go to build/designs/."""
import argparse
import json
import sys
from pathlib import Path

from budgets import read_budgets

parser = argparse.ArgumentParser()
parser.add_argument("template", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--runs", nargs="+", help="bench runs in place of the template's, such as +test=multipath_off")
args = parser.parse_args()

budgets = read_budgets()
design = json.loads(args.template.read_text())
for clock in design["clocks"]:
    for key in ("period_ns", "target_ns"):
        name = clock[key]
        if not isinstance(name, str) or name not in budgets:
            sys.exit(f"{args.template}: {clock['port']} {key} must name a setting of constraints/budgets.tcl, not {name!r}")
        clock[key] = budgets[name]
if args.runs:
    design["bench"]["plusargs"] = args.runs

args.output.parent.mkdir(parents=True, exist_ok=True)
text = json.dumps(design, indent=2) + "\n"
if not args.output.exists() or args.output.read_text() != text:
    args.output.write_text(text)
print(f"{args.output}: clk {design['clocks'][0]['period_ns']} ns, {len(design['bench']['plusargs'])} runs")
