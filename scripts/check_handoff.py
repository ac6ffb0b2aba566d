import argparse
import os
import re
import subprocess
import sys
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

from budgets import read_budgets
from lef_geometry import lef_geometry

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture")
STDCELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}

Level = namedtuple("Level", "macros blocks")
LEVELS = {
    "correlator": Level(["RM_IHPSG13_1P_256x48_c2_bm_bist"], []),
    "refiner": Level(["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"], ["correlator"]),
}
PERIODS = read_budgets()
CLK = PERIODS["func_clk_period"]
RING = PERIODS["ring_clk_period"]
SHIFT = PERIODS["shift_period"]
CLOCKS = {"clk": CLK, "ring_clk": RING}

# BUDGETS
# Input and output delays count from the mean clock arrival at the level's
# registers. The correlator's come from the Yakima-CORR plan, section "Port
# budgets", and the top's from its constraints. scan_next leaves through a
# lockup latch that opens on the falling edge, and a chain that starts or
# ends on ring_clk flops is timed on that clock, so those are held to the
# shift budget, where both clocks run at 40 ns.
SETUP_UNCERTAINTY = 0.225
HOLD_UNCERTAINTY = 0.05

# The views hold underated delays, and the integrator's timer derates them
# as the level's own timing does. The constraint arcs are taken as they are.
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
Port = namedtuple("Port", "group ports kind clock period delay")
Through = namedtuple("Through", "group sources targets most least")
BUDGETS = {
    "correlator": [
        Port("broadcast_in", ["broadcast_in"], "input", "clk", CLK, PERIODS["broadcast_arrival"]),
        Port("return_out", ["return_out"], "output", "clk", CLK, PERIODS["return_required"]),
        Port("ring_in", ["ring_in_valid", "ring_in_data"], "input", "ring_clk", RING, 16.0),
        Port("ring_next", ["ring_next_valid", "ring_next_data"], "output", "ring_clk", RING, 16.0),
        Port("scan_in", ["scan_in"], "input", "clk", CLK, PERIODS["scan_lane_input"]),
        Port("scan_in_ring", ["scan_in"], "input", "ring_clk", RING, 16.0),
        Port("scan_next", ["scan_next"], "output", "clk", SHIFT, 16.0),
        Through("broadcast", ["broadcast_in"], ["broadcast_out"], PERIODS["broadcast_feedthrough"], 0.3),
        Through("return", ["return_in"], ["return_out"], PERIODS["return_feedthrough"], None),
        Through("ring_back", ["ring_back_in_valid", "ring_back_in_data"], ["ring_back_out_valid", "ring_back_out_data"], 3.0, None),
        Through("scan_back", ["scan_back_in"], ["scan_back_out"], 3.0, None),
        Through("clk_out", ["clk"], ["clk_out"], 0.5, None),
    ],
    "refiner": [
        Port("samples", ["sample_valid", "sample_data"], "input", "clk", CLK, 3.0),
        Port("commands", ["command_valid", "command_data"], "input", "clk", CLK, 3.4),
        Port("result_ready", ["result_ready"], "input", "clk", CLK, 3.4),
        Port("outputs", ["sample_ready", "command_ready", "result_valid", "result_data"], "output", "clk", CLK, 3.75),
        Port("ring_in", ["ring_in_valid", "ring_in_data"], "input", "ring_clk", RING, 16.0),
        Port("ring_out", ["ring_in_ready", "ring_out_valid", "ring_out_data"], "output", "ring_clk", RING, 16.0),
        Port("scan_in", ["scan_in"], "input", "clk", CLK, 3.4),
        Port("scan_in_ring", ["scan_in"], "input", "ring_clk", RING, 16.0),
        Port("scan_out", ["scan_out"], "output", "clk", CLK, 3.75),
    ],
}

# Each table is read at the slew that the functional constraints' driving
# cell gives its port in the netlist session, the larger of rise and fall,
# and at the 20 fF output load. The tolerance covers reading both edges'
# tables at the larger slew: slews 20% lower moved no margin by more than
# 10 ps.
LOAD = 0.020
TOLERANCE = 0.010

results = []


def report(passed, level, name, detail):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'} {level} {name}: {detail}")


def base_name(pin):
    return pin.split("[")[0]


