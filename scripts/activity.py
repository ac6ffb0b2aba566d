"""Activity of the workload run, from the probes' counts in the simulator's log and a trace of the registers."""

import argparse
import json
import re
import sys
from pathlib import Path

FRAME_CYCLES = 1024

# RTL REGISTERS
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'s?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d[\d_]*(?:\.\d+)?|'[01xXzZ])
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<operator><<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|\+\+|--|\+:|-:|::|'\{|.)
""", re.VERBOSE | re.DOTALL)

STATEMENT_STARTS = {";", "begin", "end", "else", ")", ":"}

# An instance starts a line: module, optional parameters, name and its port list
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+([A-Za-z_]\w*)\s*\(",
                      re.MULTILINE)
KEYWORDS = {"if", "else", "for", "case", "endcase", "return", "begin", "end", "assign", "function", "task",
            "module", "always_ff", "always_comb", "initial", "final", "while", "repeat", "foreach", "unique",
            "priority", "default", "endfunction", "automatic"}


def tokens_of(text):
    return [match.group() for match in TOKEN.finditer(text) if match.lastgroup != "space"]


def closing(tokens, start, opening, closer):
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closer:
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"no {closer} for the {opening} at token {start}")


def opening_of(tokens, end, opening, closer):
    depth = 0
    for index in range(end, -1, -1):
        if tokens[index] == closer:
            depth += 1
        elif tokens[index] == opening:
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"no {opening} for the {closer} at token {end}")


def lvalue_names(tokens, arrow):
    """Names assigned by the nonblocking assignment at tokens[arrow], or none if it is a comparison."""
    index = arrow - 1
    if tokens[index] == "}":
        start = opening_of(tokens, index, "{", "}")
        if tokens[start - 1] not in STATEMENT_STARTS:
            return []
        names = []
        depth = 0
        expect = True
        for token in tokens[start + 1:index]:
            if token in "[({":
                depth += 1
            elif token in "])}":
                depth -= 1
            elif depth == 0 and token == ",":
                expect = True
            elif depth == 0 and expect and re.match(r"[A-Za-z_]", token):
                names.append(token)
                expect = False
        return names
    while True:
        if tokens[index] == "]":
            index = opening_of(tokens, index, "[", "]") - 1
        elif re.match(r"[A-Za-z_]\w*$", tokens[index]) and tokens[index - 1] == ".":
            index -= 2
        else:
            break
    if not re.match(r"[A-Za-z_]\w*$", tokens[index]) or tokens[index - 1] not in STATEMENT_STARTS:
        return []
    return [tokens[index]]


def parse_modules(files):
    """Each module's registers with their clocks, and its instances with their modules."""
    modules = {}
    texts = {}
    for file in files:
        text = Path(file).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            texts[match.group(1)] = match.group(2)
    for name, text in texts.items():
        tokens = tokens_of(text)
        registers = {}
        for index, token in enumerate(tokens):
            if token != "always_ff":
                continue
            sensitivity = closing(tokens, index + 2, "(", ")")
            edges = tokens[index + 3:sensitivity]
            clock = edges[edges.index("posedge") + 1]
            if tokens[sensitivity + 1] == "begin":
                depth = 0
                end = sensitivity + 1
                for end in range(sensitivity + 1, len(tokens)):
                    if tokens[end] in ("begin", "case", "fork"):
                        depth += 1
                    elif tokens[end] in ("end", "endcase", "join"):
                        depth -= 1
                        if depth == 0:
                            break
            else:
                end = tokens.index(";", sensitivity)
            for arrow in range(sensitivity + 1, end):
                if tokens[arrow] == "<=":
                    for register in lvalue_names(tokens, arrow):
                        registers.setdefault(register, clock)
        instances = {}
        for match in INSTANCE.finditer(re.sub(r"//[^\n]*", "", text)):
            if match.group(1) not in KEYWORDS and match.group(2) not in KEYWORDS:
                instances[match.group(2)] = match.group(1)
        modules[name] = {"registers": registers, "instances": instances}
    return modules


# TRACE
class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = []
        self.variables = []             # (name, code, width)

    def codes(self):
        return {name: code for name, code, _ in self.variables}


def read_header(stream):
    root = Scope("", None)
    scope = root
    words = []
    for raw in stream:
        words.extend(raw.decode().split())
        if not words or words[-1] != "$end":
            continue
        if words[0] == "$scope":
            child = Scope(words[2], scope)
            scope.children.append(child)
            scope = child
        elif words[0] == "$upscope":
            scope = scope.parent
        elif words[0] == "$var":
            scope.variables.append((words[4], words[3], int(words[2])))
        elif words[0] == "$enddefinitions":
            return root
        words = []
    raise ValueError("the trace ends inside its header")


