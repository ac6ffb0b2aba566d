#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

PROJECT = Path(__file__).resolve().parent.parent
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PLACED = {"PLACED", "FIXED", "COVER"}


class CheckError(Exception):
    pass


# SETTINGS

def read_settings(config):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    include = re.compile(r"^\s*-?include\s+\$\(PROJECT_HOME\)/(\S+)\s*$")
    paths = [config.parent.parent / "common.mk", config, config.parent / "checks.mk"]
    while paths:
        path = paths.pop(0)
        if not path.exists():
            raise CheckError(f"missing settings file {path}")
        for line in path.read_text().splitlines():
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
            # The top's outline is written by the flow into the build folder.
            included = include.match(line)
            if included:
                paths.insert(0, PROJECT / included.group(1))
    return settings


def needed(settings, report, row, *names):
    missing = [name for name in names if not settings.get(name, "").strip()]
    if missing:
        report.check(row, False, f"no setting {', '.join(missing)}")
    return not missing


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"use": "SIGNAL", "direction": "INPUT", "rects": [], "layers": []}
            elif words[0] == "USE" and pin is not None:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                masters[name]["pins"][pin]["rects"].append(tuple(float(v) for v in words[1:5]))
                masters[name]["pins"][pin]["layers"].append(layer)
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF

def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    for body in section(text, "COMPONENTS"):
        words = body.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", body)
        status = place.group(1) if place else "UNPLACED"
        location = (int(place.group(2)), int(place.group(3))) if place and place.group(2) else None
        orient = place.group(4) if place else None
        design["components"][words[0]] = {"master": words[1], "status": status, "location": location, "orient": orient}

    for body in section(text, "PINS"):
        name = body.split()[0]
        use = re.search(r"\+ USE (\w+)", body)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "rect": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
        }

    for body in section(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        kind = "routing" if body.startswith("LAYER") else "placement"
        layer = re.match(r"LAYER (\w+)", body)
        design["blockages"].append({
            "kind": kind,
            "layer": layer.group(1) if layer else None,
            "soft": "+ SOFT" in body,
            "partial": "+ PARTIAL" in body,
            "rect": tuple(int(v) for v in rect.groups()),
        })

    for body in section(text, "NETS"):
        name = body.split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+", 1)[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", body))
        points = []
        for segment in re.findall(r"(?:ROUTED|NEW) \w+(?: \d+)?((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", body):
            x = y = None
            for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
        design["nets"][name] = {"connections": connections, "layers": layers, "points": points}

    design["special_vias"] = {}
    design["rails"] = {}
    for body in section(text, "SPECIALNETS"):
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (\w+)", body))
        points = re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", body)
        design["special_vias"][body.split()[0]] = [(int(x), int(y), via) for x, y, via in points]
        rails = []
        for x1, y, x2 in re.findall(r"(?:ROUTED|NEW) Metal1 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (\S+) \S+ \)", body):
            ends = sorted((int(x1), int(x1 if x2 == "*" else x2)))
            rails.append((ends[0], ends[1], int(y)))
        design["rails"][body.split()[0]] = rails
        design.setdefault("top_straps", {})[body.split()[0]] = sorted({int(y) for y in re.findall(
            r"(?:ROUTED|NEW) TopMetal2 \d+ \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( \S+ \1 \)", body)})
    return design


def pin_nets(design):
    nets_of_pin = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            nets_of_pin[connection] = name
    return nets_of_pin


def signal_pins(master, direction):
    return [pin for pin, shape in master["pins"].items()
            if shape["direction"] == direction and shape["use"] not in ("POWER", "GROUND")]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        return []
    return [item.strip().rstrip(";") for item in re.split(r"^\s*- ", match.group(1), flags=re.M) if item.strip()]


# GEOMETRY

def placed_box(component, master, units):
    x, y = component["location"]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(component, master):
    # Mean signal pin position in the master, turned by the orientation.
    width, height = master["size"]
    points = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            points.append(((x1 + x2) / 2 - width / 2, (y1 + y2) / 2 - height / 2))
    if not points:
        return None
    dx = sum(p[0] for p in points) / len(points)
    dy = sum(p[1] for p in points) / len(points)
    orient = component["orient"]
    if orient in ("S", "FS", "MX"):
        dy = -dy
    if orient in ("S", "FN", "MY"):
        dx = -dx
    if abs(dx) / width > abs(dy) / height:
        return "west" if dx < 0 else "east"
    return "south" if dy < 0 else "north"


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def check_placement(design, masters, settings, report, limits):
    units = design["units"]
    core = tuple(round(float(v) * units) for v in settings["CORE_AREA"].split())
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        raise CheckError(f"no LEF for {', '.join(unknown[:5])}")
    unplaced = [n for n, c in design["components"].items() if c["status"] not in PLACED]
    report.check("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced {unplaced[:3]}")

    blocks = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    cell_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "CORE" and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += master["size"][0] * master["size"][1]
    # Hardened instances count as neither cells nor core: the top is judged on its own strip and channels.
    block_area = 0.0
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units**2
    for component in blocks.values():
        area = masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
        if component["master"] == "correlator":
            core_area -= area
        else:
            block_area += area
    utilization = 100 * (cell_area + block_area) / core_area
    low, high = limits
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% (cells {cell_area:,.0f} um2, blocks {block_area:,.0f} um2, core {core_area:,.0f} um2, "
                 f"allowed {low:g} to {high:g}%)")
    return blocks, core


def check_halos(design, masters, settings, blocks, core, report):
    units = design["units"]
    pin_halo = round(float(settings["MACRO_HALO_PINS"]) * units)
    back_halo = round(float(settings["MACRO_HALO_BACK"]) * units)
    keepouts = []
    for name, component in blocks.items():
        box = placed_box(component, masters[component["master"]], units)
        side = pin_side(component, masters[component["master"]])
        margin = {s: back_halo for s in ("west", "east", "south", "north")}
        if side:
            margin[side] = pin_halo
        keepouts.append((name, (max(core[0], box[0] - margin["west"]), max(core[1], box[1] - margin["south"]),
                                min(core[2], box[2] + margin["east"]), min(core[3], box[3] + margin["north"]))))
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or component["location"] is None:
            continue
        box = placed_box(component, master, units)
        for block, keepout in keepouts:
            if overlap(box, keepout):
                intruders.append(f"{name} in {block}")
    report.check("halos", not intruders, f"{len(intruders)} cells inside a keep-out {intruders[:3]}")

    for index, (name, box) in enumerate(keepouts):
        for other, other_box in keepouts[index + 1:]:
            report.check(f"keep-outs {name} {other}", not overlap(box, other_box), "keep-outs apart" if not overlap(box, other_box) else "keep-outs overlap")


