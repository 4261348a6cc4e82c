#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_level import CheckError, evaluate, load_design, state_values, variables, write_models  # noqa: E402

# Chains of each level, from the specification's scan table
CHAIN_COUNT = {'xbar_master': 2, 'basanite_xbar': 16}
BALANCE = 0.10
EXTRA_CYCLES = 128
SHIFT_CLOCKS = ('scan_clk', 'clk')
HELD_HIGH = re.compile(r'^(scan_en|test_mode|\w*rst_n)$')
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'scan_shift_tb.sv')
SRAM_MODEL = 'tb/models/fakeram7_256x32.sv'


def say(message):
    print(f'scan shift: {message}', flush=True)


# Cell roles in a chain

class Roles:
    def __init__(self, cells):
        self.cells = cells
        self.roles = {}

    def role(self, cell_type):
        if cell_type not in self.roles:
            self.roles[cell_type] = self.classify(self.cells[cell_type])
        return self.roles[cell_type]

    def classify(self, cell):
        kind = cell.kind()
        if kind == 'ff':
            if 'SI' not in cell.pins or 'SE' not in cell.pins:
                return ('flop', {}, None)
            return ('scan_flop', self.flop_outputs(cell), 'SI')
        if kind == 'latch':
            return self.latch_role(cell)
        if kind == 'combinational' and len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
            source = cell.inputs()[0]
            output = cell.outputs()[0]
            low = cell.output_value(output, {source: 0})
            high = cell.output_value(output, {source: 1})
            if low != high:
                return ('buffer', {output: low}, source)
        return ('other', {}, None)

    # Find how each output follows SI while SE is high
    def flop_outputs(self, cell):
        outputs = {}
        for pin in cell.outputs():
            seen = set()
            for other in (0, 1):
                values = {name: other for name in cell.inputs()}
                values['SE'] = 1
                for shifted in (0, 1):
                    values['SI'] = shifted
                    state = evaluate(cell.sequential['next_state'], values)
                    seen.add((shifted, cell.output_value(pin, state_values(cell, state))))
            if seen in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
                outputs[pin] = dict(seen)[1] ^ 1
        return outputs

    # Find how each output follows the data of a transparent latch
    def latch_role(self, cell):
        data = cell.sequential['data_in']
        names = sorted(variables(data))
        if len(names) != 1:
            return ('other', {}, None)
        outputs = {}
        for pin in cell.outputs():
            low = cell.output_value(pin, state_values(cell, evaluate(data, {names[0]: 0})))
            high = cell.output_value(pin, state_values(cell, evaluate(data, {names[0]: 1})))
            if low != high:
                outputs[pin] = low
        return ('latch', outputs, names[0])


# Nets of one module

class Nets:
    def __init__(self, module, modules, cells):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = defaultdict(list)
        for instance in module.instances:
            if instance.type in modules:
                child = modules[instance.type]
                for pin, bits in instance.pins.items():
                    if pin not in child.directions:
                        raise CheckError(f'{module.path}:{instance.line}: {child.name} has no port {pin}')
                    if bits and len(bits) != len(child.port_bits(pin)):
                        raise CheckError(f'{module.path}:{instance.line}: {len(bits)} bits on '
                                         f'{instance.name}.{pin} of {len(child.port_bits(pin))}')
                    if child.directions[pin] == 'input':
                        for position, bit in enumerate(bits):
                            self.loads[self.find(bit)].append((instance, pin, position))
            elif instance.type in cells:
                cell = cells[instance.type]
                for pin, bits in instance.pins.items():
                    if cell.pins[pin] == 'input':
                        for position, bit in enumerate(bits):
                            self.loads[self.find(bit)].append((instance, pin, position))
        self.outputs = defaultdict(list)
        for port in module.ports:
            if module.directions[port] == 'output':
                for bit in module.port_bits(port):
                    self.outputs[self.find(bit)].append(bit)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right


def bit_name(bit):
    name, index = bit
    return name if index is None else f'{name}[{index}]'