def sample(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s"(){}:;,]+|[(){}:;,]', text)


def parse_group(tokens, pos):
    group = {"attrs": {}, "complex": {}, "groups": []}
    while tokens[pos] != "}":
        name = tokens[pos]
        pos += 1
        if tokens[pos] == ":":
            group["attrs"][name] = tokens[pos + 1].strip('"')
            pos += 2
        elif tokens[pos] == "(":
            args = []
            pos += 1
            while tokens[pos] != ")":
                if tokens[pos] != ",":
                    args.append(tokens[pos].strip('"'))
                pos += 1
            pos += 1
            if tokens[pos] == "{":
                child, pos = parse_group(tokens, pos + 1)
                child["type"] = name
                child["args"] = args
                group["groups"].append(child)
            else:
                group["complex"].setdefault(name, []).append(args)
        else:
            raise ValueError(f"unexpected token {tokens[pos]!r} after {name!r}")
        if tokens[pos] == ";":
            pos += 1
    return group, pos + 1


def read_liberty(path):
    root, _ = parse_group(liberty_tokens(path.read_text()) + ["}"], 0)
    library = root["groups"][0]
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["args"][0]] = child
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    return templates, pins


def floats(text):
    return [float(value) for value in text.split(",")]


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    i = 0
    while i < len(xs) - 2 and x > xs[i + 1]:
        i += 1
    return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])


def table_value(table, templates, point):
    template = templates.get(table["args"][0], {"attrs": {}, "complex": {}})
    indices, variables = [], []
    for n in (1, 2):
        index = table["complex"].get(f"index_{n}") or template["complex"].get(f"index_{n}")
        if index:
            indices.append(floats(index[0][0]))
            variables.append(template["attrs"][f"variable_{n}"])
    rows = [floats(row) for row in table["complex"]["values"][0]]
    if not indices:
        return rows[0][0]
    if len(indices) == 1:
        return interpolate(indices[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[variables[0]])
    column = [interpolate(indices[1], row, point[variables[1]]) for row in rows]
    return interpolate(indices[0], column, point[variables[0]])


def arcs(name, pin, templates, slews):
    # The early times of a delay stand in the group with an sdf_cond and the
    # late ones in its twin without, and a lone group serves both. The load
    # axis starts at the output pin's own capacitance, its wire inside the
    # level, so the external load comes on top of it.
    load = LOAD + float(pin["attrs"].get("capacitance", 0.0))
    found = {}
    for timing in pin["groups"]:
        if timing["type"] != "timing":
            continue
        related = timing["attrs"].get("related_pin")
        kind = timing["attrs"].get("timing_type", "combinational")
        point = {
            "related_pin_transition": slews.get(related),
            "constrained_pin_transition": slews.get(name),
            "input_net_transition": slews.get(related),
            "total_output_net_capacitance": load,
        }
        values = {table["type"]: table_value(table, templates, point) for table in timing["groups"]}
        side = "early" if "sdf_cond" in timing["attrs"] else "late"
        found.setdefault((related, kind), {})[side] = values
    for sides in found.values():
        sides.setdefault("early", sides.get("late"))
        sides.setdefault("late", sides.get("early"))
    return found


def margins(budget, templates, pins, arrivals, slews, corner):
    found = []
    for name, pin in pins.items():
        if isinstance(budget, Through):
            if base_name(name) not in budget.targets:
                continue
            for (related, kind), sides in arcs(name, pin, templates, slews).items():
                if kind != "combinational" or base_name(related or "") not in budget.sources:
                    continue
                if corner == "slow":
                    late = LATE_DERATE * max(sides["late"].get(table, -1e9) for table in ("cell_rise", "cell_fall"))
                    found.append((budget.most - late, f"{related} to {name}", late))
                elif corner == "fast" and budget.least is not None:
                    early = EARLY_DERATE * min(sides["early"].get(table, 1e9) for table in ("cell_rise", "cell_fall"))
                    found.append((early - budget.least, f"{related} to {name}", early))
            continue
        if base_name(name) not in budget.ports:
            continue
        arrival = arrivals[budget.clock]
        for (related, kind), sides in arcs(name, pin, templates, slews).items():
            if related != budget.clock:
                continue
            offset = budget.period / 2 if "falling" in kind else 0.0
            if budget.kind == "input" and corner == "slow" and kind.startswith("setup"):
                setup = max(sides["late"].values())
                found.append((budget.period - offset - SETUP_UNCERTAINTY - budget.delay - arrival - setup, name, setup))
            elif budget.kind == "input" and corner == "fast" and kind.startswith("hold"):
                hold = max(sides["late"].values())
                found.append((arrival + offset - HOLD_UNCERTAINTY - hold, name, hold))
            elif budget.kind == "output" and corner == "slow" and kind in ("rising_edge", "falling_edge"):
                late = LATE_DERATE * max(sides["late"].get(table, -1e9) for table in ("cell_rise", "cell_fall"))
                found.append((budget.period - SETUP_UNCERTAINTY - budget.delay + arrival - offset - late, name, late))
            elif budget.kind == "output" and corner == "fast" and kind in ("rising_edge", "falling_edge"):
                early = EARLY_DERATE * min(sides["early"].get(table, 1e9) for table in ("cell_rise", "cell_fall"))
                found.append((offset + early - arrival - HOLD_UNCERTAINTY, name, early))
    return found


def check_budgets(level, folder, arrivals, slews):
    for corner in ("slow", "fast"):
        templates, pins = read_liberty(folder / f"{level}_{corner}.lib")
        for budget in BUDGETS[level]:
            if isinstance(budget, Through) and corner == "fast" and budget.least is None:
                continue
            if isinstance(budget, Port):
                name = f"budget {budget.group} {'setup' if corner == 'slow' else 'hold'} ({corner})"
            else:
                name = f"budget {budget.group} {'max' if corner == 'slow' else 'min'} ({corner})"
            if isinstance(budget, Port) and budget.clock not in arrivals.get(corner, {}):
                report(False, level, name, f"no mean arrival of {budget.clock} at {corner}")
                continue
            if not slews.get(corner):
                report(False, level, name, f"no port slews at {corner}")
                continue
            found = margins(budget, templates, pins, arrivals.get(corner, {}), slews[corner], corner)
            if not found:
                report(False, level, name, "no arc in the view")
                continue
            margin, where, value = min(found)
            bound = budget.delay if isinstance(budget, Port) else (budget.most if corner == "slow" else budget.least)
            report(margin >= -TOLERANCE, level, name,
                   f"{len(found)} arcs against {bound:.2f} ns, worst margin {margin:+.3f} ns at {where} (arc {value:.3f} ns)")


# PINS
def lef_pins(path):
    signal, power = set(), set()
    pin, use = None, "SIGNAL"
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use = words[1], "SIGNAL"
        elif pin and words[:1] == ["USE"]:
            use = words[1].rstrip(";")
        elif pin and words == ["END", pin]:
            (power if use in ("POWER", "GROUND") else signal).add(pin)
            pin = None
    return signal, power


def netlist_ports(path, module):
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        ports.append((direction, high, low, name))
    return ports


def expand(ports):
    names = set()
    for _, high, low, name in ports:
        if high:
            step = 1 if int(high) >= int(low) else -1
            names.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
        else:
            names.add(name)
    return names


def gds_labels(path, cell_name):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name)
    if cell is None:
        raise ValueError(f"{path} has no cell {cell_name}")
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    return labels