def check_layers(design, settings, report, forbidden_supply):
    top = LAYER_ORDER.index(settings["MAX_ROUTING_LAYER"])
    high_pins = [n for n, p in design["pins"].items()
                 if p["use"] not in ("POWER", "GROUND") and (p["layer"] not in LAYER_ORDER or LAYER_ORDER.index(p["layer"]) > top)]
    report.check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {settings['MAX_ROUTING_LAYER']} {high_pins[:3]}")
    high_nets = [n for n, net in design["nets"].items() if any(LAYER_ORDER.index(l) > top for l in net["layers"] if l in LAYER_ORDER)]
    report.check("net layers", not high_nets, f"{len(high_nets)} signal nets routed above {settings['MAX_ROUTING_LAYER']} {high_nets[:3]}")
    if forbidden_supply:
        report.check("supply layers", forbidden_supply not in design["special_layers"],
                     f"supply layers {sorted(design['special_layers'])}, none on {forbidden_supply}")


def partner_of(east):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", east)
    base, bit = match.group(1), match.group(2)
    index = f"[{bit}]" if bit is not None else ""
    if base in ("clk_out", "ring_clk_out", "rst_n_out", "ring_rst_n_out", "scan_en_out", "test_mode_out"):
        return base[:-4]
    if base == "return_in":
        return f"return_out[{int(bit) + 56}]"
    simple = {"broadcast_out": "broadcast_in", "ring_next_valid": "ring_in_valid", "ring_next_data": "ring_in_data",
              "ring_back_in_valid": "ring_back_out_valid", "ring_back_in_data": "ring_back_out_data",
              "scan_next": "scan_in", "scan_back_in": "scan_back_out"}
    if base not in simple:
        return None
    return simple[base] + index


def check_correlator_pins(design, masters, blocks, report):
    units = design["units"]
    die = design["die"]
    signals = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signals.items() if p["location"] is None]
    report.check("pins placed", not unplaced, f"{len(unplaced)} of {len(signals)} unplaced {unplaced[:3]}")
    sides = {}
    for name, pin in signals.items():
        if pin["location"] is None:
            continue
        x = pin["location"][0]
        sides[name] = "west" if abs(x - die[0]) < 2 * units else "east" if abs(x - die[2]) < 2 * units else "other"
    stray = [n for n, s in sides.items() if s == "other"]
    report.check("pin edges", not stray, f"{len(stray)} pins off the west and east edges {stray[:3]}")

    boxes = sorted(placed_box(c, masters[c["master"]], units) for c in blocks.values())
    boxes.sort(key=lambda box: box[1])
    if len(boxes) >= 2:
        low, high = boxes[0][3], boxes[-1][1]
        outside = [n for n, p in signals.items() if p["location"] and not low < p["location"][1] < high]
        report.check("pin band", not outside,
                     f"{len(outside)} pins outside {low / units:.2f} to {high / units:.2f} um {outside[:3]}")

    misaligned = []
    missing = []
    pairs = 0
    for name, side in sides.items():
        if side != "east":
            continue
        partner = partner_of(name)
        if partner is None or partner not in signals or sides.get(partner) != "west":
            missing.append(name)
            continue
        pairs += 1
        east, west = signals[name], signals[partner]
        if east["location"][1] != west["location"][1] or east["layer"] != west["layer"]:
            misaligned.append(f"{name} at {east['location'][1] / units} {east['layer']}, "
                              f"{partner} at {west['location'][1] / units} {west['layer']}")
    report.check("east pins continue a west pin", not missing, f"{len(missing)} without a partner {missing[:3]}")
    report.check("east-west alignment", not misaligned and pairs > 0, f"{pairs} pairs, {len(misaligned)} misaligned {misaligned[:2]}")
    west_only = [n for n, s in sides.items() if s == "west" and n.startswith("position")]
    report.check("position pins", len(west_only) == 2, f"{len(west_only)} position pins on the west edge")


def check_correlator_macros(design, masters, blocks, report):
    units = design["units"]
    ordered = sorted(blocks.items(), key=lambda item: item[1]["location"][1])
    orients = [component["orient"] for _, component in ordered]
    report.check("macro count", len(ordered) == 2, f"{len(ordered)} macros")
    report.check("macro orientation", orients == ["FS", "N"],
                 f"south to north {orients} (DEF FS is MX, N is R0)")
    centre = (design["die"][1] + design["die"][3]) / 2
    facing = []
    for name, component in ordered:
        side = pin_side(component, masters[component["master"]])
        box = placed_box(component, masters[component["master"]], units)
        inward = "north" if (box[1] + box[3]) / 2 < centre else "south"
        if side != inward:
            facing.append(f"{name} pins {side}")
    report.check("macro pins face the logic", not facing, f"{len(facing)} facing out {facing}")


FEEDTHROUGHS = [("clk", "clk_out"), ("ring_clk", "ring_clk_out"), ("rst_n", "rst_n_out"), ("ring_rst_n", "ring_rst_n_out"),
                ("scan_en", "scan_en_out"), ("test_mode", "test_mode_out"), ("ring_back_in_valid", "ring_back_out_valid")]
FEEDTHROUGHS += [(f"broadcast_in[{b}]", f"broadcast_out[{b}]") for b in range(48)]
FEEDTHROUGHS += [(f"return_in[{b}]", f"return_out[{b + 56}]") for b in range(168)]
FEEDTHROUGHS += [(f"ring_back_in_data[{b}]", f"ring_back_out_data[{b}]") for b in range(8)]
FEEDTHROUGHS += [(f"scan_back_in[{b}]", f"scan_back_out[{b}]") for b in range(16)]
CLOCK_PORTS = {"clk", "ring_clk"}