# Chain tracing

class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.roles = Roles(cells)
        self.nets = {}
        self.segments = {}

    def nets_of(self, name):
        if name not in self.nets:
            self.nets[name] = Nets(self.modules[name], self.modules, self.cells)
        return self.nets[name]

    # Collect the scan elements that a net reaches through buffers and inverters
    def successors(self, nets, net, parity, depth=0):
        found = []
        if depth > 64:
            raise CheckError(f'buffer loop at {bit_name(net)} in {nets.module.name}')
        for instance, pin, position in nets.loads.get(net, []):
            if instance.type in self.modules:
                if pin == 'scan_in':
                    segment = self.segment(instance.type, (pin, position))
                    found.append(('module', instance, pin, position, parity, segment))
                continue
            role, outputs, data = self.roles.role(instance.type)
            if role == 'scan_flop' and pin == data:
                found.append(('flop', instance, parity))
            elif role == 'latch' and pin == data:
                found.append(('latch', instance, parity))
            elif role == 'buffer':
                for output, inversion in outputs.items():
                    bits = instance.pins.get(output)
                    if bits:
                        found += self.successors(nets, nets.find(bits[0]), parity ^ inversion, depth + 1)
        for bit in nets.outputs.get(net, []):
            if bit[0] == 'scan_out':
                found.append(('port', bit, parity))
        return found

    # Trace a chain of one module from an input port bit, memoized
    def segment(self, module_name, entry):
        key = (module_name, entry)
        if key not in self.segments:
            module = self.modules[module_name]
            pin, position = entry
            bit = module.port_bits(pin)[position]
            self.segments[key] = self.walk(module_name, bit, f'{module_name} {bit_name(bit)}')
        return self.segments[key]

    def walk(self, module_name, start, label):
        nets = self.nets_of(module_name)
        fronts = [(nets.find(start), 0)]
        flops = []
        latches = 0
        visited = set()
        last = bit_name(start)
        while True:
            found = []
            for net, parity in fronts:
                found += self.successors(nets, net, parity)
            if not found:
                raise CheckError(f'{label} breaks after {last}: its output reaches no scan input '
                                 f'or scan output')
            if len(found) > 1:
                names = ', '.join(describe(step) for step in found[:4])
                raise CheckError(f'{label} forks after {last} into {names}')
            step = found[0]
            kind = step[0]
            if kind == 'port':
                return {'exit': step[1], 'parity': step[2], 'flops': flops, 'latches': latches}
            instance = step[1]
            place = (instance.name, step[3]) if kind == 'module' else instance.name
            if place in visited:
                raise CheckError(f'{label} loops back to {instance.name}')
            visited.add(place)
            if kind == 'module':
                parity, segment = step[4], step[5]
                flops += [f'{instance.name}/{flop}' for flop in segment['flops']]
                latches += segment['latches']
                exit_name = segment['exit'][0]
                child = self.modules[instance.type]
                exit_position = child.port_bits(exit_name).index(segment['exit'])
                bits = instance.pins.get(exit_name)
                if not bits:
                    raise CheckError(f'{label} leaves {instance.name} at {bit_name(segment["exit"])}, '
                                     f'which is not connected')
                fronts = [(nets.find(bits[exit_position]), parity ^ segment['parity'])]
                last = f'{instance.name}/{bit_name(segment["exit"])}'
                continue
            role, outputs, _ = self.roles.role(instance.type)
            if kind == 'flop':
                flops.append(instance.name)
            else:
                latches += 1
            fronts = [(nets.find(instance.pins[pin][0]), step[2] ^ inversion)
                      for pin, inversion in outputs.items() if instance.pins.get(pin)]
            last = f'{instance.name} ({instance.type})'

    # List every flip-flop below a module, with its path
    def all_flops(self, module_name):
        flops = []
        for instance in self.modules[module_name].instances:
            if instance.type in self.modules:
                flops += [f'{instance.name}/{flop}' for flop in self.all_flops(instance.type)]
            elif instance.type in self.cells:
                role = self.roles.role(instance.type)[0]
                if role == 'flop':
                    raise CheckError(f'flip-flop {instance.name} ({instance.type}) in {module_name} '
                                     f'has no scan input')
                if role == 'scan_flop':
                    flops.append(instance.name)
        return flops


