#!/usr/bin/env python3
# Reset fault for the four-state reset check

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'checks'))
from gate_level import CheckError, load_design  # noqa: E402
from scan_shift import Nets, Roles  # noqa: E402
from scan_shift_fault import connect  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Write a netlist copy whose control flip-flop misses its reset')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--port', default='mst_arready')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(arguments.out) or '.', exist_ok=True)
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find the drivers of every net
    design = load_design([arguments.netlist], arguments.top, lambda message: None)
    module = design.modules[arguments.top]
    nets = Nets(module, design.modules, design.cells)
    roles = Roles(design.cells)
    drivers = {}
    for instance in module.instances:
        cell = design.cells.get(instance.type)
        for pin, bits in instance.pins.items():
            if cell and cell.pins.get(pin) == 'output' and bits:
                drivers[nets.find(bits[0])] = (instance, pin)

    # Walk back from the port through buffers and inverters to its flip-flop
    net = nets.find(module.port_bits(arguments.port)[0])
    while True:
        instance, pin = drivers[net]
        role, _, source = roles.role(instance.type)
        if role == 'scan_flop':
            break
        if role != 'buffer':
            sys.exit(f'fault: {arguments.port} is driven through {instance.name} ({instance.type})')
        net = nets.find(instance.pins[source][0])

    # Feed the flip-flop its own output, which cuts the reset term out of its next state
    output = instance.pins[pin][0]
    name = output[0] if output[1] is None else f'{output[0]}[{output[1]}]'
    if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?', name):
        name = f'\\{name} '
    with open(arguments.out, 'w') as handle:
        handle.write(connect(text, instance.name, 'D', name))
    print(f'fault: D of {instance.name}, which drives {arguments.port}, fed from its own {pin} '
          f'in {arguments.out}')


if __name__ == '__main__':
    try:
        main()
    except CheckError as error:
        sys.exit(f'fault: {error}')
