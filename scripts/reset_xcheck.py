#!/usr/bin/env python3
"""Control outputs of a tethys_demux netlist after reset, in four states."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'scan'))
import cell_models  # noqa: E402


def check(options):
    os.makedirs(options.out_dir, exist_ok=True)
    file_list = os.path.join(options.out_dir, 'files.f')
    with open(file_list, 'w') as handle:
        for define in options.define:
            handle.write('+define+%s\n' % define)
        for path in options.models + [options.netlist, options.bench]:
            handle.write(os.path.abspath(path) + '\n')

    command = shlex.split(options.simulator) + ['-f', file_list, '--top', options.top]
    log_file = os.path.join(options.out_dir, 'simulation.log')
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        print('reset-xcheck: FAIL, the simulation ran past %d s' % options.timeout)
        return 1
    output = run.stdout + run.stderr
    with open(log_file, 'w') as handle:
        handle.write(output)

    lines = [line for line in output.splitlines() if line.startswith('RESET ')]
    for line in lines:
        print(line)
    verdicts = [line for line in lines if line in ('RESET PASS', 'RESET FAIL')]
    if run.returncode != 0 or verdicts != ['RESET PASS']:
        reason = 'a control output is unknown' if verdicts == ['RESET FAIL'] else \
            'the simulation ended with %d and no verdict' % run.returncode
        print('reset-xcheck: FAIL, %s (%s)' % (reason, log_file))
        return 1
    print('reset-xcheck: PASS')
    return 0


def driving_register(instances, library, port):
    """The register behind an output port, through buffers."""
    driver = {}
    for cell, name, connections in instances:
        directions = cell_models.pin_directions(library[cell]) if cell in library else {}
        for pin, net in connections.items():
            if directions.get(pin) == 'output':
                driver[net] = (cell, name, connections)
    net = port
    for _ in range(20):
        cell, name, connections = driver[net]
        inputs = [pin for pin, direction in cell_models.pin_directions(library[cell]).items() if direction == 'input']
        if 'RESET_B' in connections:
            return name
        if len(inputs) != 1:
            break
        net = connections[inputs[0]]
    raise ValueError('no register with a reset drives %s' % port)


def remove_reset(options):
    """A copy of the netlist whose register behind one output has no reset."""
    library = cell_models.read_library(options.liberty)
    _, instances = cell_models.read_netlist(options.netlist)
    register = driving_register(instances, library, options.port)
    with open(options.netlist) as handle:
        text = handle.read()
    start = text.find('\\%s ' % register)
    if start < 0:
        start = text.find(' %s ' % register)
    end = text.find(';', start)
    instance, count = re.subn(r'\.RESET_B\([^()]*\)', ".RESET_B(1'b1)", text[start:end])
    if start < 0 or count != 1:
        raise ValueError('%s has no reset pin in %s' % (register, options.netlist))
    with open(options.out, 'w') as handle:
        handle.write(text[:start] + instance + text[end:])
    print('reset_xcheck: reset of %s (behind %s) tied off in %s' % (register, options.port, options.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    run = commands.add_parser('check', help='simulate the reset and judge the control outputs')
    run.add_argument('--simulator', required=True, help='the four-state simulator command')
    run.add_argument('--netlist', required=True)
    run.add_argument('--bench', required=True)
    run.add_argument('--top', required=True)
    run.add_argument('--models', nargs='+', required=True, help='cell and macro models')
    run.add_argument('--define', action='append', default=[])
    run.add_argument('--out-dir', required=True)
    run.add_argument('--timeout', type=int, default=900)
    run.set_defaults(handler=check)

    broken = commands.add_parser('break', help='write a netlist with one output register left without reset')
    broken.add_argument('--netlist', required=True)
    broken.add_argument('--liberty', required=True)
    broken.add_argument('--port', default='m_axis_tvalid')
    broken.add_argument('--out', required=True)
    broken.set_defaults(handler=remove_reset)

    options = parser.parse_args()
    try:
        return options.handler(options)
    except (OSError, ValueError, KeyError) as error:
        print('reset-xcheck: FAIL, %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
