#!/usr/bin/env python3
"""Standard-cell power of the idle and two-receiver runs against full load."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def simulate(command, log_file, timeout):
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError('%s ran past %d s' % (command[0], timeout))
    with open(log_file, 'w') as handle:
        handle.write(run.stdout + run.stderr)
    return run.returncode, run.stdout


def figure(text, name):
    values = re.findall(r'^FIGURE %s (\S+)$' % name, text, re.M)
    if len(values) != 1:
        raise RuntimeError('FIGURE %s printed %d times' % (name, len(values)))
    return float(values[0])


def measure(options):
    os.makedirs(options.out_dir, exist_ok=True)
    base = [options.simulation, '+verilator+rand+reset+2', '+verilator+seed+%d' % options.seed]
    for run in options.runs:
        prefix = os.path.join(options.out_dir, run)
        arguments = base + ['+test=%s' % run, '+period_ns=%s' % options.period_ns]

        # Whole run: it must pass, and it gives the window
        code, text = simulate(arguments, prefix + '.log', options.timeout)
        lines = [line for line in text.splitlines() if not line.startswith('- ')]
        if code != 0 or not lines or lines[-1] != 'BENCH PASS' or 'BENCH FAIL' in text:
            raise RuntimeError('%s fails on this netlist (%s.log)' % (run, prefix))
        start = figure(text, 'window_start_ns')
        end = figure(text, 'window_end_ns')

        # Same run again, dumped over the window
        dump = prefix + '.vcd'
        if os.path.exists(dump):
            os.remove(dump)
        code, text = simulate(arguments + ['+dump_from_ns=%.3f' % start, '+dump_to_ns=%.3f' % end,
                                           '+dump_file=%s' % dump], prefix + '_dump.log', options.timeout)
        if code != 0 or 'POWER window dumped' not in text or not os.path.exists(dump):
            raise RuntimeError('%s: no dump of the window (%s_dump.log)' % (run, prefix))
        if figure(text, 'window_start_ns') != start:
            raise RuntimeError('%s: the dumped run took another window' % run)

        # Power of the window
        environment = dict(os.environ, POWER_LAYOUT=options.layout, POWER_SDC=options.sdc,
                           POWER_SPEF=options.spef or '', POWER_VCD=dump, POWER_SCOPE=options.scope,
                           POWER_FROM_PS='%d' % round(start * 1000), POWER_TO_PS='%d' % round(end * 1000),
                           POWER_RESULTS=prefix + '.power')
        command = shlex.split(options.router) + [options.script]
        with open(prefix + '_power.log', 'w') as handle:
            try:
                status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=options.timeout).returncode
            except subprocess.TimeoutExpired:
                raise RuntimeError('%s: power analysis ran past %d s' % (run, options.timeout))
        if status != 0:
            raise RuntimeError('%s: power analysis failed (%s_power.log)' % (run, prefix))
        print('power-ratio: %s measured over %.3f to %.3f ns' % (run, start, end))
    return 0


def read_run(out_dir, run):
    prefix = os.path.join(out_dir, run)
    with open(prefix + '.power.json') as handle:
        groups = json.load(handle)
    gates = []
    units = {}
    wires = None
    clocks = None
    with open(prefix + '.power') as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == 'gate':
                gates.append((fields[1], float(fields[2]), float(fields[3])))
            elif fields and fields[0] == 'wires':
                wires = fields[1]
            elif fields and fields[0] == 'clocks':
                clocks = fields[1]
            elif fields and fields[0] == 'unit':
                units[fields[1]] = float(fields[2])
    total = groups['Total']['total']
    macros = groups['Macro']['total'] + groups['Pad']['total']
    return {'total': total, 'macros': macros, 'cells': total - macros, 'gates': gates, 'units': units,
            'wires': wires, 'clocks': clocks}


def judge(options):
    bars = {}
    for bar in options.bar:
        run, value = bar.split('=')
        bars[run] = float(value)
    runs = [options.reference] + sorted(bars)
    results = {run: read_run(options.out_dir, run) for run in runs}
    reference = results[options.reference]['cells']
    if reference <= 0:
        raise RuntimeError('no standard-cell power in %s' % options.reference)

    wires = ' and '.join(sorted(set(str(result['wires']) for result in results.values())))
    clocks = ' and '.join(sorted(set(str(result['clocks']) for result in results.values())))
    print('Standard-cell power at the typical corner, macros excluded, wires %s, clocks %s' % (wires, clocks))
    print()
    print('%-10s %10s %10s %10s %12s %6s' % ('run', 'total mW', 'macros mW', 'cells mW', 'of full load', 'bar'))
    failures = []
    for run in runs:
        result = results[run]
        share = 100.0 * result['cells'] / reference
        bar = bars.get(run)
        verdict = ''
        if bar is not None:
            verdict = '%5.0f%%' % bar
            if share > bar:
                failures.append('%s takes %.1f%% of full load, above %.0f%%' % (run, share, bar))
        print('%-10s %10.3f %10.3f %10.3f %11.1f%% %6s' % (run, 1e3 * result['total'], 1e3 * result['macros'],
                                                         1e3 * result['cells'], share, verdict))

    gates = results[options.gate_run]['gates'] if options.gate_run in results else read_run(
        options.out_dir, options.gate_run)['gates']
    if not gates:
        failures.append('no clock gate found in %s' % options.gate_run)
    open_gates = [gate for gate in gates if max(gate[1], gate[2]) * 100 > options.gate_limit]
    print()
    print('Clock gates open for more than %g%% of the %s window: %d of %d' % (options.gate_limit, options.gate_run,
                                                                           len(open_gates), len(gates)))
    for name, enable, test in sorted(open_gates, key=lambda gate: -max(gate[1], gate[2])):
        print('    %-60s %5.1f%%' % (name, 100 * max(enable, test)))
    print()

    # Where the power goes, unit by unit, in mW
    names = sorted(set().union(*(results[run]['units'] for run in runs)),
                   key=lambda unit: -results[options.reference]['units'].get(unit, 0.0))
    print('%-22s' % 'unit' + ''.join('%12s' % run for run in runs))
    for unit in names:
        print('%-22s' % unit + ''.join('%12.3f' % (1e3 * results[run]['units'].get(unit, 0.0)) for run in runs))
    print()

    for failure in failures:
        print('FAIL ' + failure)
    summary = ', '.join('%s %.1f%% (bar %.0f%%)' % (run, 100.0 * results[run]['cells'] / reference, bars[run])
                        for run in sorted(bars))
    print('power-ratio: %s, %s' % ('FAIL' if failures else 'PASS', summary))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    run = commands.add_parser('measure', help='simulate each run and analyse its window')
    run.add_argument('--simulation', required=True, help='the testbench built on the netlist, with its dump top')
    run.add_argument('--router', required=True, help='the layout tool command that runs --script')
    run.add_argument('--script', required=True)
    run.add_argument('--layout', required=True, help='database or DEF of the netlist')
    run.add_argument('--spef', default='')
    run.add_argument('--sdc', required=True)
    run.add_argument('--scope', required=True, help='the block in the dump')
    run.add_argument('--runs', nargs='+', required=True)
    run.add_argument('--period-ns', required=True, help='core period of the grade, in ns')
    run.add_argument('--seed', type=int, default=1)
    run.add_argument('--out-dir', required=True)
    run.add_argument('--timeout', type=int, default=900)
    run.set_defaults(handler=measure)

    verdict = commands.add_parser('judge', help='compare the measured runs with their bars')
    verdict.add_argument('--out-dir', required=True)
    verdict.add_argument('--reference', default='workload')
    verdict.add_argument('--bar', action='append', required=True, help='RUN=PERCENT of the reference')
    verdict.add_argument('--gate-run', default='idle')
    verdict.add_argument('--gate-limit', type=float, default=1.0, help='percent of the window')
    verdict.set_defaults(handler=judge)

    options = parser.parse_args()
    try:
        return options.handler(options)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print('power-ratio: FAIL, %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