def compare(level, name, first, second, first_name, second_name):
    missing, extra = first - second, second - first
    if missing or extra:
        detail = []
        if missing:
            detail.append(f"not in {second_name}: {sample(missing)}")
        if extra:
            detail.append(f"not in {first_name}: {sample(extra)}")
        report(False, level, name, "; ".join(detail))
    else:
        report(True, level, name, f"{len(first)} names in {first_name} and {second_name}")


def check_pins(level, folder):
    signal, power = lef_pins(folder / f"{level}.lef")
    ports = expand(netlist_ports(folder / f"{level}.v", level))
    labels = gds_labels(folder / f"{level}.gds", level)
    _, liberty = read_liberty(folder / f"{level}_slow.lib")
    compare(level, "pins", signal, ports, "LEF", "netlist")
    compare(level, "labels", signal | power, labels, "LEF", "GDS")
    compare(level, "liberty pins", signal, set(liberty), "LEF", "Liberty")


# The outline and every signal pin's layer and shape must match a release's.
def check_outline(level, folder, reference):
    expected_path = reference / f"{level}_geometry.txt"
    if not expected_path.is_file():
        report(False, level, "outline and pins", f"no reference {expected_path}")
        return
    expected = set(expected_path.read_text().split("\n")) - {""}
    found = set(lef_geometry(folder / f"{level}.lef", level))
    if expected == found:
        report(True, level, "outline and pins", f"{len(found)} lines equal to {expected_path}")
        return
    missing, extra = expected - found, found - expected
    report(False, level, "outline and pins",
           f"{len(missing)} lines of {expected_path.name} differ: {sample(missing)}; new: {sample(extra)}")


