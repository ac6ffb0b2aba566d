#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_floorplan as floorplan

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
SPARE_NAME = re.compile(r"(\S+_g\d+_\d+)_(c|tie)\d+")
SHIFT_SITES = 3
SMALLER_REPEATER = "sg13g2_buf_1"


class Layout:
    def __init__(self, def_file, record_file, chain_file, used_file=None):
        self.text = Path(def_file).read_text()
        self.design = floorplan.read_def(def_file)
        self.masters = floorplan.read_lef([PLATFORM / "lef" / "sg13g2_stdcell.lef"])
        self.record_lines = Path(record_file).read_text().splitlines()
        self.chain_lines = Path(chain_file).read_text().splitlines()
        self.record = [line.split() for line in self.record_lines if line.startswith("cell ")]
        self.spares = [words[1] for words in self.record]
        self.nets_of_pin = floorplan.pin_nets(self.design)
        self.used_lines = Path(used_file).read_text().splitlines() if used_file else []
        self.used, faults = floorplan.read_used_spares(used_file) if used_file else ({}, [])
        if faults:
            sys.exit(f"used spares: {faults[0]}")

    def cells(self):
        # Spares that the list names are left to the used cases.
        return [words for words in self.record if SPARE_NAME.fullmatch(words[1]).group(2) != "tie"
                and words[1] not in self.used]

    def centre(self, name):
        component = self.design["components"][name]
        box = floorplan.placed_box(component, self.masters[component["master"]], self.design["units"])
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# DEF EDITS

def rewrite(text, section, edit):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
    kept = []
    for part in re.split(r"(?m)^(?=\s*- )", match.group(1)):
        if not part.strip():
            continue
        result = edit(part.split()[1], part)
        if result is not None:
            kept.append(result)
    return text[:match.start()] + f"{section} {len(kept)} ;\n" + "".join(kept) + text[match.end(1):]


def connect(part, instance, pin):
    return re.sub(r"^(\s*- \S+)", lambda m: f"{m.group(1)} ( {instance} {pin} )", part, count=1)


def disconnect(part, instance, pin):
    return part.replace(f" ( {instance} {pin} )", "", 1)


def one_net(text, net, edit):
    return rewrite(text, "NETS", lambda name, part: edit(part) if name == net else part)


def one_component(text, instance, edit):
    return rewrite(text, "COMPONENTS", lambda name, part: edit(part) if name == instance else part)


# CASES

def output_load(layout):
    for words in layout.cells():
        outputs = floorplan.signal_pins(layout.masters[words[2]], "OUTPUT")
        if len(outputs) == 1:
            spare, pin = words[1], outputs[0]
            break
    spares = set(layout.spares)
    for net, body in layout.design["nets"].items():
        instances = [c[0] for c in body["connections"]]
        if len(instances) >= 2 and "PIN" not in instances and "\\" not in net and not spares & set(instances):
            return {"def": one_net(layout.text, net, lambda part: connect(part, spare, pin))}


def group_removed(layout):
    # The group nearest the cell that is already farthest from every group, so
    # that the hole lands where the spread is thinnest. At the top only the
    # strip's cells, west of the first correlator instance, are counted.
    groups = {}
    for name in layout.spares:
        groups.setdefault(SPARE_NAME.fullmatch(name).group(1), []).append(name)
    names = sorted(groups)
    spots = numpy.array([numpy.mean([layout.centre(n) for n in groups[g]], axis=0) for g in names])
    instances = [c["location"][0] for c in layout.design["components"].values() if c["master"] == "correlator"]
    edge = min(instances, default=float("inf"))
    logic = []
    for name, component in layout.design["components"].items():
        master = layout.masters.get(component["master"])
        if master is None or master["class"] != "CORE" or SPARE_NAME.fullmatch(name) or \
                component["master"].startswith(floorplan.NOT_LOGIC) or component["location"] is None:
            continue
        point = layout.centre(name)
        if point[0] < edge:
            logic.append(point)
    points = numpy.array(logic)
    distance = numpy.abs(points[:, None, :] - spots[None, :, :]).sum(axis=2)
    worst = distance.min(axis=1).argmax()
    group = names[int(distance[worst].argmin())]

    removed = set(groups[group])
    text = rewrite(layout.text, "COMPONENTS", lambda name, part: None if name in removed else part)

    def strip(name, part):
        connections = layout.design["nets"].get(name, {"connections": []})["connections"]
        if connections and all(c[0] in removed for c in connections):
            return None
        for instance, pin in connections:
            if instance in removed:
                part = disconnect(part, instance, pin)
        return part

    text = rewrite(text, "NETS", strip)
    record = [line for line in layout.record_lines if not (line.startswith("cell ") and line.split()[1] in removed)]
    return {"def": text, "record": "\n".join(record) + "\n", "note": group}


def shifted(layout, spare):
    step = int(re.search(r"^ROW .* STEP (\d+) ", layout.text, re.M).group(1))
    return one_component(layout.text, spare, lambda part: re.sub(
        r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + SHIFT_SITES * step} {m.group(2)} )", part, count=1))


def moved(layout):
    spare = layout.cells()[2][1]
    return {"def": shifted(layout, spare), "note": spare}