def check_feedthroughs(design, masters, report):
    # Each output is traced back through buffers, every one with a single
    # load, to its own input port. A data input's net may feed one more
    # buffer for the inner loads and nothing else.
    nets_of_pin = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            nets_of_pin[connection] = name
    faults = []
    for source, target in FEEDTHROUGHS:
        net = nets_of_pin.get(("PIN", target))
        came_from = ("PIN", target)
        cells = 0
        fault = None
        while fault is None:
            connections = design["nets"][net]["connections"] if net else []
            if ("PIN", source) in connections:
                loads = [c for c in connections if c[0] != "PIN"]
                if source not in CLOCK_PORTS and len(loads) > 2:
                    fault = f"{target}: {source} has {len(loads)} loads"
                elif cells == 0:
                    fault = f"{target}: no buffer of its own"
                break
            drivers = [c for c in connections if c[0] != "PIN" and
                       masters[design["components"][c[0]]["master"]]["pins"].get(c[1], {}).get("direction") == "OUTPUT"]
            loads = [c for c in connections if c not in drivers and c != came_from]
            if net is None or len(drivers) != 1:
                fault = f"{target}: chain broken at net {net}"
            elif loads:
                fault = f"{target}: net {net} also drives {loads[0][0]}"
            elif not re.match(r"sg13g2_(buf|inv|dlygate)", design["components"][drivers[0][0]]["master"]):
                fault = f"{target}: driven by {design['components'][drivers[0][0]]['master']} {drivers[0][0]}"
            else:
                instance = drivers[0][0]
                master = masters[design["components"][instance]["master"]]
                inputs = [pin for pin, shape in master["pins"].items()
                          if shape["direction"] == "INPUT" and shape["use"] not in ("POWER", "GROUND")]
                came_from = (instance, inputs[0]) if len(inputs) == 1 else None
                net = nets_of_pin.get(came_from)
                cells += 1
                if cells > 20:
                    fault = f"{target}: chain longer than 20 cells"
        if fault:
            faults.append(fault)
    report.check("feedthroughs", not faults, f"{len(FEEDTHROUGHS) - len(faults)} of {len(FEEDTHROUGHS)} straight from their input {faults[:3]}")


def check_feedthrough_repeaters(design, masters, settings, report):
    # The broadcast bits are left out because hold repair pads them, and
    # scan_en_out keeps its chain of three strong buffers.
    if not needed(settings, report, "feedthrough repeaters", "FEEDTHROUGH_REPEATER", "FEEDTHROUGH_REACH"):
        return
    repeater = settings["FEEDTHROUGH_REPEATER"]
    reach = float(settings["FEEDTHROUGH_REACH"])
    units = design["units"]
    nets_of_pin = pin_nets(design)
    pairs = [(source, target) for source, target in FEEDTHROUGHS
             if source not in CLOCK_PORTS and source != "scan_en" and not source.startswith("broadcast_")]
    faults = []
    distances = []
    for source, target in pairs:
        net = nets_of_pin.get(("PIN", target))
        connections = design["nets"][net]["connections"] if net else []
        drivers = [c for c in connections if c[0] != "PIN" and
                   masters[design["components"][c[0]]["master"]]["pins"].get(c[1], {}).get("direction") == "OUTPUT"]
        if len(drivers) != 1:
            faults.append(f"{target}: {len(drivers)} drivers")
            continue
        instance = drivers[0][0]
        component = design["components"][instance]
        master = masters[component["master"]]
        inputs = signal_pins(master, "INPUT")
        source_net = nets_of_pin.get((instance, inputs[0])) if len(inputs) == 1 else None
        if source_net is None or ("PIN", source) not in design["nets"][source_net]["connections"]:
            faults.append(f"{target}: {instance} ({component['master']}) not fed by {source}")
            continue
        if component["master"] != repeater:
            faults.append(f"{target}: {instance} is {component['master']}")
        pin = design["pins"].get(source, {"location": None})
        if pin["location"] is None or component["location"] is None:
            faults.append(f"{target}: {source} or {instance} unplaced")
            continue
        box = placed_box(component, master, units)
        rect = pin["rect"] or (0, 0, 0, 0)
        pin_x = pin["location"][0] + (rect[0] + rect[2]) / 2
        pin_y = pin["location"][1] + (rect[1] + rect[3]) / 2
        distance = (abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)) / units
        distances.append((distance, instance))
        if distance > reach:
            faults.append(f"{target}: {instance} {distance:.1f} um from {source}")
    farthest = max(distances, default=(0.0, "none"))
    report.check("feedthrough repeaters", not faults and len(distances) == len(pairs),
                 f"{len(pairs)} data feedthroughs, one {repeater} each within {reach:g} um of the input pin, "
                 f"farthest {farthest[0]:.1f} um ({farthest[1]}), {len(faults)} faults {faults[:3]}")


# PORT BUFFERS

BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
DIODE_CELL = re.compile(r"sg13g2_antenna")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)")


def constrained_ports(level, command):
    path = PROJECT / "constraints" / f"{level}.sdc"
    if not path.exists():
        raise CheckError(f"missing constraints {path}")
    return set(re.findall(rf"{command}\s[^\n]*\[get_ports\s+\{{?([\w\[\]]+)\}}?\]", path.read_text()))


def check_port_buffers(design, masters, level, report):
    # An input port may reach only buffers, inverters, delay cells and
    # diodes, and an output port is driven by one of the first three alone.
    # Ports under case analysis never switch. Clock ports are judged once the
    # tree builder has put in its buffers, which it names clkbuf_.
    held = constrained_ports(level, "set_case_analysis")
    later = set()
    if not any(name.startswith("clkbuf_") for name in design["components"]):
        later = constrained_ports(level, "create_clock")
        held |= later
    nets_of_pin = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            nets_of_pin[connection] = name
    faults = []
    checked = 0
    for port, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or port in held:
            continue
        net = nets_of_pin.get(("PIN", port))
        if net is None:
            continue
        checked += 1
        for instance, terminal in design["nets"][net]["connections"]:
            if (instance, terminal) == ("PIN", port):
                continue
            if instance == "PIN":
                faults.append(f"{port} joins port {terminal}")
                continue
            master_name = design["components"][instance]["master"]
            master = masters[master_name]
            direction = master["pins"].get(terminal, {}).get("direction", "INPUT")
            if DIODE_CELL.match(master_name) or (direction == "OUTPUT" and TIE_CELL.match(master_name)):
                continue
            if master["class"] == "BLOCK":
                faults.append(f"{port} meets {instance}/{terminal}")
            elif not BUFFER_CELL.match(master_name):
                faults.append(f"{port} meets {master_name} {instance}/{terminal}")
    report.check("port buffers", checked > 0 and not faults,
                 f"{checked} ports that switch, {len(faults)} without a buffer {faults[:4]}"
                 + (f", clocks {sorted(later)} left to the tree" if later else ""))


def check_rails(design, report):
    # Every stretch of Metal1 rail must carry a via stack to the straps; one
    # that none reaches is a supply channel left open.
    open_rails = []
    count = 0
    for net, rails in design["rails"].items():
        vias = {}
        for x, y, via in design["special_vias"].get(net, []):
            if via.startswith("via1_"):
                vias.setdefault(y, []).append(x)
        for low, high, y in rails:
            count += 1
            if not any(low <= x <= high for x in vias.get(y, [])):
                open_rails.append(f"{net} {low / design['units']:.2f} to {high / design['units']:.2f} um at {y / design['units']:.2f}")
    report.check("supply rails joined", count > 0 and not open_rails,
                 f"{count} rail stretches, {len(open_rails)} without a via stack {open_rails[:3]}")


