#!/usr/bin/env python3
import argparse
import re
import sys

# Testbench signals for the ports that shift mode drives or reads. Every other input is held at 0.
BENCH_PORTS = {
    "clk": "clk",
    "ring_clk": "ring_clk",
    "rst_n": "1'b1",
    "ring_rst_n": "1'b1",
    "scan_en": "scan_en",
    "test_mode": "test_mode",
    "scan_in": "scan_in",
    "scan_next": "scan_out",
    "scan_out": "scan_out",
    "scan_back_in": "back_in",
    "scan_back_out": "back_out",
}


def read_ports(netlist, top):
    ports = {}
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if match:
                direction, msb, lsb, names = match.groups()
                width = int(msb) - int(lsb) + 1 if msb is not None else 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
    if not ports:
        sys.exit(f"scan_harness: no module {top} in {netlist}")
    return ports


def read_chains(path):
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 5:
                sys.exit(f"scan_harness: {path}:{number}: too short")
            name, source, sink, length = words[:4]
            source_match = re.fullmatch(r"scan_in\[(\d+)\]", source)
            sink_match = re.fullmatch(r"scan_(?:next|out)\[(\d+)\]", sink)
            if not source_match or not sink_match or not length.isdigit():
                sys.exit(f"scan_harness: {path}:{number}: cannot read '{' '.join(words[:4])}'")
            flops, latches = [], []
            for element in words[4:]:
                if element.startswith("latch:"):
                    if not flops:
                        sys.exit(f"scan_harness: {path}:{number}: {element} has no flop before it")
                    latches.append((element[6:], len(flops) - 1))
                else:
                    flops.append(element)
            if len(flops) != int(length):
                sys.exit(f"scan_harness: {path}:{number}: {len(flops)} flops listed, length {length}")
            chains.append((name, int(source_match.group(1)), int(sink_match.group(1)), flops, latches))
    if not chains:
        sys.exit(f"scan_harness: {path} lists no chain")
    return chains


def probe(name):
    # Instance names of the netlist are escaped identifiers; a slash descends into a block.
    parts = name.split("/")
    return "dut." + ".".join(f"\\{part} " for part in parts) + ".Q"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("chains")
    parser.add_argument("output")
    options = parser.parse_args()

    ports = read_ports(options.netlist, options.top)
    chains = read_chains(options.chains)
    longest = max(len(flops) for _, _, _, flops, _ in chains)
    latch_count = sum(len(latches) for *_, latches in chains)

    lines = [f"// Written by tests/scan/scan_harness.py from {options.chains}"]
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int LONGEST = {longest};")
    lines.append(f"localparam int LATCHES = {latch_count};")
    lines.append(f"localparam int LATCH_SLOTS = {max(latch_count, 1)};")
    lines.append(f"localparam int CHAIN_IN [CHAINS] = '{{{', '.join(str(c[1]) for c in chains)}}};")
    lines.append(f"localparam int CHAIN_OUT [CHAINS] = '{{{', '.join(str(c[2]) for c in chains)}}};")
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(c[3])) for c in chains)}}};")
    names = ", ".join(f'"{c[0]}"' for c in chains)
    lines.append(f"localparam string CHAIN_NAME [CHAINS] = '{{{names}}};")
    back = ports.get("scan_back_in", ("input", 0))[1]
    lines.append(f"localparam int BACK_LANES = {back};")
    lines.append("")

    connections = []
    for port, (direction, width) in ports.items():
        signal = BENCH_PORTS.get(port)
        if signal is None:
            if direction == "input":
                connections.append(f".{port}({width}'d0)")
            continue
        if width > 1 or port in ("scan_in", "scan_next", "scan_out", "scan_back_in", "scan_back_out"):
            signal = f"{signal}[{width - 1}:0]" if not signal.startswith("1'") else signal
        connections.append(f".{port}({signal})")
    for needed in ("clk", "ring_clk", "scan_en", "test_mode", "scan_in"):
        if needed not in ports:
            sys.exit(f"scan_harness: {options.top} has no port {needed}")
    lines.append(f"{options.top} dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    lines.append("")

    lines.append("wire [LONGEST-1:0] flop_q [CHAINS];")
    lines.append("wire [LATCH_SLOTS-1:0] latch_q;")
    lines.append(f"localparam int LATCH_CHAIN [LATCH_SLOTS] = '{{{', '.join(str(c) for c, chain in enumerate(chains) for _ in chain[4]) or '0'}}};")
    lines.append(f"localparam int LATCH_AFTER [LATCH_SLOTS] = '{{{', '.join(str(after) for chain in chains for _, after in chain[4]) or '0'}}};")
    for c, (_, _, _, flops, latches) in enumerate(chains):
        for position, flop in enumerate(flops):
            lines.append(f"assign flop_q[{c}][{position}] = {probe(flop)};")
        for position in range(len(flops), longest):
            lines.append(f"assign flop_q[{c}][{position}] = 1'b0;")
    index = 0
    for _, _, _, _, latches in chains:
        for latch, _ in latches:
            lines.append(f"assign latch_q[{index}] = {probe(latch)};")
            index += 1
    if latch_count == 0:
        lines.append("assign latch_q = '0;")

    with open(options.output, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"scan_harness: {len(chains)} chains, longest {longest}, {latch_count} lockup latches")


if __name__ == "__main__":
    main()
