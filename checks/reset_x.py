#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_level import CheckError, load_design, write_models  # noqa: E402

CONTROL = re.compile(r'(valid|ready|resp|credit|done)$')
BENCH_PORTS = ('clk', 'rst_n', 'cfg_rst_n', 'cfgclk_en')
IDLE_HIGH = re.compile(r'ready$')
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'reset_x_tb.sv')
SRAM_MODEL = 'tb/models/fakeram7_256x32.sv'


def say(message):
    print(f'reset x: {message}', flush=True)


def port_width(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        return abs(high - low) + 1
    return 1


# Harness with idle inputs and the control outputs

def write_harness(module, path):
    for port in ('clk', 'rst_n'):
        if module.directions.get(port) != 'input':
            raise CheckError(f'{module.name} has no {port} input')
    controls = [port for port in module.ports
                if module.directions[port] == 'output' and CONTROL.search(port)]
    if not controls:
        raise CheckError(f'{module.name} has no control outputs')

    connections = []
    declarations = []
    for port in module.ports:
        direction = module.directions[port]
        if direction == 'output':
            width = port_width(module, port)
            declarations.append(f'  logic [{width - 1}:0] {port};')
            value = port
        elif port in BENCH_PORTS:
            value = port
        elif direction != 'input':
            raise CheckError(f'{module.name} port {port} is {direction}')
        elif IDLE_HIGH.search(port):
            value = "'1"
        else:
            value = "'0"
        connections.append(f'    .{port}({value})')

    counting = ['  always_comb begin', '    unknown = 0;']
    showing = ['  task show_unknown;']
    for port in controls:
        counting.append(f"    if ((^{port}) === 1'bx) unknown++;")
        showing.append(f"    if ((^{port}) === 1'bx) $display(\"  {port} = %b\", {port});")
    counting.append('  end')
    showing.append('  endtask')

    absent = [f'  // {port} is not a port of {module.name}' for port in BENCH_PORTS
              if port not in module.directions]
    text = [f'// Reset harness of {module.name}, written by checks/reset_x.py',
            '`timescale 1ps/1ps',
            '',
            'module reset_harness (',
            '  input  logic clk,',
            '  input  logic rst_n,',
            '  input  logic cfg_rst_n,',
            '  input  logic cfgclk_en,',
            '  output int   unknown,',
            '  output int   controls',
            ');',
            '']
    text += absent + declarations + ['',
                                      f'  assign controls = {len(controls)};',
                                      '',
                                      f'  {module.name} dut (',
                                      ',\n'.join(connections),
                                      '  );',
                                      '']
    text += counting + [''] + showing + ['', 'endmodule', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(text))
    return controls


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


def main():
    parser = argparse.ArgumentParser(description='Check that no control output is unknown after reset')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', action='append', required=True,
                        help='gate-level netlist; repeat for the partition of a top')
    parser.add_argument('--work', required=True)
    parser.add_argument('--timeout', type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()
    log = os.path.join(arguments.work, 'simulation.log')
    if os.path.exists(log):
        os.remove(log)
    try:
        say(f'reading {", ".join(arguments.netlist)}')
        design = load_design(arguments.netlist, arguments.top, say)
        top = design.modules[arguments.top]
        models = os.path.join(arguments.work, 'cells.v')
        harness = os.path.join(arguments.work, 'reset_harness.sv')
        write_models(design.cells, design.physical, models, four_state=True)
        controls = write_harness(top, harness)
        say(f'{len(controls)} control outputs: {", ".join(controls[:6])}'
            f'{", ..." if len(controls) > 6 else ""}')

        # Simulate in four states
        binary = os.path.join(arguments.work, 'reset_x.vvp')
        sources = [BENCH, harness, models, SRAM_MODEL] + arguments.netlist
        domains = 2 if 'cfg_rst_n' in top.directions else 1
        build = ['iverilog', '-g2012', '-o', binary, '-s', 'reset_x_tb', f'-Preset_x_tb.DOMAINS={domains}']
        compile_seconds = run(build + sources, log, arguments.timeout)
        run_seconds = run(['vvp', '-n', binary], log, arguments.timeout)
        say(f'compiled in {compile_seconds:.0f} s, simulated in {run_seconds:.0f} s')

        with open(log) as handle:
            text = handle.read()
        for line in text.splitlines():
            if line.startswith(('phase', 'unknown', '  ', 'at power-up')):
                say(line.strip())
        if 'RESET X BENCH PASS' not in text:
            raise CheckError(f'a control output is unknown after reset, see {log}')
    except CheckError as error:
        say(str(error))
        print(f'RESET X FAIL {arguments.top} ({time.time() - started:.0f} s)', flush=True)
        return 1
    print(f'RESET X PASS {arguments.top}: {len(controls)} control outputs known after every reset '
          f'({time.time() - started:.0f} s)', flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