WIDEST_CHANNEL = 40.0


def check_refiner(design, masters, settings, blocks, report):
    units = design["units"]
    instances = sorted((n, c) for n, c in blocks.items() if c["master"] == "correlator")
    names = [n for n, _ in instances]
    report.check("correlator instances", names == [f"u_correlator_{i}" for i in range(4)], f"{names}")
    if len(instances) != 4:
        return
    orients = {c["orient"] for _, c in instances}
    report.check("one orientation", len(orients) == 1, f"{sorted(orients)}")
    boxes = [placed_box(c, masters[c["master"]], units) for _, c in instances]
    order = all(boxes[i][2] <= boxes[i + 1][0] for i in range(3))
    report.check("instance order", order, "u_correlator_0 nearest the strip, then eastwards")
    channel = float(settings.get("INSTANCE_CHANNEL", "30"))
    gaps = [(boxes[i + 1][0] - boxes[i][2]) / units for i in range(3)]
    report.check("channels", all(abs(g - channel) < 0.5 and g <= WIDEST_CHANNEL for g in gaps),
                 f"{gaps} um, planned {channel:g}, at most {WIDEST_CHANNEL:g}")
    rows = {box[1] for box in boxes}
    report.check("one row", len(rows) == 1, f"bottom edges {sorted(r / units for r in rows)}")

    uncovered = []
    for (name, _), box in zip(instances, boxes):
        for layer in LAYER_ORDER[:LAYER_ORDER.index(settings["MAX_ROUTING_LAYER"]) + 1]:
            if not any(b["kind"] == "routing" and b["layer"] == layer and b["rect"][0] <= box[0] and b["rect"][1] <= box[1]
                       and b["rect"][2] >= box[2] and b["rect"][3] >= box[3] for b in design["blockages"]):
                uncovered.append(f"{name} {layer}")
    # The routed database keeps no blockages, so there the wires themselves
    # are held off the instances, 5 um inside their edges for the pins.
    if any(b["kind"] == "routing" for b in design["blockages"]):
        report.check("routing blockages over instances", not uncovered, f"{len(uncovered)} uncovered {uncovered[:3]}")
    else:
        inset = 5 * units
        crossing = []
        points = 0
        for net_name, net in design["nets"].items():
            points += len(net["points"])
            for x, y in net["points"]:
                if any(box[0] + inset < x < box[2] - inset and box[1] + inset < y < box[3] - inset for box in boxes):
                    crossing.append(net_name)
                    break
        report.check("no top wire over instances", points > 0 and not crossing,
                     f"no routing blockages in this layout; {points} wire points, {len(crossing)} nets inside an instance {crossing[:3]}")

    # TopMetal1 to TopMetal2 vias (the grid's via6_7 arrays) over each instance, on both supplies:
    # one at every crossing of an instance strap with a top strap of the same supply.
    unjoined = []
    counts = []
    master = masters[instances[0][1]["master"]]
    for (name, _), box in zip(instances, boxes):
        for net in ("VDD", "VSS"):
            pin = master["pins"].get(net, {"rects": [], "layers": []})
            straps = sum(1 for layer in pin["layers"] if layer == "TopMetal1")
            rows = [y for y in design.get("top_straps", {}).get(net, []) if box[1] <= y <= box[3]]
            vias = {(v[0], v[1]) for v in design["special_vias"].get(net, []) if v[2].startswith("via6_7")
                    and box[0] <= v[0] <= box[2] and box[1] <= v[1] <= box[3]}
            counts.append(len(vias))
            if not vias or len(vias) != straps * len(rows):
                unjoined.append(f"{name} {net}: {len(vias)} of {straps} x {len(rows)}")
    report.check("instance supplies joined", not unjoined,
                 f"{min(counts, default=0)} to {max(counts, default=0)} TopMetal2 vias a supply, "
                 f"{len(unjoined)} short of a via at every crossing {unjoined[:3]}")

    die = design["die"]
    stray = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and
             (p["location"] is None or abs(p["location"][0] - die[0]) > 2 * units)]
    report.check("pins on the west edge", not stray, f"{len(stray)} elsewhere {stray[:3]}")

    macros = sorted(((n, c) for n, c in blocks.items() if c["master"] != "correlator"), key=lambda item: -item[1]["location"][1])
    wrong = []
    for name, component in macros:
        box = placed_box(component, masters[component["master"]], units)
        if box[2] > boxes[0][0]:
            wrong.append(f"{name} outside the strip")
        if component["orient"] not in ("N", "FS"):
            wrong.append(f"{name} {component['orient']}")
    report.check("strip macros", len(macros) == 6 and not wrong, f"{len(macros)} macros, {wrong[:3]}")


# SCAN CHAINS

LANES = 16
LOCKUP = "sg13g2_dllrq_1"
SYNC_FIRST = "*stage_first*"


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 5 or not words[3].isdigit():
            raise CheckError(f"{path}:{number}: unparsed chain line")
        chains.append({"name": words[0], "input": words[1], "output": words[2], "length": int(words[3]),
                       "elements": words[4:]})
    return chains


def clock_tracer(design, masters):
    # Clock roots by DEF connectivity, through buffers, inverters and clock
    # gates to a port. The routed tree is built of inverter pairs, so a root
    # reached through an odd count of inverters is named as inverted.
    nets_of_pin = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            nets_of_pin[connection] = name
    roots = {}

    def root(net):
        seen = []
        inversions = 0
        while net not in roots:
            seen.append((net, inversions))
            connections = design["nets"][net]["connections"]
            ports = [c[1] for c in connections if c[0] == "PIN"]
            if ports:
                roots[net] = (ports[0], 0)
                break
            drivers = [c for c in connections if c[0] != "PIN" and
                       masters[design["components"][c[0]]["master"]]["pins"].get(c[1], {}).get("direction") == "OUTPUT"]
            master = design["components"][drivers[0][0]]["master"] if len(drivers) == 1 else ""
            if re.match(r"sg13g2_(s?lgcp|buf|inv)_", master) and len(seen) < 64:
                pin = "CLK" if "lgcp" in master else "A"
                following = nets_of_pin.get((drivers[0][0], pin))
                if following is not None:
                    net = following
                    inversions += 1 if "_inv_" in master else 0
                    continue
            roots[net] = (f"no port ({master or 'no single driver'})", 0)
            break
        port, beyond = roots[net]
        total = inversions + beyond
        for visited, count in seen:
            roots[visited] = (port, total - count)
        return port if port.startswith("no port") or total % 2 == 0 else f"{port} inverted"

    def clock_of(instance):
        master = design["components"][instance]["master"]
        pin = "GATE_N" if master == LOCKUP else "CLK"
        net = nets_of_pin.get((instance, pin))
        return root(net) if net else "unconnected"

    return clock_of


