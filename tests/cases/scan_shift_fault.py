#!/usr/bin/env python3
# Scan faults for the scan shift check

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'checks'))
from gate_level import CheckError, load_design  # noqa: E402
from scan_shift import Tracer  # noqa: E402


def statement_span(text, name):
    match = re.search(r'(?<=\s)\\?' + re.escape(name) + r'\s*\(', text)
    if not match:
        sys.exit(f'fault: instance {name} not found')
    start = text.rfind(';', 0, match.start()) + 1
    return start, text.index(';', match.end()) + 1


def connect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r'\.' + pin + r'\s*\([^()]*\)', f'.{pin}({net})', text[start:end])
    if count != 1:
        sys.exit(f'fault: pin {pin} of {name} not found')
    return text[:start] + statement + text[end:]


def declare(text, module, net):
    match = re.search(r'\bmodule\s+' + re.escape(module) + r'\b[^;]*;', text)
    return text[:match.end()] + f'\n wire {net};' + text[match.end():]


def write(folder, name, text, message):
    path = os.path.join(folder, f'{name}.v')
    with open(path, 'w') as handle:
        handle.write(text)
    print(f'fault: {message} in {path}')


def main():
    parser = argparse.ArgumentParser(description='Write netlist copies with planted scan faults')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Pick a flip-flop in the middle of chains 0 and 1
    design = load_design([arguments.netlist], arguments.top, lambda message: None)
    tracer = Tracer(design.modules, design.cells)
    victims = []
    for index in (0, 1):
        chain = tracer.walk(arguments.top, ('scan_in', index), f'chain {index}')
        victim = chain['flops'][len(chain['flops']) // 2]
        cell_type = next(instance.type for instance in design.modules[arguments.top].instances
                         if instance.name == victim)
        victims.append((victim, cell_type))
    (first, first_type), (second, second_type) = victims

    # Cut the link into the first
    faulty = connect(declare(text, arguments.top, 'scan_fault_open'), first, 'SI', 'scan_fault_open')
    write(arguments.out, 'cut', faulty, f'SI of {first} cut from chain 0')

    # Give the first a cell type that no library has
    start, end = statement_span(text, first)
    statement = text[start:end].replace(first_type, 'SDFHx7_ASAP7_75t_L', 1)
    write(arguments.out, 'unknown_cell', text[:start] + statement + text[end:],
          f'{first} made an SDFHx7_ASAP7_75t_L')

    # Plant two faults that leave the chains whole and show only when shifting
    # The falling-edge flip-flop passes its bit on half a cycle early, which
    # shortens chain 1 by one cycle against its traced length.
    faulty = connect(text, first, 'SE', "1'b0")
    start, end = statement_span(faulty, second)
    falling = second_type.replace('SDFH', 'SDFL', 1)
    statement = faulty[start:end].replace(second_type, falling, 1)
    faulty = faulty[:start] + statement + faulty[end:]
    write(arguments.out, 'shift', faulty,
          f'SE of {first} tied low on chain 0, {second} made a falling-edge {falling} on chain 1')

if __name__ == '__main__':
    try:
        main()
    except CheckError as error:
        sys.exit(f'fault: {error}')