# Each signal pin's layer, direction and rows must match a release's, wherever
# the outline puts it in x.
def pin_rows(lines):
    rows = set()
    for line in lines:
        words = line.split()
        if words[0] == "PIN":
            rows.add(" ".join(words[1:4] + [words[5], words[7]]))
    return rows


def check_rows(level, folder, reference):
    expected_path = reference / f"{level}_geometry.txt"
    if not expected_path.is_file():
        report(False, level, "pin rows", f"no reference {expected_path}")
        return
    expected = pin_rows(set(expected_path.read_text().split("\n")) - {""})
    found = pin_rows(lef_geometry(folder / f"{level}.lef", level))
    if expected and expected == found:
        report(True, level, "pin rows", f"{len(found)} pins at the layers and rows of {expected_path}")
        return
    missing, extra = expected - found, found - expected
    report(False, level, "pin rows",
           f"{len(missing)} pins of {expected_path.name} differ: {sample(missing)}; new: {sample(extra)}")


# TIMER
def run_timer(args, level, kind, corner, settings):
    log = args.work / f"{level}_{kind.replace(' ', '_')}_{corner}.log"
    env = dict(os.environ, CHECK_KIND=kind.split()[-1], SIGNOFF_HOME=args.signoff_home, **settings)
    with open(log, "w") as output:
        status = subprocess.run([args.timer, "-no_init", "-exit", str(Path(__file__).with_name("check_handoff.tcl"))],
                                env=env, stdout=output, stderr=subprocess.STDOUT).returncode
    return status, log.read_text()


def user_netlist(level, folder, work):
    ports = netlist_ports(folder / f"{level}.v", level)
    lines = [f"module {level}_user ({', '.join(name for *_, name in ports)});"]
    for direction, high, low, name in ports:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    lines.append(f"  {level} u_{level} ({', '.join(f'.{name}({name})' for *_, name in ports)});")
    lines.append("endmodule")
    path = work / f"{level}_user.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def sessions(args, level):
    folder = args.handoff / level
    platform, sram = args.platform, args.sram
    kit_lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef"]
    kit_lefs += [sram / f"lef/{macro}.lef" for macro in LEVELS[level].macros]
    block_lefs = [args.handoff / block / f"{block}.lef" for block in LEVELS[level].blocks]
    user = user_netlist(level, folder, args.work)
    found = []
    for corner in CORNERS:
        libs = [platform / f"lib/sg13g2_stdcell_{STDCELL_CORNERS[corner]}.lib"]
        libs += [sram / f"lib/{macro}_{SRAM_CORNERS[corner]}.lib" for macro in LEVELS[level].macros]
        libs += [args.handoff / block / f"{block}_{corner}.lib" for block in LEVELS[level].blocks]
        found.append(("view", corner, {
            "CHECK_LEFS": " ".join(map(str, [platform / "lef/sg13g2_tech.lef", folder / f"{level}.lef"])),
            "CHECK_LIBS": str(folder / f"{level}_{corner}.lib"),
            "CHECK_VERILOG": str(user), "CHECK_TOP": f"{level}_user",
            "CHECK_CLOCKS": " ".join(f"{clock} {period}" for clock, period in CLOCKS.items()),
        }))
        for mode in MODES:
            if mode in ("shift", "capture") and corner == "typ":
                continue
            found.append((f"{mode} netlist", corner, {
                "CHECK_LEFS": " ".join(map(str, kit_lefs + block_lefs)),
                "CHECK_LIBS": " ".join(map(str, libs)),
                "CHECK_VERILOG": str(folder / f"{level}.v"), "CHECK_TOP": level,
                "CHECK_SPEF": str(folder / f"{level}_{corner}.spef"),
                "CHECK_SDC": str(folder / f"{level}_{mode}.sdc"),
            }))
    return found