def check_chains(design, masters, settings, chains, level, report, spare_flops=frozenset()):
    own = int(settings.get("SCAN_LANES", "0"))
    limit = int(settings.get("SCAN_MAX_LENGTH", "1000"))
    lanes = [c for c in chains if c["name"].startswith("lane_")]
    others = [c for c in chains if not c["name"].startswith("lane_")]
    if level == "correlator":
        expected = (LANES, 0)
        counted = len(lanes) == own == LANES and not others
    else:
        expected = (LANES, own)
        counted = len(lanes) == LANES and len(others) == own > 0
    report.check("chain count", counted,
                 f"{len(lanes)} lanes and {len(others)} own chains, expected {expected[0]} and {expected[1]} (SCAN_LANES {own})")

    long_chains = [f"{c['name']} {c['length']}" for c in chains if c["length"] > limit]
    miscounted = [c["name"] for c in chains if c["length"] != sum(1 for e in c["elements"] if not e.startswith("latch:"))]
    longest = max((c["length"] for c in chains), default=0)
    report.check("chain length", chains and not long_chains and not miscounted,
                 f"longest {longest} of at most {limit}, {len(long_chains)} over {long_chains[:3]}, "
                 f"{len(miscounted)} counts unlike their elements {miscounted[:3]}")

    # A synchronizer's first stage must not be the last flop before a latch or the port.
    sync_ends = []
    for chain in chains:
        elements = chain["elements"]
        for index, element in enumerate(elements):
            following = elements[index + 1] if index + 1 < len(elements) else None
            if not element.startswith("latch:") and fnmatch.fnmatch(element, SYNC_FIRST) and \
                    (following is None or following.startswith("latch:")):
                sync_ends.append(f"{chain['name']} {element}")
    report.check("no chain ends on a synchronizer", not sync_ends, f"{len(sync_ends)} segment ends on a first stage {sync_ends[:3]}")

    components = {name.replace("\\", ""): name for name in design["components"]}
    scan_flops = {name.replace("\\", "") for name, c in design["components"].items()
                  if "SCD" in masters[c["master"]]["pins"] and "SCE" in masters[c["master"]]["pins"]} - spare_flops
    clock_of = clock_tracer(design, masters)
    missing = []
    faults = []
    listed = {}
    for chain in chains:
        previous = None
        block = None
        for element in chain["elements"]:
            latch = element.startswith("latch:")
            name = element[len("latch:"):] if latch else element
            inside = name.split("/", 1)[0] if "/" in name else None
            if inside != block:
                if block is not None and previous != "latch":
                    faults.append(f"{chain['name']}: segment of {block} ends without a latch")
                block = inside
                previous = None
            if inside is not None:
                previous = "latch" if latch else "flop"
                continue
            if name not in components:
                missing.append(name)
                continue
            listed[name] = listed.get(name, 0) + 1
            master = design["components"][components[name]]["master"]
            if latch and master != LOCKUP:
                faults.append(f"{chain['name']}: {name} is {master}, not {LOCKUP}")
            clock = clock_of(components[name])
            if clock not in ("clk", "ring_clk"):
                faults.append(f"{chain['name']}: {name} clocked from {clock}")
            if latch:
                if isinstance(previous, tuple) and clock != previous[1]:
                    faults.append(f"{chain['name']}: {name} opens on {clock} after a {previous[1]} flop")
                previous = "latch"
            else:
                if isinstance(previous, tuple) and previous[1] != clock:
                    faults.append(f"{chain['name']}: {previous[0]} ({previous[1]}) to {name} ({clock}) without a latch")
                previous = (name, clock)
        if level == "correlator" and previous != "latch":
            faults.append(f"{chain['name']}: ends without a latch before {chain['output']}")
    latches = sum(1 for c in chains for e in c["elements"] if e.startswith("latch:") and "/" not in e)
    report.check("lockup latches", not faults and not missing,
                 f"{latches} latches, {len(faults)} faults {faults[:3]}, {len(missing)} elements not in the layout {missing[:3]}")

    unlisted = sorted(scan_flops - set(listed))
    repeated = sorted(n for n, count in listed.items() if count > 1)
    report.check("every scan flop in one chain", not unlisted and not repeated,
                 f"{len(scan_flops)} scan flops besides {len(spare_flops)} spares, {len(unlisted)} in no chain {unlisted[:3]}, "
                 f"{len(repeated)} repeated {repeated[:3]}")


# SPARE CELLS

ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
CHUNK = 20000


def find_spares(design, prefix):
    groups = {}
    strays = []
    pattern = re.compile(rf"({re.escape(prefix)}g\d+_\d+)_(c|tie)(\d+)")
    for name in design["components"]:
        if not prefix or not name.startswith(prefix):
            continue
        match = pattern.fullmatch(name)
        if not match:
            strays.append(name)
            continue
        group = groups.setdefault(match.group(1), {"c": [], "tie": []})
        group[match.group(2)].append((int(match.group(3)), name))
    return {group: {"cells": [n for _, n in sorted(members["c"])], "ties": [n for _, n in sorted(members["tie"])]}
            for group, members in groups.items()}, strays


def ties_needed(masters, cells, fanout):
    # Ties as the insertion lays them out: a cell's inputs never share out
    # over two ties, so a group can need more than its inputs over the fanout.
    ties = 0
    held = fanout
    for cell in cells:
        inputs = len(signal_pins(masters[cell], "INPUT"))
        if held + inputs > fanout:
            ties += 1
            held = 0
        held += inputs
    return ties


