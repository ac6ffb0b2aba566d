#!/usr/bin/env python3
import argparse
import re
import sys

CORRELATORS = 4
SLOT_BITS = 56

# Registers keep their RTL names in the netlists, with the flop's kind after a $
FLOP = re.compile(r"^\s*(sg13g2_s?df\w*)\s+\\(\S+?)\$_DFF_\w+\s*\(")
MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+\\(\S+)\s*\(")


def read_cells(path, module):
    flops = {}
    macros = {}
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = FLOP.match(line)
            if match:
                name = match.group(2)
                instance = line.split(None, 2)[1]
                flops[name] = instance
                continue
            match = MACRO.match(line)
            if match:
                macros[match.group(2)] = "\\" + match.group(2)
    if not flops:
        sys.exit(f"netlist_probes: no module {module} with registers in {path}")
    return flops, macros


def pin(path, instance, port):
    # An escaped name ends at the space before the next part of the path
    return f"{path}.{instance} .{port}"


def need(cells, name, where):
    if name not in cells:
        sys.exit(f"netlist_probes: no {name} in {where}")
    return cells[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("block_netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    top_flops, top_macros = read_cells(arguments.top_netlist, "refiner")
    block_flops, block_macros = read_cells(arguments.block_netlist, "correlator")
    dut = "latency_tb.dut"
    lines = []

    # SAMPLE BUFFER
    for m in range(4):
        macro = need(top_macros, f"g_sample_sram[{m}].u_sram.macro", "the top")
        lines.append(f"  assign sample_read[{m}] = {pin(dut, macro, 'A_MEN')} & ~{pin(dut, macro, 'A_WEN')};")
        lines.append(f"  assign sample_addr[{m}] = {pin(dut, macro, 'A_ADDR')};")

    # CORRELATORS
    for j in range(CORRELATORS):
        block = f"{dut}.u_correlator_{j}"
        lines.append(f"  assign bus_valid[{j}] = {pin(block, need(block_flops, 'bus_valid', 'the correlator'), 'Q')};")
        for bit in range(32):
            flop = need(block_flops, f"bus_samples[{bit}]", "the correlator")
            lines.append(f"  assign bus_samples[{j}][{bit}] = {pin(block, flop, 'Q')};")
        for m in range(2):
            macro = need(block_macros, f"surface.macros[{m}].surface.macro", "the correlator")
            lines.append(f"  assign surface_read[{j}][{m}] = {pin(block, macro, 'A_MEN')} & ~{pin(block, macro, 'A_WEN')};")
            lines.append(f"  assign surface_addr[{j}][{m}] = {pin(block, macro, 'A_ADDR')};")
            lines.append(f"  assign surface_rdata[{j}][{m}] = {pin(block, macro, 'A_DOUT')};")

    # FITTER INPUT REGISTER
    # Synthesis removed the bits that the fitter never reads. A bench flop on
    # the same return pin stands in for each, so that the probe still sees them.
    modelled = []
    for j in range(CORRELATORS):
        for bit in range(SLOT_BITS):
            name = f"g_points[{j}].point_flags[{bit - 53}]" if bit >= 53 else f"g_points[{j}].point_value[{bit}]"
            index = SLOT_BITS * j + bit
            if name in top_flops:
                lines.append(f"  assign points[{index}] = {pin(dut, top_flops[name], 'Q')};")
            else:
                modelled.append(index)
                lines.append(f"  always @(posedge latency_tb.clk) bench_points[{index}] <= {dut}.u_correlator_0.return_out[{index}];")
                lines.append(f"  assign points[{index}] = bench_points[{index}];")

    # RING AND RESETS
    for j in range(CORRELATORS):
        lines.append(f"  assign ring_valid[{j}] = {dut}.u_correlator_{j}.ring_in_valid;")
    lines.append(f"  assign ring_valid[4] = {dut}.u_correlator_3.ring_next_valid;")
    lines.append("  assign ring_valid[5] = latency_tb.ring_out_valid;")
    for j in range(CORRELATORS):
        block = f"{dut}.u_correlator_{j}"
        lines.append(f"  assign clk_reset_done[{j}] = "
                     f"{pin(block, need(block_flops, 'clk_reset.stage_second', 'the correlator'), 'Q')};")
        lines.append(f"  assign ring_reset_done[{j}] = "
                     f"{pin(block, need(block_flops, 'ring_reset.stage_second', 'the correlator'), 'Q')};")
    lines.append(f"  assign clk_reset_done[4] = {pin(dut, need(top_flops, 'u_reset_sync.stage_second', 'the top'), 'Q')};")
    lines.append(f"  assign ring_reset_done[4] = "
                 f"{pin(dut, need(top_flops, 'u_ring_reset_sync.stage_second', 'the top'), 'Q')};")

    header = [
        f"// Latency probes on the netlists {arguments.top_netlist} and {arguments.block_netlist},",
        "// written by tests/latency/netlist_probes.py.",
        "module latency_probes (",
        "  output logic [3:0]   sample_read,",
        "  output logic [7:0]   sample_addr [4],",
        "  output logic [3:0]   bus_valid,",
        "  output logic [31:0]  bus_samples [4],",
        "  output logic [1:0]   surface_read [4],",
        "  output logic [7:0]   surface_addr [4][2],",
        "  output logic [47:0]  surface_rdata [4][2],",
        "  output logic [223:0] points,",
        "  output logic [5:0]   ring_valid,",
        "  output logic [4:0]   clk_reset_done,",
        "  output logic [4:0]   ring_reset_done",
        ");",
        "",
        "  logic [223:0] bench_points;",
        "",
    ]
    with open(arguments.output, "w") as out:
        out.write("\n".join(header + lines + ["", "endmodule", ""]))
    print(f"netlist probes: {len(modelled)} fitter input bits modelled in the bench: "
          + (" ".join(str(index) for index in modelled) or "none"))


if __name__ == "__main__":
    main()