def find_scope(root, path):
    scope = root
    for part in path.split("."):
        matches = [child for child in scope.children if child.name == part]
        if not matches:
            raise ValueError(f"the trace has no scope {path}")
        scope = matches[0]
    return scope


def top_module(modules):
    used = {module for record in modules.values() for module in record["instances"].values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module in the RTL, found {', '.join(tops) or 'none'}")
    return tops[0]


def collect_registers(top, modules, problems):
    """Every register of the RTL in the trace, array elements apart, with its instance and clock.

    Paths are relative to the design's top, whose own path is empty.
    """
    registers = []
    instances = []

    def walk(scope, module, path, prefix, clocks, found):
        clocks = {**clocks, **scope.codes()}
        for name, code, width in scope.variables:
            base = re.sub(r"\[\d+\]$", "", name)
            clock = modules[module]["registers"].get(base)
            if clock is None:
                continue
            found.add(base)
            if clock not in clocks:
                problems.append(f"{path or '(top)'}: no clock {clock} in the trace for {prefix}{name}")
                continue
            registers.append({"instance": path, "name": prefix + name, "code": code, "width": width,
                              "clock": clocks[clock], "clock_name": prefix + clock,
                              "gated": clock not in ("clk", "ring_clk")})
        for child in scope.children:
            if child.name not in modules[module]["instances"]:
                walk(child, module, path, f"{prefix}{child.name}.", clocks, found)
            elif modules[module]["instances"][child.name] in modules:
                child_path = f"{path}.{prefix}{child.name}" if path else f"{prefix}{child.name}"
                visit(child, modules[module]["instances"][child.name], child_path)

    def visit(scope, module, path):
        found = set()
        instances.append({"path": path, "module": module})
        walk(scope, module, path, "", {}, found)
        missing = sorted(set(modules[module]["registers"]) - found)
        if missing:
            problems.append(f"{path or '(top)'} ({module}): registers of the RTL not in the trace: "
                            f"{', '.join(missing)}")

    visit(top, top_module(modules), "")
    return registers, instances


def popcount_difference(old, new, width):
    if b"x" not in old + new and b"z" not in old + new:
        return (int(old, 2) ^ int(new, 2)).bit_count()
    old = old.rjust(width, old[:1] if old[:1] in b"xz" else b"0")
    new = new.rjust(width, new[:1] if new[:1] in b"xz" else b"0")
    return sum(a != b for a, b in zip(old, new))


def read_changes(stream, registers, clocks):
    """Rising edges of each clock and changes of each register while the trace is on.

    A snapshot ($dumpon, $dumpvars, $dumpoff) sets values without counting them.
    """
    by_code = {}
    for index, register in enumerate(registers):
        by_code.setdefault(register["code"].encode(), []).append(index)
    position_of = {code: position for position, code in enumerate(by_code)}
    widths = [registers[indices[0]]["width"] for indices in by_code.values()]
    count = len(position_of)
    values = [b"x"] * count
    changes = [0] * count
    toggles = [0] * count
    last_time = [-1] * count
    edges = {clock.encode(): 0 for clock in clocks}
    levels = {clock.encode(): b"x" for clock in clocks}
    on = False
    snapshot = False
    time = 0
    for line in stream:
        first = line[0]
        if first == 35:                                  # '#'
            time = int(line[1:])
            continue
        if first == 36:                                  # '$'
            word = line.split()[0]
            if word == b"$dumpon":
                on = snapshot = True
            elif word in (b"$dumpoff", b"$dumpvars"):
                on = on and word == b"$dumpvars"
                snapshot = True
            elif word == b"$end":
                snapshot = False
            continue
        if first == 98 or first == 66:                   # 'b'
            value, code = line[1:].split()
        else:
            value, code = line[:1], line[1:].strip()
        if not on:
            continue
        if code in levels:
            if not snapshot and levels[code] == b"0" and value == b"1":
                edges[code] += 1
            levels[code] = value
        position = position_of.get(code)
        if position is None:
            continue
        old = values[position]
        values[position] = value
        if snapshot or old == value:
            continue
        flips = popcount_difference(old, value, widths[position])
        if flips == 0:
            continue
        toggles[position] += flips
        if last_time[position] != time:
            changes[position] += 1
            last_time[position] = time
    for code, position in position_of.items():
        for index in by_code[code]:
            registers[index]["changes"] = changes[position]
            registers[index]["toggles"] = toggles[position]
    return {clock.decode(): number for clock, number in edges.items()}


def trace_command(arguments):
    modules = parse_modules(arguments.rtl)
    problems = []
    with open(arguments.trace, "rb") as stream:
        root = read_header(stream)
        top = find_scope(root, arguments.scope)
        codes = top.codes()
        registers, instances = collect_registers(top, modules, problems)
        clocks = {register["clock"] for register in registers} | {codes["clk"], codes["ring_clk"]}
        edges = read_changes(stream, registers, clocks)

    # Ungated clocks are told apart by their edges, since each hop of the chain has its own net
    clk_edges = edges[codes["clk"]]
    ring_edges = edges[codes["ring_clk"]]
    for register in registers:
        own = edges[register["clock"]]
        if register["gated"]:
            register["domain"] = "clk"
            register["gate_edges"] = own
        elif own == clk_edges:
            register["domain"] = "clk"
        elif own == ring_edges:
            register["domain"] = "ring_clk"
        else:
            problems.append(f"{register['instance']}.{register['name']}: its clock has {own} edges, "
                            f"clk {clk_edges} and ring_clk {ring_edges}")
            register["domain"] = "clk"
        del register["code"], register["clock"]

    result = {"clk_edges": clk_edges, "ring_edges": ring_edges, "instances": instances,
              "registers": registers, "problems": problems}
    Path(arguments.json).write_text(json.dumps(result))
    print(f"trace: {len(registers)} registers, {sum(r['width'] for r in registers)} flops, "
          f"{clk_edges} clk and {ring_edges} ring_clk edges")
    return 0


# TABLE
def probe_lines(log):
    lines = {"window": [], "busy": [], "memory": [], "toggles": []}
    for line in Path(log).read_text().splitlines():
        if line.startswith("activity: "):
            kind, *fields = line[len("activity: "):].split("\t")
            lines.setdefault(kind, []).append(fields)
    return lines


def fraction(count, cycles, places=4):
    return f"{count / cycles:.{places}f}" if cycles else "-"


def table_command(arguments):
    failures = []
    warnings = []
    out = []
    log_text = Path(arguments.log).read_text()
    lines = probe_lines(arguments.log)

    # WINDOW
    if len(lines["window"]) != 1:
        print("activity: no window line in the simulator's log, so no probe reported", file=sys.stderr)
        return 1
    start, end, cycles, limit = (int(field) for field in lines["window"][0])
    prefix = limit > 0
    if cycles == 0:
        failures.append("the window was never entered")
    elif prefix and cycles != limit * FRAME_CYCLES:
        failures.append(f"the run ended after {cycles} cycles of the {limit * FRAME_CYCLES} asked for")
    if not prefix:
        epoch = re.search(r"^FIGURE epoch_cycles (\d+)$", log_text, re.MULTILINE)
        if "BENCH PASS" not in log_text:
            failures.append("the testbench did not pass")
        elif not epoch or int(epoch.group(1)) != cycles:
            failures.append(f"the window holds {cycles} cycles, the testbench's epoch "
                            f"{epoch.group(1) if epoch else 'none'}")
    last = start + cycles - 1
    out.append(f"Workload activity over clk cycles {start} to {last} of the testbench: {cycles} cycles, "
               f"{cycles / FRAME_CYCLES:.1f} frames of {FRAME_CYCLES}"
               + (f" (a prefix of {limit} frames)" if prefix else " (the figure epoch, start_beat to end_word)"))
    out.append("")

    def check(name, unknown, live):
        if unknown:
            failures.append(f"{name}: X in {unknown} cycles of the window, so its figure can't be computed")
        if not live:
            message = f"{name}: constant after reset, so the probe may be tied off"
            (warnings if prefix else failures).append(message + (" (in this prefix)" if prefix else ""))

    # UNITS
    correlators = {}
    out.append("BUSY FRACTIONS (clk cycles in which the signal is 1)")
    out.append(f"{'unit':<28} {'signal':<44} {'cycles':>7} {'busy':>7}")
    table_words = None
    for unit, name, ones, counted, unknown, seen_low, seen_high in lines["busy"]:
        ones, counted, unknown = int(ones), int(counted), int(unknown)
        check(f"{unit} {name}", unknown, seen_low == "1" and seen_high == "1")
        if name == "table words at the operand stage":
            table_words = ones
            continue
        correlator = re.fullmatch(r"u_correlator_(\d)", unit)
        if correlator:
            correlators.setdefault(name, {})[int(correlator.group(1))] = fraction(ones, counted)
            continue
        out.append(f"{unit:<28} {name:<44} {ones:>7} {fraction(ones, counted):>7}")
    out.append("")
    out.append(f"{'correlator':<44} " + " ".join(f"{'u_correlator_' + str(j):>14}" for j in range(4)))
    for name, row in correlators.items():
        out.append(f"{name:<44} " + " ".join(f"{row.get(j, '-'):>14}" for j in range(4)))
    out.append("")

    # MACROS
    out.append("SRAM ACCESSES PER CLK CYCLE")
    out.append(f"{'macro':<42} {'reads':>7} {'writes':>7} {'repeats':>8} {'discards':>9}")
    for name, reads, writes, repeats, discards_defined, discards, counted, unknown, seen_read, seen_write \
            in lines["memory"]:
        reads, writes, repeats, discards, counted = (
            int(field) for field in (reads, writes, repeats, discards, counted))
        check(f"{name} enable", int(unknown), seen_read == "1" or seen_write == "1")
        dropped = fraction(discards, counted) if discards_defined == "1" else "-"
        out.append(f"{name:<42} {fraction(reads, counted):>7} {fraction(writes, counted):>7} "
                   f"{fraction(repeats, counted):>8} {dropped:>9}")
        if name == "u_fitter.u_values" and table_words is not None and abs(reads - table_words) > 2:
            failures.append(f"{name}: {reads} reads but {table_words} table words at the operand stage, "
                            "so the discards are not aligned")
    out.append("repeats: reads of the address that the same macro read in the cycle before")
    out.append("discards: table reads whose word no lane in use takes as an operand with a nonzero partner")
    out.append("")

    # BUSES
    out.append("TOGGLES PER BIT PER CYCLE (a cycle's toggles are those of the edge that starts it)")
    out.append(f"{'bus':<36} {'field':<14} {'bits':>4} {'busy share':>10} {'busy':>7} {'idle':>7} {'all':>7}")
    for bus, field, width, busy_cycles, busy_toggles, idle_cycles, idle_toggles, unknown, run_toggles \
            in lines["toggles"]:
        width, busy_cycles, busy_toggles, idle_cycles, idle_toggles = (
            int(value) for value in (width, busy_cycles, busy_toggles, idle_cycles, idle_toggles))
        check(f"{bus} {field}", int(unknown), int(run_toggles) > 0)
        counted = busy_cycles + idle_cycles
        out.append(f"{bus:<36} {field:<14} {width:>4} {fraction(busy_cycles, counted):>10} "
                   f"{fraction(busy_toggles, busy_cycles * width, 5):>7} "
                   f"{fraction(idle_toggles, idle_cycles * width, 5):>7} "
                   f"{fraction(busy_toggles + idle_toggles, counted * width, 5):>7}")
    out.append("busy: cycles with a valid beat (broadcast[40]) or a valid point (slot bit 53) on the bus")
    out.append("")

    # REGISTERS
    if arguments.registers:
        registers_table(json.loads(Path(arguments.registers).read_text()), cycles, out, failures)
    elif arguments.skip_registers:
        out.append("REGISTERS: not traced in this run")
    else:
        failures.append("no register counts from the trace")

    text = "\n".join(out) + "\n"
    if warnings:
        text += "\n" + "\n".join(f"warning: {message}" for message in warnings) + "\n"
    if failures:
        text += "\n" + "\n".join(f"FAIL {message}" for message in failures) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


def registers_table(trace, cycles, out, failures):
    failures.extend(trace["problems"])
    edges = {"clk": trace["clk_edges"], "ring_clk": trace["ring_edges"]}
    if trace["clk_edges"] != cycles:
        failures.append(f"the trace holds {trace['clk_edges']} clk edges, the window {cycles} cycles")
    registers = trace["registers"]
    if not registers:
        failures.append("the trace holds no register of the RTL")
        return
    for register in registers:
        own = edges[register["domain"]]
        register["change"] = register["changes"] / own if own else 0.0
        register["flip"] = register["toggles"] / (own * register["width"]) if own else 0.0

    def summary(group):
        flops = max(1, sum(register["width"] for register in group))
        gated = sum(register["width"] for register in group if register["gated"])
        ring = sum(register["width"] for register in group if register["domain"] == "ring_clk")
        flip = sum(register["flip"] * register["width"] for register in group) / flops
        change = sum(register["change"] * register["width"] for register in group) / flops
        return flops, len(group), gated, ring, flip, change

    header = (f"{'instance':<48} {'module':<18} {'flops':>6} {'regs':>5} {'gated':>6} {'ring':>5} "
              f"{'bit D!=Q':>9} {'word D!=Q':>10}")
    out.append("REGISTERS (fraction of the own clock's cycles in which D differs from Q)")
    out.append(header)
    by_instance = {}
    for register in registers:
        by_instance.setdefault(register["instance"], []).append(register)
    for instance in trace["instances"]:
        group = by_instance.get(instance["path"])
        if group:
            flops, count, gated, ring, flip, change = summary(group)
            out.append(f"{instance['path'] or '(top)':<48} {instance['module']:<18} {flops:>6} {count:>5} "
                       f"{gated:>6} {ring:>5} {flip:>9.4f} {change:>10.4f}")
    groups = {"all": registers,
              "outside the correlators": [r for r in registers if not r["instance"].startswith("u_correlator_")]}
    for j in range(4):
        groups[f"u_correlator_{j} and below"] = [r for r in registers
                                                 if r["instance"].split(".")[0] == f"u_correlator_{j}"]
    for name, group in groups.items():
        flops, count, gated, ring, flip, change = summary(group)
        out.append(f"{name:<67} {flops:>6} {count:>5} {gated:>6} {ring:>5} {flip:>9.4f} {change:>10.4f}")
    out.append("bit D!=Q: toggles per flop per cycle. word D!=Q: cycles in which any bit of the register changes, "
               "weighted by its flops")
    out.append("gated: flops on a clock gate of the RTL, counted per clk cycle. ring: flops on ring_clk, "
               "counted per ring_clk cycle")
    out.append("")

    # Gates of one kind in generate loops are summed, so g_entry[*] stands for all sixteen
    gates = {}
    for register in registers:
        if register["gated"]:
            clock = re.sub(r"\[\d+\]", "[*]", register["clock_name"])
            gate = gates.setdefault((register["instance"], clock), {"flops": 0, "edges": {}, "changes": 0.0})
            gate["flops"] += register["width"]
            gate["edges"][register["clock_name"]] = register["gate_edges"]
            gate["changes"] += register["change"] * register["width"]
    if gates:
        out.append("CLOCK GATES OF THE RTL (rising edges of the gated clock per clk cycle, "
                   "summed over a loop's gates)")
        out.append(f"{'gated clock':<48} {'flops':>6} {'edges':>7} {'word D!=Q':>10}")
        for (instance, clock), gate in gates.items():
            name = ".".join(part for part in (instance, clock) if part)
            edges_per_cycle = sum(gate["edges"].values()) / trace["clk_edges"]
            change = gate["changes"] / gate["flops"]
            out.append(f"{name:<48} {gate['flops']:>6} {edges_per_cycle:>7.5f} {change:>10.5f}")
        out.append("")

    # The flops that hold their value in most cycles, on ungated clk, weighted by size
    candidates = [register for register in registers
                  if not register["gated"] and register["domain"] == "clk" and register["width"] >= 8]
    candidates.sort(key=lambda register: -register["width"] * (1.0 - register["change"]))
    out.append("LARGEST HOLDING REGISTERS ON UNGATED clk (8 flops or more, by flops x cycles held)")
    out.append(f"{'register':<64} {'flops':>6} {'word D!=Q':>10} {'bit D!=Q':>9}")
    for register in candidates[:30]:
        name = ".".join(part for part in (register["instance"], register["name"]) if part)
        out.append(f"{name:<64} {register['width']:>6} {register['change']:>10.4f} {register['flip']:>9.4f}")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="count the registers' changes in a trace")
    trace.add_argument("--trace", required=True, help="VCD file or pipe")
    trace.add_argument("--scope", required=True, help="scope of the design's top, such as activity_bench.tb.dut")
    trace.add_argument("--json", required=True, help="counts written here")
    trace.add_argument("rtl", nargs="+", help="RTL files")
    table = commands.add_parser("table", help="print the table and check the figures")
    table.add_argument("--log", required=True, help="the simulator's log with the probes' lines")
    table.add_argument("--registers", help="counts of the trace command")
    table.add_argument("--skip-registers", action="store_true", help="the run was made without a trace")
    table.add_argument("--out", required=True, help="table written here")
    arguments = parser.parse_args()
    return trace_command(arguments) if arguments.command == "trace" else table_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