def check_spare_kinds(design, masters, settings, groups, strays, clock_of, report):
    row = "spare kinds"
    if not needed(settings, report, row, "SPARE_PREFIX", "SPARE_GATES", "SPARE_FLOP", "SPARE_TIE", "SPARE_TIE_FANOUT",
                  "SPARE_RING_GROUPS", "SPARE_MIN_GROUPS"):
        return
    units = design["units"]
    gates = settings["SPARE_GATES"].split()
    flop = settings["SPARE_FLOP"]
    tie = settings["SPARE_TIE"]
    fanout = int(settings["SPARE_TIE_FANOUT"])
    ring_groups = int(settings["SPARE_RING_GROUPS"])
    least = int(settings["SPARE_MIN_GROUPS"])
    unknown = sorted({m for m in [*gates, flop, tie] if m not in masters})
    if unknown:
        report.check(row, False, f"no LEF for {', '.join(unknown)}")
        return

    def centre(names):
        boxes = [placed_box(design["components"][n], masters[design["components"][n]["master"]], units) for n in names]
        return (sum(b[0] + b[2] for b in boxes) / 2 / len(boxes), sum(b[1] + b[3] for b in boxes) / 2 / len(boxes))

    # Flops in a checkerboard by window column and row, and in the groups
    # nearest the ring_clk registers.
    sinks = [name for name, c in design["components"].items() if not name.startswith(settings["SPARE_PREFIX"])
             and "CLK" in masters[c["master"]]["pins"] and c["location"] and clock_of(name) == "ring_clk"]
    planned = {group for group in groups if sum(map(int, re.search(r"g(\d+)_(\d+)$", group).groups())) % 2 == 0}
    if sinks:
        x, y = centre(sinks)
        distance = {}
        for group, members in groups.items():
            spot = centre(members["cells"] + members["ties"])
            distance[group] = abs(spot[0] - x) + abs(spot[1] - y)
        planned |= set(sorted(distance, key=distance.get)[:ring_groups])

    faults = [f"{name} outside the group names" for name in strays]
    if not sinks:
        faults.append("no ring_clk registers")
    counts = Counter()
    for group, members in sorted(groups.items()):
        held = Counter(design["components"][name]["master"] for name in members["cells"])
        ties = Counter(design["components"][name]["master"] for name in members["ties"])
        counts.update(held)
        counts.update(ties)
        flops = held.pop(flop, 0)
        if held != Counter(gates):
            extra = list((held - Counter(gates)).elements())
            lacking = list((Counter(gates) - held).elements())
            faults.append(f"{group} has {extra} beyond and lacks {lacking}")
        if flops != (group in planned):
            faults.append(f"{group} holds {flops} {flop}, planned {int(group in planned)}")
        expected = ties_needed(masters, [*gates, *[flop] * flops], fanout)
        if ties != Counter({tie: expected}):
            faults.append(f"{group} ties {dict(ties)}, needs {expected} {tie}")
    report.check(row, not faults and len(groups) >= least,
                 f"{len(groups)} groups of at least {least}, {', '.join(f'{m} {c}' for m, c in sorted(counts.items()))}, "
                 f"flops in {len(planned)} groups as planned, {len(faults)} faults {faults[:3]}")


def read_spare_record(path):
    record = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6 or words[0] != "cell" or not all(re.fullmatch(r"-?\d+", w) for w in words[3:5]):
            raise CheckError(f"{path}:{number}: unparsed record line")
        if words[1] in record:
            raise CheckError(f"{path}:{number}: {words[1]} recorded twice")
        record[words[1]] = {"master": words[2], "location": (int(words[3]), int(words[4])),
                            "orient": ORIENTS.get(words[5], words[5])}
    return record


def check_spare_record(design, settings, path, report):
    row = "spare record"
    if not needed(settings, report, row, "SPARE_PREFIX"):
        return
    if not Path(path).exists():
        report.check(row, False, f"missing {path}")
        return
    try:
        record = read_spare_record(path)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        report.check(row, False, str(error))
        return

    units = design["units"]
    faults = []
    for name, entry in record.items():
        component = design["components"].get(name)
        if component is None:
            faults.append(f"{name} removed")
            continue
        if component["master"] != entry["master"]:
            faults.append(f"{name} is {component['master']}, recorded {entry['master']}")
        if component["location"] != entry["location"] or component["orient"] != entry["orient"]:
            place = [v / units for v in component["location"] or ()]
            faults.append(f"{name} at {place} {component['orient']}, recorded "
                          f"{[v / units for v in entry['location']]} {entry['orient']}")
        if component["status"] != "FIXED":
            faults.append(f"{name} {component['status']}")
    prefix = settings["SPARE_PREFIX"]
    faults += [f"{name} not recorded" for name in sorted(design["components"]) if name.startswith(prefix) and name not in record]
    report.check(row, bool(record) and not faults,
                 f"{len(record)} recorded cells, {len(faults)} resized, moved, removed, added or not fixed {faults[:3]}")


def check_spare_spread(design, masters, settings, groups, level, report):
    # SPARE_MAX_DISTANCE holds one bound for every kind, or one for the
    # gates and one for the flop.
    row = "spare spread"
    strip = ["CORE_AREA", "STRIP_WIDTH"] if level == "refiner" else []
    if not needed(settings, report, row, "SPARE_PREFIX", "SPARE_GATES", "SPARE_FLOP", "SPARE_MAX_DISTANCE", *strip):
        return
    units = design["units"]
    prefix = settings["SPARE_PREFIX"]
    flop = settings["SPARE_FLOP"]
    bounds = [float(v) for v in settings["SPARE_MAX_DISTANCE"].split()]
    if len(bounds) not in (1, 2):
        report.check(row, False, f"SPARE_MAX_DISTANCE {settings['SPARE_MAX_DISTANCE']} is neither one bound nor two")
        return
    edge = None
    if strip:
        edge = (float(settings["CORE_AREA"].split()[0]) + float(settings["STRIP_WIDTH"])) * units

    def centre(component):
        box = placed_box(component, masters[component["master"]], units)
        return ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)

    # LOGIC CELLS
    logic_names = []
    logic = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] != "CORE" or name.startswith(prefix) or \
                component["master"].startswith(NOT_LOGIC) or component["location"] is None:
            continue
        point = centre(component)
        if edge is None or point[0] * units < edge:
            logic_names.append(name)
            logic.append(point)
    if not logic:
        report.check(row, False, "no logic cells")
        return
    points = numpy.array(logic)

    # SPARES BY KIND
    kinds = {master: [] for master in [*settings["SPARE_GATES"].split(), flop]}
    for members in groups.values():
        for name in members["cells"]:
            master = design["components"][name]["master"]
            if master in kinds:
                kinds[master].append(name)

    # LONGEST DISTANCE
    faults = []
    results = []
    for kind, names in kinds.items():
        limit = bounds[-1] if kind == flop else bounds[0]
        if not names:
            faults.append(f"no {kind}")
            continue
        spots = numpy.array([centre(design["components"][name]) for name in names])
        nearest = numpy.empty(len(points))
        for start in range(0, len(points), CHUNK):
            chunk = points[start:start + CHUNK]
            nearest[start:start + CHUNK] = numpy.abs(chunk[:, None, :] - spots[None, :, :]).sum(axis=2).min(axis=1)
        worst = int(nearest.argmax())
        spare = names[int(numpy.abs(spots - points[worst]).sum(axis=1).argmin())]
        results.append(f"{kind} {nearest[worst]:.1f} um ({logic_names[worst]} to {spare})")
        if nearest[worst] > limit:
            faults.append(f"{kind} over {limit:g} um")
    report.check(row, not faults,
                 f"{len(points)} logic cells{' in the strip' if strip else ''}, longest to the nearest spare of each kind "
                 f"within {' and '.join(f'{b:g}' for b in bounds)} um: {', '.join(results)}, {len(faults)} faults {faults}")


