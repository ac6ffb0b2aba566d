#!/usr/bin/env python3
"""Shows from the top's final netlist that the capture flops matter only in shift.

refiner.sdc leaves the capture flops' setup out of func mode. That holds if
every capture flop's output reaches only scan inputs (SCD) of scan flops,
lockup latches or a scan_out port, and if every scan flop on the way takes
its scan enable (SCE) from the scan_en port, which func mode holds at 0.
"""
import re
import sys

BUFFER = re.compile(r'^sg13g2_(buf|inv)_\d+$')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def fail(message):
    print(f'FAIL capture flops: {message}')
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    module = re.search(r'^module\s+refiner\s*\((.*?)\);(.*?)^endmodule', text, re.S | re.M)
    if not module:
        fail(f'no module refiner in {path}')
    body = module.group(2)
    outputs = set()
    for names in re.findall(r'^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);', body, re.M):
        outputs.update(name.strip() for name in names.split(','))
    instances = {}
    loads = {}
    drivers = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ('input', 'output', 'wire', 'inout', 'assign'):
            continue
        # A spare tie-high drives nothing, so it is written with no pins at all.
        if not pins.strip():
            continue
        pairs = [(pin, net.strip()) for pin, net in PIN.findall(pins)]
        connections = dict(pairs)
        if not connections:
            fail(f'instance {name} has no readable pins')
        if len(connections) != len(pairs):
            fail(f'instance {name} connects a pin twice')
        instances[name.strip()] = (cell, connections)
        for pin, net in pairs:
            if pin in ('Q', 'X', 'Y', 'Q_N'):
                drivers[net] = (name.strip(), pin)
            else:
                loads.setdefault(net, []).append((name.strip(), pin))
    assigns = dict((left.strip(), right.strip()) for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M))
    return instances, loads, drivers, outputs, assigns


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: check_capture_flops.py TOP_NETLIST')
    instances, loads, drivers, outputs, assigns = read_netlist(sys.argv[1])
    captures = [name for name, (cell, _) in instances.items() if name.startswith('scan_capture_') and cell.startswith('sg13g2_dfrbp')]
    if not captures:
        fail('no capture flop in the netlist')
    port_of = {}
    for left, right in assigns.items():
        port_of.setdefault(right, []).append(left)

    def enable_source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net == 'scan_en':
                return True
            if net not in drivers:
                return False
            name, pin = drivers[net]
            cell, connections = instances[name]
            if not BUFFER.match(cell) or 'A' not in connections:
                return False
            net = connections['A']
        return False

    sinks = 0
    for capture in captures:
        cell, connections = instances[capture]
        if 'Q' not in connections:
            fail(f'{capture} has no output')
        pending = [connections['Q']]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in port_of.get(net, []):
                if not port.startswith('scan_out'):
                    fail(f'{capture} reaches port {port}')
                sinks += 1
            if net.split('[')[0] in outputs:
                if not net.startswith('scan_out['):
                    fail(f'{capture} reaches port {net}')
                sinks += 1
            for name, pin in loads.get(net, []):
                load_cell, load_pins = instances[name]
                if BUFFER.match(load_cell) and pin == 'A':
                    pending.append(load_pins.get('X', load_pins.get('Y')))
                elif load_cell.startswith('sg13g2_sdf') and pin == 'SCD':
                    if not enable_source(load_pins.get('SCE', '')):
                        fail(f'{name}, behind {capture}, takes SCE from elsewhere than scan_en')
                    sinks += 1
                elif load_cell.startswith('sg13g2_dllrq') and pin == 'D' and name.startswith('scan_lockup_'):
                    pending.append(load_pins.get('Q'))
                elif load_cell.startswith('sg13g2_antenna'):
                    continue
                else:
                    fail(f'{capture} reaches {name}/{pin} ({load_cell})')
    print(f'pass capture flops: {len(captures)} flops reach only {sinks} scan inputs and scan_out ports')


if __name__ == '__main__':
    main()