def describe(step):
    if step[0] == 'port':
        return bit_name(step[1])
    return step[1].name


def trace_chains(modules, cells, top):
    module = modules[top]
    for port in ('scan_in', 'scan_out'):
        if port not in module.directions:
            raise CheckError(f'{top} has no {port} port')
    inputs = module.port_bits('scan_in')
    outputs = module.port_bits('scan_out')
    expected = CHAIN_COUNT.get(top)
    if expected is None:
        raise CheckError(f'no chain count is known for {top}')
    if len(inputs) != expected or len(outputs) != expected:
        raise CheckError(f'{top} has {len(inputs)} scan_in and {len(outputs)} scan_out bits, '
                         f'not {expected}')

    tracer = Tracer(modules, cells)
    chains = []
    for bit in sorted(inputs, key=lambda bit: bit[1]):
        index = bit[1]
        label = f'chain {index}'
        chain = tracer.walk(top, bit, label)
        if chain['exit'] != ('scan_out', index):
            raise CheckError(f'{label} runs from scan_in[{index}] to {bit_name(chain["exit"])}, '
                             f'not scan_out[{index}]')
        chain['index'] = index
        chains.append(chain)
        say(f'chain {index}: {len(chain["flops"])} flip-flops, {chain["latches"]} lockup latches, '
            f'{"inverting" if chain["parity"] else "not inverting"}')

    # Place every scan flip-flop on exactly one chain
    everything = tracer.all_flops(top)
    owner = {}
    for chain in chains:
        for flop in chain['flops']:
            if flop in owner:
                raise CheckError(f'{flop} lies on chains {owner[flop]} and {chain["index"]}')
            owner[flop] = chain['index']
    missing = [flop for flop in everything if flop not in owner]
    if missing:
        raise CheckError(f'{len(missing)} of {len(everything)} scan flip-flops lie on no chain, '
                         f'among them {", ".join(missing[:3])}')
    say(f'every one of {len(everything)} scan flip-flops lies on exactly one chain')

    # Hold the chains to the balance limit
    lengths = [len(chain['flops']) for chain in chains]
    if min(lengths) == 0 or max(lengths) > (1 + BALANCE) * min(lengths):
        raise CheckError(f'chain lengths run from {min(lengths)} to {max(lengths)}, '
                         f'more than {BALANCE:.0%} apart')
    say(f'lengths {min(lengths)} to {max(lengths)}, within {BALANCE:.0%}')
    return chains


# Simulation