def check_spare_ties(design, masters, settings, groups, nets_of_pin, used, report):
    row = "spare ties"
    if not needed(settings, report, row, "SPARE_PREFIX", "SPARE_TIE", "SPARE_TIE_FANOUT"):
        return
    tie = settings["SPARE_TIE"]
    fanout = int(settings["SPARE_TIE_FANOUT"])

    def is_output(connection):
        if connection[0] == "PIN":
            return False
        master = masters[design["components"][connection[0]]["master"]]
        return master["pins"].get(connection[1], {}).get("direction") == "OUTPUT"

    # INPUTS
    faults = []
    tied = set()
    for group, members in sorted(groups.items()):
        for name in members["cells"]:
            if name in used:
                continue
            for pin in signal_pins(masters[design["components"][name]["master"]], "INPUT"):
                net = nets_of_pin.get((name, pin))
                if net is None:
                    faults.append(f"{name}/{pin} untied")
                    continue
                drivers = [c for c in design["nets"][net]["connections"] if is_output(c)]
                if len(drivers) != 1 or drivers[0][0] not in members["ties"] or \
                        design["components"][drivers[0][0]]["master"] != tie:
                    faults.append(f"{name}/{pin} on {net}, not on a {tie} of {group}")
                    continue
                tied.add((name, pin))

    # TIE LOADS
    most = 0
    for members in groups.values():
        for name in members["ties"]:
            outputs = signal_pins(masters[design["components"][name]["master"]], "OUTPUT")
            net = nets_of_pin.get((name, outputs[0])) if outputs else None
            if net is None:
                # A change may take every load off a tie, but only in a group whose spares it uses.
                if not used & set(members["cells"]):
                    faults.append(f"{name} drives nothing")
                continue
            loads = [c for c in design["nets"][net]["connections"] if c != (name, outputs[0])]
            most = max(most, len(loads))
            strangers = [f"{c[0]}/{c[1]}" for c in loads if c not in tied]
            if strangers:
                faults.append(f"{net} reaches {strangers[0]}")
            if len(loads) > fanout:
                faults.append(f"{net} drives {len(loads)}")
    besides = f", besides the inputs of {len(used)} used spares" if used else ""
    report.check(row, bool(tied) and not faults,
                 f"{len(tied)} inputs, clocks and resets included, tied in their own group{besides}, at most {most} of {fanout} "
                 f"a tie, {len(faults)} faults {faults[:3]}")


def check_spare_outputs(design, masters, settings, groups, nets_of_pin, used, report):
    row = "spare outputs open"
    if not needed(settings, report, row, "SPARE_PREFIX"):
        return
    faults = []
    count = 0
    for members in groups.values():
        for name in members["cells"]:
            if name in used:
                continue
            for pin in signal_pins(masters[design["components"][name]["master"]], "OUTPUT"):
                count += 1
                net = nets_of_pin.get((name, pin))
                others = [c for c in design["nets"][net]["connections"] if c != (name, pin)] if net else []
                if others:
                    faults.append(f"{name}/{pin} joins {others[0][0]}/{others[0][1]}")
    besides = f" besides those of {len(used)} used spares" if used else ""
    report.check(row, count > 0 and not faults, f"{count} spare outputs{besides}, {len(faults)} connected {faults[:3]}")


def check_spare_chains(settings, chains, report):
    row = "spares out of chains"
    if not needed(settings, report, row, "SPARE_PREFIX"):
        return
    elements = [e for c in chains for e in c["elements"]]
    listed = [e for e in elements if e.rsplit("/", 1)[-1].split(":")[-1].startswith(settings["SPARE_PREFIX"])]
    report.check(row, bool(elements) and not listed, f"{len(elements)} chain elements, {len(listed)} spares {listed[:3]}")


# USED SPARES

USED_FIELDS = ["kind", "name", "master", "x", "y", "orient", "output", "loads", "inputs", "function"]


def plain(name):
    return name.replace("\\", "")


def read_used_spares(path):
    # Lines that cannot be read are kept as faults for the used row, so that
    # the spares they name still count as unlisted in the other rows.
    used = {}
    faults = []
    if not Path(path).exists():
        return used, [f"missing {path}"]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        where = f"{Path(path).name}:{number}"
        fields = [field.strip() for field in line.split("\t", len(USED_FIELDS) - 1)]
        if len(fields) != len(USED_FIELDS) or fields[0] != "used" or not all(fields):
            faults.append(f"{where}: not {len(USED_FIELDS)} tab-separated fields")
            continue
        entry = dict(zip(USED_FIELDS, fields))
        if not all(re.fullmatch(r"-?\d+", entry[axis]) for axis in ("x", "y")):
            faults.append(f"{where}: place {entry['x']} {entry['y']} not in DEF units")
            continue
        if entry["orient"] not in ORIENTS and entry["orient"] not in ORIENTS.values():
            faults.append(f"{where}: orientation {entry['orient']}")
            continue
        loads = [] if entry["loads"] == "-" else [load.strip().rpartition("/") for load in entry["loads"].split(",")]
        inputs = [] if entry["inputs"] == "-" else [item.strip().partition("=") for item in entry["inputs"].split(",")]
        if not all(instance and pin for instance, _, pin in loads) or \
                not all(pin and equals and net for pin, equals, net in inputs):
            faults.append(f"{where}: loads or inputs not INSTANCE/PIN and PIN=NET")
            continue
        if entry["name"] in used:
            faults.append(f"{where}: {entry['name']} listed twice")
            continue
        used[entry["name"]] = {
            "master": entry["master"],
            "location": (int(entry["x"]), int(entry["y"])),
            "orient": ORIENTS.get(entry["orient"], entry["orient"]),
            "output": None if entry["output"] == "-" else plain(entry["output"]),
            "loads": sorted((plain(instance), pin) for instance, _, pin in loads),
            "inputs": {pin: plain(net) for pin, _, net in inputs},
        }
    return used, faults


