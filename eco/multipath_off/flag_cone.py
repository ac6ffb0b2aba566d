#!/usr/bin/env python3
"""Writes a bench of the changed flag's cone, cut from the routed netlist with its used spares."""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')
OUTPUTS = {'X', 'Y', 'Q'}


def plain(name):
    return name.strip().lstrip('\\')


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for master, name, pins in INSTANCE.findall(text):
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins)})
    if not cells:
        sys.exit(f'flag cone: no cells in {path}')
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('used', help='used spares, as the change stage lists them')
    parser.add_argument('bench', help='bench to write')
    parser.add_argument('--flag', required=True, help='the changed register')
    parser.add_argument('--threshold', required=True, help='bus of the threshold register')
    parser.add_argument('--fault', action='store_true',
                        help='move the gating a21oi\'s A2 onto the zero flag, as a faulty copy')
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    with open(arguments.used) as handle:
        used = [line.split('\t')[1] for line in handle if line.startswith('used\t')]
    if not used:
        sys.exit('flag cone: no used spares')
    if arguments.flag not in cells:
        sys.exit(f'flag cone: no register {arguments.flag}')
    next_state = cells[arguments.flag][1]['D']
    drivers = {net: name for name, (_, pins) in cells.items()
               for pin, net in pins.items() if pin in OUTPUTS}
    gate = drivers.get(next_state)
    if gate is None:
        sys.exit(f'flag cone: nothing drives {next_state}')
    cone = used + [gate]
    missing = [name for name in cone if name not in cells]
    if missing:
        sys.exit('flag cone: not in the netlist: ' + ', '.join(missing))

    # Nets that no cell of the cone drives are its inputs.
    driven = {net for name in cone for pin, net in cells[name][1].items() if pin in OUTPUTS}
    inputs = sorted({net for name in cone for pin, net in cells[name][1].items() if pin not in OUTPUTS} - driven)
    bits = {}
    for net in inputs:
        match = re.fullmatch(re.escape(arguments.threshold) + r'\[(\d+)\]', net)
        if match:
            bits[int(match.group(1))] = net
    if sorted(bits) != list(range(8)):
        sys.exit(f'flag cone: threshold bits at the cone\'s inputs: {sorted(bits)}')
    _, gate_pins = cells[gate]
    hold_enable, hold_value, set_gated = gate_pins['A1'], gate_pins['A2'], gate_pins['B1']
    inverters = [name for name in used if cells[name][0].startswith('sg13g2_inv')]
    if len(inverters) != 1:
        sys.exit('flag cone: the gating needs exactly one inverter')
    set_term = cells[inverters[0]][1]['A']
    roles = set(bits.values()) | {hold_enable, hold_value, set_term}
    if set(inputs) != roles:
        sys.exit('flag cone: unexpected inputs ' + ', '.join(sorted(set(inputs) - roles)))

    wires = {}

    def wire(net):
        return wires.setdefault(net, f'n{len(wires)}')

    lines = ['`timescale 1ns/1ps', '', 'module flag_cone_tb;', '']
    lines.append('  logic [7:0] threshold;')
    lines.append('  logic hold_enable, hold_value, set_term;')
    lines.append('  wire next_state;')
    for net in inputs:
        wire(net)
    instances = []
    for name in cone:
        master, pins = cells[name]
        connections = dict(pins)
        if arguments.fault and master.startswith('sg13g2_a21oi') and connections.get('Y') == set_gated:
            connections['A2'] = connections['B1']
        ports = ', '.join(f'.{pin}({wire(net)})' for pin, net in sorted(connections.items()))
        instances.append(f'  {master} u{len(instances)} ({ports});')
    lines += [f'  wire {name};' for name in sorted(set(wires.values()), key=lambda text: int(text[1:]))]
    lines.append('')
    for index, net in sorted(bits.items()):
        lines.append(f'  assign {wire(net)} = threshold[{index}];')
    lines.append(f'  assign {wire(hold_enable)} = hold_enable;')
    lines.append(f'  assign {wire(hold_value)} = hold_value;')
    lines.append(f'  assign {wire(set_term)} = set_term;')
    lines.append(f'  assign next_state = {wire(next_state)};')
    lines.append('')
    lines += instances
    lines += ['''
  int failed = 0;
  int checked = 0;

  // FIRST FIT AFTER POWER-UP
  // threshold_held and the flag hold X, the hold term is off and the set
  // term is 0, so the flag must load a known 0 as the RTL's does.
  initial begin
    threshold = 'x;
    hold_value = 1'bx;
    hold_enable = 1'b0;
    set_term = 1'b0;
    #1;
    checked++;
    if (next_state !== 1'b0) begin
      failed++;
      $display("FAIL first fit: next state %b with the threshold unknown", next_state);
    end

    // EVERY KNOWN INPUT
    for (int value = 0; value < 2048; value++) begin
      {threshold, hold_enable, hold_value, set_term} = value[10:0];
      #1;
      checked++;
      if (next_state !== ((hold_enable & hold_value) | (set_term & (threshold != 8'd0)))) begin
        failed++;
        if (failed < 10)
          $display("FAIL threshold %h hold %b%b set %b: next state %b", threshold, hold_enable, hold_value,
                   set_term, next_state);
      end
    end
    $display("flag cone: %0d cells, %0d input values checked", @CELLS@, checked);
    $display("%0d passed, %0d failed", checked - failed, failed);
    $finish;
  end

endmodule'''.replace('@CELLS@', str(len(cone)))]
    with open(arguments.bench, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'flag cone: {len(cone)} cells, {len(inputs)} inputs, bench {arguments.bench}')


if __name__ == '__main__':
    main()