def write_harness(module, chains, path):
    clock = next((port for port in SHIFT_CLOCKS if port in module.directions), None)
    if clock is None:
        raise CheckError(f'{module.name} has no shift clock port')
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port == clock:
            value = 'clock'
        elif port in ('scan_in', 'scan_out'):
            value = port
        elif direction == 'output':
            value = ''
        elif HELD_HIGH.match(port):
            value = "'1"
        else:
            value = "'0"
        connections.append(f'    .{port}({value})')
    count = len(chains)
    text = [f'// Scan shift harness of {module.name}, written by checks/scan_shift.py',
            '`timescale 1ps/1ps',
            '',
            'module scan_harness (',
            '  input  logic clock,',
            f'  input  logic [{count - 1}:0] scan_in,',
            f'  output logic [{count - 1}:0] scan_out',
            ');',
            '',
            f'  {module.name} dut (',
            ',\n'.join(connections),
            '  );',
            '',
            'endmodule',
            '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(text))
    return clock


def write_expectations(chains, path):
    with open(path, 'w') as handle:
        for chain in chains:
            handle.write(f'{len(chain["flops"]):x}\n')
        for chain in chains:
            handle.write(f'{chain["parity"]:x}\n')


def run(command, log, timeout):
    say(' '.join(command[:3]) + ' ...')
    started = time.time()
    with open(log, 'a') as handle:
        handle.write(f'$ {" ".join(command)}\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'{command[0]} ran past {timeout} s, see {log}')
    if result.returncode != 0:
        raise CheckError(f'{command[0]} stopped with code {result.returncode}, see {log}')
    return time.time() - started


def simulate(arguments, design, chains):
    folder = arguments.work
    top = design.modules[arguments.top]
    log = os.path.join(folder, 'simulation.log')
    if os.path.exists(log):
        os.remove(log)
    models = os.path.join(folder, 'cells.v')
    harness = os.path.join(folder, 'scan_harness.sv')
    expectations = os.path.join(folder, 'chains.hex')
    four_state = arguments.simulator == 'icarus'
    write_models(design.cells, design.physical, models, four_state)
    write_harness(top, chains, harness)
    write_expectations(chains, expectations)
    cycles = max(len(chain['flops']) for chain in chains) + EXTRA_CYCLES
    sources = [BENCH, harness, models, SRAM_MODEL] + arguments.netlist
    parameters = {'CHAINS': len(chains), 'CYCLES': cycles}
    plusargs = [f'+chains={expectations}', f'+seed={arguments.seed}']

    if arguments.simulator == 'icarus':
        binary = os.path.join(folder, 'scan_shift.vvp')
        build = ['iverilog', '-g2012', '-o', binary, '-s', 'scan_shift_tb']
        build += [f'-Pscan_shift_tb.{name}={value}' for name, value in parameters.items()]
        compile_seconds = run(build + sources, log, arguments.timeout)
        run_seconds = run(['vvp', '-n', binary] + plusargs, log, arguments.timeout)
    else:
        binary_folder = os.path.join(folder, 'verilator')
        shutil.rmtree(binary_folder, ignore_errors=True)
        build = ['verilator', '--binary', '--timing', '-j', str(arguments.threads), '--top-module',
                 'scan_shift_tb', '-Mdir', binary_folder, '-o', 'scan_shift', '-Wno-fatal', '-Wno-lint',
                 '-Wno-style', '-Wno-MULTIDRIVEN', '-Wno-UNOPTFLAT', '--x-initial', 'unique',
                 '--x-assign', 'unique', '-CFLAGS', '-O0']
        build += [f'-G{name}={value}' for name, value in parameters.items()]
        compile_seconds = run(build + sources, log, arguments.timeout)
        run_seconds = run([os.path.join(binary_folder, 'scan_shift'), '+verilator+rand+reset+2',
                           f'+verilator+seed+{arguments.seed}'] + plusargs, log, arguments.timeout)
    say(f'compiled in {compile_seconds:.0f} s, shifted {cycles} cycles in {run_seconds:.0f} s')

    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith('chain ') or line.startswith('mismatch'):
            say(line)
    if 'SCAN SHIFT BENCH PASS' not in text:
        raise CheckError(f'the shifted pattern does not come out as traced, see {log}')


def main():
    parser = argparse.ArgumentParser(description='Trace and shift every scan chain of a netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', action='append', required=True,
                        help='gate-level netlist; repeat for the partition of a top')
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulator', choices=('icarus', 'verilator'), default='verilator')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()
    try:
        say(f'reading {", ".join(arguments.netlist)}')
        design = load_design(arguments.netlist, arguments.top, say)
        chains = trace_chains(design.modules, design.cells, arguments.top)
        simulate(arguments, design, chains)
    except CheckError as error:
        say(str(error))
        print(f'SCAN SHIFT FAIL {arguments.top} ({time.time() - started:.0f} s)', flush=True)
        return 1
    print(f'SCAN SHIFT PASS {arguments.top}: {len(chains)} chains ({time.time() - started:.0f} s)',
          flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