def check_used_spares(design, masters, groups, nets_of_pin, record_file, path, used, listing, report):
    row = "used spares"
    faults = list(listing)
    try:
        record = read_spare_record(record_file)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        report.check(row, False, f"no spare record to compare with: {error}")
        return
    cells = {name for members in groups.values() for name in members["cells"]}
    tie_nets = set()
    for members in groups.values():
        for tie in members["ties"]:
            outputs = signal_pins(masters[design["components"][tie]["master"]], "OUTPUT")
            if outputs and (tie, outputs[0]) in nets_of_pin:
                tie_nets.add(nets_of_pin[(tie, outputs[0])])

    units = design["units"]
    for name, entry in sorted(used.items()):
        if name not in cells:
            faults.append(f"{name} is not a spare")
            continue
        if name not in record:
            faults.append(f"{name} not recorded")
            continue
        component = design["components"][name]
        recorded = record[name]
        if not entry["master"] == component["master"] == recorded["master"]:
            faults.append(f"{name} is {component['master']}, listed {entry['master']}, recorded {recorded['master']}")
            continue
        if (entry["location"], entry["orient"]) != (recorded["location"], recorded["orient"]):
            faults.append(f"{name} listed at {[v / units for v in entry['location']]} {entry['orient']}, recorded "
                          f"{[v / units for v in recorded['location']]} {recorded['orient']}")
        if (component["location"], component["orient"]) != (recorded["location"], recorded["orient"]):
            faults.append(f"{name} moved to {[v / units for v in component['location'] or ()]} {component['orient']}")

        # OUTPUT AND LOADS
        master = masters[component["master"]]
        outputs = signal_pins(master, "OUTPUT")
        net = nets_of_pin.get((name, outputs[0])) if outputs else None
        sinks = []
        if net is not None:
            sinks = sorted((plain(instance), pin) for instance, pin in design["nets"][net]["connections"]
                           if (instance, pin) != (name, outputs[0]))
        if entry["output"] is not None and (net is None or plain(net) != entry["output"]):
            faults.append(f"{name} drives {net}, listed {entry['output']}")
        elif sinks != entry["loads"]:
            unlisted = [f"{i}/{p}" for i, p in sinks if (i, p) not in entry["loads"]]
            absent = [f"{i}/{p}" for i, p in entry["loads"] if (i, p) not in sinks]
            faults.append(f"{name} drives {net} with unlisted loads {unlisted} and without listed loads {absent}")

        # INPUTS
        pins = signal_pins(master, "INPUT")
        for pin in sorted(set(entry["inputs"]) - set(pins)):
            faults.append(f"{name} has no input {pin}")
        for pin in pins:
            net = nets_of_pin.get((name, pin))
            if pin not in entry["inputs"]:
                faults.append(f"{name}/{pin} not listed")
            elif net is None or plain(net) != entry["inputs"][pin]:
                faults.append(f"{name}/{pin} on {net}, listed {entry['inputs'][pin]}")
            elif net in tie_nets:
                faults.append(f"{name}/{pin} still on tie net {net}")
    report.check(row, bool(used) and not faults,
                 f"{len(used)} listed in {Path(path).name}, each a spare in its recorded place with the listed loads "
                 f"and inputs, none on a tie, {len(faults)} faults {faults[:3]}")


def check_spares(design, masters, settings, groups, strays, chains, record, used_file, level, report):
    nets_of_pin = pin_nets(design)
    clock_of = clock_tracer(design, masters)
    used = {}
    listing = []
    if used_file is not None:
        used, listing = read_used_spares(used_file)
    used_cells = set(used) & {name for members in groups.values() for name in members["cells"]}
    check_spare_kinds(design, masters, settings, groups, strays, clock_of, report)
    check_spare_record(design, settings, record, report)
    check_spare_spread(design, masters, settings, groups, level, report)
    check_spare_ties(design, masters, settings, groups, nets_of_pin, used_cells, report)
    check_spare_outputs(design, masters, settings, groups, nets_of_pin, used_cells, report)
    if used_file is not None:
        check_used_spares(design, masters, groups, nets_of_pin, record, used_file, used, listing, report)
    check_spare_chains(settings, chains, report)


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan.")
    parser.add_argument("level", choices=["correlator", "refiner"])
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF (default: the level's 3_place.def)")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="further LEF, such as the correlator's abstract")
    parser.add_argument("--utilization", type=float, nargs=2, default=[40.0, 70.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--chains", type=Path, help="scan chain list (default: the level's scan_chains.txt)")
    parser.add_argument("--spares", type=Path, help="spare cell record (default: the level's spares.txt)")
    parser.add_argument("--used", type=Path, help="spares that a metal-only change connects, judged on the changed --def")
    parser.add_argument("--set", dest="overrides", action="append", default=[], metavar="NAME=VALUE",
                        help="setting in place of the level's, such as SPARE_MAX_DISTANCE=150")
    args = parser.parse_args()

    config = PROJECT / "flow" / args.level / "config.mk"
    def_file = args.def_file or PROJECT / "build" / args.level / "results" / "ihp-sg13g2" / args.level / "base" / "3_place.def"
    chain_file = args.chains or PROJECT / "build" / args.level / "scan_chains.txt"
    spare_file = args.spares or PROJECT / "build" / args.level / "spares.txt"
    report = Report()
    try:
        settings = read_settings(config)
        for override in args.overrides:
            name, equals, value = override.partition("=")
            if not equals or not re.fullmatch(r"[A-Z_][A-Z0-9_]*", name):
                raise CheckError(f"unparsed setting {override}")
            settings[name] = value
        platform = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lef")
        sram = Path("/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        lefs = [platform / "sg13g2_stdcell.lef", *sorted(sram.glob("RM_IHPSG13_1P_256x*_c2_bm_bist.lef")), *args.lef]
        for path in [def_file, chain_file, *lefs]:
            if not Path(path).exists():
                raise CheckError(f"missing {path}")
        masters = read_lef(lefs)
        design = read_def(def_file)
        print(f"{args.level}: {def_file}")
        blocks, core = check_placement(design, masters, settings, report, args.utilization)
        check_halos(design, masters, settings, {n: c for n, c in blocks.items() if c["master"] != "correlator"}, core, report)
        if args.level == "correlator":
            check_layers(design, settings, report, "TopMetal2")
            check_correlator_pins(design, masters, blocks, report)
            check_correlator_macros(design, masters, blocks, report)
            check_feedthroughs(design, masters, report)
            check_feedthrough_repeaters(design, masters, settings, report)
        else:
            check_layers(design, settings, report, None)
            check_refiner(design, masters, settings, blocks, report)
        check_rails(design, report)
        check_port_buffers(design, masters, args.level, report)
        chains = read_chains(chain_file)
        groups, strays = find_spares(design, settings.get("SPARE_PREFIX", ""))
        spare_flops = {name for members in groups.values() for name in members["cells"]
                       if design["components"][name]["master"] == settings.get("SPARE_FLOP")}
        check_chains(design, masters, settings, chains, args.level, report, spare_flops)
        check_spares(design, masters, settings, groups, strays, chains, spare_file, args.used, args.level, report)
    except (CheckError, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        report.failures += 1
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures or not report.passes else 0


if __name__ == "__main__":
    sys.exit(main())