def resized(layout):
    for words in layout.cells():
        larger = re.sub(r"_1$", "_2", words[2])
        if larger != words[2] and larger in layout.masters:
            return {"def": one_component(layout.text, words[1], lambda part: part.replace(f" {words[2]} ", f" {larger} ", 1)),
                    "note": f"{words[1]} to {larger}"}


def tie_nets(layout):
    nets = {}
    for words in layout.record:
        if SPARE_NAME.fullmatch(words[1]).group(2) == "tie":
            output = floorplan.signal_pins(layout.masters[words[2]], "OUTPUT")[0]
            nets.setdefault(SPARE_NAME.fullmatch(words[1]).group(1), []).append(layout.nets_of_pin[(words[1], output)])
    return nets


def tie_fanout(layout):
    first, second = next(nets[:2] for nets in tie_nets(layout).values() if len(nets) >= 2)
    loads = [c for c in layout.design["nets"][second]["connections"] if c[0] in layout.spares and
             layout.masters[layout.design["components"][c[0]]["master"]]["pins"][c[1]]["direction"] == "INPUT"]

    def edit(name, part):
        for instance, pin in loads:
            if name == first:
                part = connect(part, instance, pin)
            elif name == second:
                part = disconnect(part, instance, pin)
        return part

    return {"def": rewrite(layout.text, "NETS", edit), "note": f"{len(loads)} loads from {second} to {first}"}


def untied_input(layout):
    instance, pin = next(c for nets in tie_nets(layout).values() for net in nets
                         for c in layout.design["nets"][net]["connections"]
                         if layout.masters[layout.design["components"][c[0]]["master"]]["pins"][c[1]]["direction"] == "INPUT")
    net = layout.nets_of_pin[(instance, pin)]
    return {"def": one_net(layout.text, net, lambda part: disconnect(part, instance, pin)), "note": f"{instance}/{pin}"}


def repeater_resized(layout):
    target = next(target for source, target in floorplan.FEEDTHROUGHS if source.startswith("return_in"))
    net = layout.nets_of_pin[("PIN", target)]
    instance = next(c[0] for c in layout.design["nets"][net]["connections"] if c[0] != "PIN")
    master = layout.design["components"][instance]["master"]
    return {"def": one_component(layout.text, instance, lambda part: part.replace(f" {master} ", f" {SMALLER_REPEATER} ", 1)),
            "note": instance}


def wire_over_instance(layout):
    box = next(c for n, c in layout.design["components"].items() if n == "u_correlator_1")["location"]
    net = next(name for name, net in layout.design["nets"].items() if net["points"])
    x, y = box[0] + 300 * layout.design["units"], box[1] + 500 * layout.design["units"]
    segment = f"\n      NEW Metal5 ( {x} {y} ) ( {x + 1000} * )"
    return {"def": one_net(layout.text, net, lambda part: re.sub(r"\s*;\s*$", segment + " ;\n", part)), "note": net}


def record_garbled(layout):
    lines = list(layout.record_lines)
    index = next(i for i, line in enumerate(lines) if line.startswith("cell "))
    lines[index] = " ".join(lines[index].split()[:-1])
    return {"record": "\n".join(lines) + "\n"}


def record_missing(layout):
    return {"record": None}


def used_unlisted(layout):
    spare = next((name for name, entry in layout.used.items() if entry["loads"]), None)
    if spare is None:
        return None
    lines = [line for line in layout.used_lines if line.split("\t")[1:2] != [spare]]
    return {"used": "\n".join(lines) + "\n", "note": spare}


def used_moved(layout):
    if not layout.used:
        return None
    spare = next(iter(layout.used))
    return {"def": shifted(layout, spare), "note": spare}


def chained(layout):
    flop = next(words[1] for words in layout.cells() if "SCD" in layout.masters[words[2]]["pins"])
    lines = list(layout.chain_lines)
    index = next(i for i, line in enumerate(lines) if line.split())
    words = lines[index].split()
    words[3] = str(int(words[3]) + 1)
    lines[index] = " ".join(words + [flop])
    return {"chains": "\n".join(lines) + "\n", "note": flop}


CASES = {case.__name__: case for case in (output_load, group_removed, moved, resized, tie_fanout, untied_input,
                                           repeater_resized, wire_over_instance, record_garbled, record_missing,
                                           chained, used_unlisted, used_moved)}


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a level's layout, spare record and chains.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("record", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("cases", nargs="+", choices=sorted(CASES))
    parser.add_argument("--used", type=Path, help="list of the spares that a metal-only change connects")
    args = parser.parse_args()

    layout = Layout(args.def_file, args.record, args.chains, args.used)
    originals = {"def": args.def_file, "record": args.record, "chains": args.chains}
    files = {"def": "layout.def", "record": "spares.txt", "chains": "scan_chains.txt"}
    if args.used:
        originals["used"] = args.used
        files["used"] = "used_spares.txt"
    for case in args.cases:
        changes = CASES[case](layout)
        if changes is None:
            sys.exit(f"{case}: nothing in the layout to change")
        folder = args.folder / case
        folder.mkdir(parents=True, exist_ok=True)
        for kind, name in files.items():
            if kind not in changes:
                (folder / name).symlink_to(originals[kind].resolve())
            elif changes[kind] is not None:
                (folder / name).write_text(changes[kind])
        if changes.get("note"):
            print(f"{case}: {changes['note']}")


if __name__ == "__main__":
    main()