def judge_session(level, kind, corner, status, log, arrivals, slews):
    name = f"{kind} read ({corner})"
    # The budgets are read with the functional constraints' arrivals and slews.
    if kind == "func netlist":
        for clock, value in re.findall(r"^check: arrival (\S+) (\S+)", log, re.M):
            arrivals.setdefault(corner, {})[clock] = float(value)
        for port, value in re.findall(r"^check: slew (\S+) (\S+)", log, re.M):
            slews.setdefault(corner, {})[port] = float(value)
    if status != 0 or "check: done" not in log or "check: linked" not in log:
        errors = [line for line in log.splitlines() if "ERROR" in line or "Error" in line]
        report(False, level, name, f"exit {status}; {errors[0] if errors else 'no result line'}")
        return
    # The timer only warns where a constraint names an object that the
    # netlist doesn't have, so such a line fails the read here.
    unknown = [line for line in log.splitlines() if "not found" in line]
    if unknown:
        report(False, level, name, f"{len(unknown)} names not found, first: {unknown[0].strip()}")
        return
    if kind == "view":
        rows = re.findall(r"^(\S+/\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)", log, re.M)
        if not rows:
            report(False, level, name, "no minimum period check in the view")
            return
        worst = min(rows, key=lambda row: float(row[3]))
        report(float(worst[3]) >= 0, level, name,
               f"linked; {len(rows)} period checks, worst {worst[0]} {worst[2]} ns against {worst[1]} ns")
        return
    slack = re.search(r"^check: setup (\S+) hold (\S+)", log, re.M)
    periods = re.findall(r"^(\S+) period_min = (\S+)", log, re.M)
    if not slack or not periods:
        report(False, level, name, "no slack or period line")
        return
    setup, hold = float(slack.group(1)), float(slack.group(2))
    report(setup >= 0 and hold >= 0, level, name,
           f"linked with parasitics; setup {setup:+.3f} ns, hold {hold:+.3f} ns, "
           + ", ".join(f"{clock} period_min {value} ns" for clock, value in periods))


def check_files(level, folder):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.{suffix}" for corner in CORNERS for suffix in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    report(not missing, level, "files", f"missing or empty: {', '.join(missing)}" if missing else f"{len(names)} views")
    return not missing


def check_spares(level, folder, record):
    # Every spare that the insertion recorded must reach chip integration in
    # the netlist. The netlist leaves out antenna diodes, spare ones too, which
    # the GDS carries.
    if not record.is_file():
        report(False, level, "spares", f"missing {record}")
        return
    recorded = {}
    for number, line in enumerate(record.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[0] != "cell":
            report(False, level, "spares", f"{record}:{number}: unparsed line")
            return
        if not words[2].startswith("sg13g2_antenna"):
            recorded[words[1]] = words[2]
    netlist = (folder / f"{level}.v").read_text()
    found = dict((name, master) for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(spare_\S+)\s*\(", netlist, re.M))
    missing = sorted(name for name in recorded if found.get(name) != recorded[name])
    report(bool(recorded) and not missing, level, "spares",
           f"{len(recorded)} recorded, {len(found)} in the netlist, {len(missing)} missing or of another master"
           + (f" ({sample(missing)})" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as chip integration does and check them.")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--sram", type=Path, required=True)
    parser.add_argument("--signoff-home", default="/opt/signoff")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--budget", action="append", default=[], metavar="LEVEL.GROUP=NS",
                        help="check a port group against another delay or feedthrough bound")
    parser.add_argument("--reference", type=Path,
                        help="folder of LEVEL_geometry.txt tables that each LEF's outline and pins must match")
    parser.add_argument("--rows-reference", type=Path,
                        help="folder of LEVEL_geometry.txt tables whose pin layers and rows each LEF must keep")
    parser.add_argument("--spares", type=Path,
                        help="build folder whose LEVEL/spares.txt lists the spares that each netlist must carry")
    args = parser.parse_args()
    args.work = args.handoff / "check"
    args.work.mkdir(parents=True, exist_ok=True)
    for log in args.work.glob("*.log"):
        log.unlink()

    for change in args.budget:
        key, value = change.split("=")
        level, group = key.split(".")
        budgets = BUDGETS[level]
        index = next(i for i, budget in enumerate(budgets) if budget.group == group)
        field = "delay" if isinstance(budgets[index], Port) else "most"
        budgets[index] = budgets[index]._replace(**{field: float(value)})

    for level in args.levels:
        folder = args.handoff / level
        if not check_files(level, folder):
            continue
        check_pins(level, folder)
        if args.spares:
            check_spares(level, folder, args.spares / level / "spares.txt")
        if args.reference:
            check_outline(level, folder, args.reference)
        if args.rows_reference:
            check_rows(level, folder, args.rows_reference)
        runs = sessions(args, level)
        with ThreadPoolExecutor(max_workers=3) as pool:
            outcomes = list(pool.map(lambda run: run_timer(args, level, *run), runs))
        arrivals, slews = {}, {}
        for (kind, corner, _), (status, log) in zip(runs, outcomes):
            judge_session(level, kind, corner, status, log, arrivals, slews)
        check_budgets(level, folder, arrivals, slews)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
