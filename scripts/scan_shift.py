#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched tethys_demux netlist."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'scan'))
import cell_models  # noqa: E402


def read_chains(path):
    """Chains of the stitch report: {chain: [flop, ...]}, names unescaped."""
    chains = {}
    lengths = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'chain (\d+) length (\d+)', line)
            if match:
                current = int(match.group(1))
                lengths[current] = int(match.group(2))
                chains[current] = []
            elif line.strip():
                if current is None:
                    raise ValueError('%s: flop before the first chain line' % path)
                chains[current].append(line.strip().replace('\\', ''))
    for chain, flops in chains.items():
        if len(flops) != lengths[chain]:
            raise ValueError('%s: chain %d lists %d flops, not %d' % (path, chain, len(flops), lengths[chain]))
    return chains


class ClockTracer:
    """Clock root and polarity of a register's clock pin, through buffers,
    inverters and clock gates."""

    def __init__(self, library, ports, instances):
        self.ports = ports
        self.driver = {}
        self.roles = {}
        for name, cell in library.items():
            directions = cell_models.pin_directions(cell)
            functions = {pin[1][0]: pin[2].get('function') for pin in cell[3] if pin[0] == 'pin'}
            inputs = [pin for pin, direction in directions.items() if direction == 'input']
            if cell[2].get('clock_gating_integrated_cell'):
                clock = [pin[1][0] for pin in cell[3] if pin[0] == 'pin' and pin[2].get('clock_gate_clock_pin') == 'true']
                self.roles[name] = ('gate', clock[0], False)
            elif len(inputs) == 1 and len(functions) >= 1:
                function = ''.join(str(value) for value in functions.values() if value).replace(' ', '')
                if function == inputs[0]:
                    self.roles[name] = ('buffer', inputs[0], False)
                elif function in ('!%s' % inputs[0], '!(%s)' % inputs[0], '(!%s)' % inputs[0]):
                    self.roles[name] = ('buffer', inputs[0], True)
        for cell, name, connections in instances:
            directions = cell_models.pin_directions(library[cell]) if cell in library else {}
            for pin, net in connections.items():
                if directions.get(pin) == 'output':
                    self.driver[net] = (cell, name, connections)

    def root(self, net):
        inverted = False
        for _ in range(200):
            if self.ports.get(net) == 'input':
                return net, inverted
            if net not in self.driver:
                return None, inverted
            cell, _, connections = self.driver[net]
            role = self.roles.get(cell)
            if role is None:
                return None, inverted
            net = connections.get(role[1])
            inverted ^= role[2]
        return None, inverted


def chain_plan(netlist, chain_file, liberty, clocks):
    """Chain lengths, edges and clocks, and the faults seen in the structure."""
    library = cell_models.read_library(liberty)
    ports, instances = cell_models.read_netlist(netlist)
    by_name = {name: (cell, connections) for cell, name, connections in instances}
    tracer = ClockTracer(library, ports, instances)
    chains = read_chains(chain_file)
    faults = []
    plan = {}
    if sorted(chains) != list(range(len(clocks))):
        faults.append('chains %s in %s, expected 0 to %d' % (sorted(chains), chain_file, len(clocks) - 1))
    for chain, flops in sorted(chains.items()):
        edges = []
        for flop in flops:
            if flop not in by_name:
                faults.append('chain %d: %s is not in the netlist' % (chain, flop))
                edges.append('?')
                continue
            cell, connections = by_name[flop]
            clock_net = connections.get('CLK')
            root, inverted = tracer.root(clock_net) if clock_net else (None, False)
            expected = clocks[chain] if chain < len(clocks) else None
            if root != expected:
                faults.append('chain %d: %s is clocked from %s, not %s' % (chain, flop, root, expected))
            edges.append('F' if inverted else 'R')
        pattern = ''.join(edges)
        if not re.fullmatch(r'F*R+', pattern):
            faults.append('chain %d: a falling-edge flop follows a rising-edge one or ends the chain (%s...%s)'
                          % (chain, pattern[:8], pattern[-8:]))
        plan[chain] = {'flops': flops, 'edges': pattern, 'clock': clocks[chain] if chain < len(clocks) else None}
    return plan, faults


def stimulus(plan, seed):
    """Per cycle: scan_in bits and which clocks run. Zeros flush every chain
    ahead of a walking one, a random pattern follows, each clock then runs
    alone, and zeros shift the rest of the pattern out."""
    span = max(len(chain['flops']) for chain in plan.values()) + 16
    generator = random.Random(seed)
    chains = sorted(plan)
    cycles = []

    for cycle in range(2 * span):
        cycles.append(({chain: int(cycle == span) for chain in chains}, True, True))
    for cycle in range(span):
        cycles.append(({chain: generator.getrandbits(1) for chain in chains}, True, True))
    for clk_on, ring_on in ((True, False), (False, True)):
        for cycle in range(256):
            cycles.append(({chain: generator.getrandbits(1) for chain in chains}, clk_on, ring_on))
    for cycle in range(span):
        cycles.append(({chain: 0 for chain in chains}, True, True))
    return cycles, span


def expected_outputs(chain, cycles):
    """scan_out of a flawless chain with these edges: None while unknown."""
    edges = chain['edges']
    clock = chain['clock']
    state = [None] * len(edges)
    scan_in = None
    outputs = []
    for bits, clk_on, ring_on in cycles:
        running = clk_on if clock == 'clk' else ring_on
        if running:
            for index in range(len(edges) - 1, -1, -1):
                if edges[index] == 'R':
                    state[index] = state[index - 1] if index else scan_in
        scan_in = bits[chain['index']]
        if running:
            for index in range(len(edges) - 1, -1, -1):
                if edges[index] == 'F':
                    state[index] = state[index - 1] if index else scan_in
        outputs.append(state[-1])
    return outputs


def write_stimulus(cycles, path):
    with open(path, 'w') as handle:
        for bits, clk_on, ring_on in cycles:
            value = sum(bit << chain for chain, bit in bits.items()) | clk_on << 8 | ring_on << 9
            handle.write('%03x\n' % value)


def read_trace(text, count):
    observed = {}
    done = False
    for line in text.splitlines():
        match = re.match(r'SCAN (\d+) ([0-9a-fA-F]+)$', line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2)
        elif line.strip() == 'SCAN DONE':
            done = True
    if not done or len(observed) != count:
        raise ValueError('the simulation stopped after %d of %d cycles' % (len(observed), count))
    return [int(observed[cycle], 16) for cycle in range(count)]


def check(options):
    plan, faults = chain_plan(options.netlist, options.chains, options.liberty, options.clocks)
    for chain in plan:
        plan[chain]['index'] = chain
    cycles, walk_start = stimulus(plan, options.seed)
    os.makedirs(options.out_dir, exist_ok=True)
    stimulus_file = os.path.join(options.out_dir, 'stimulus.hex')
    write_stimulus(cycles, stimulus_file)

    command = [options.simulation, '+verilator+rand+reset+2', '+verilator+seed+%d' % options.seed,
               '+stimulus=%s' % stimulus_file, '+cycles=%d' % len(cycles)]
    log_file = os.path.join(options.out_dir, 'simulation.log')
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        print('scan-shift: FAIL, the simulation ran past %d s' % options.timeout)
        return 1
    with open(log_file, 'w') as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        print('scan-shift: FAIL, the simulation ended with %d (%s)' % (run.returncode, log_file))
        return 1
    try:
        observed = read_trace(run.stdout, len(cycles))
    except ValueError as error:
        print('scan-shift: FAIL, %s (%s)' % (error, log_file))
        return 1

    print('%-5s %-8s %6s %7s %8s %8s %9s  %s' % ('chain', 'clock', 'flops', 'falling', 'latency', 'compared',
                                                 'mismatch', 'first mismatch'))
    for chain, entry in sorted(plan.items()):
        expected = expected_outputs(entry, cycles)
        compared = 0
        mismatches = []
        for cycle, value in enumerate(expected):
            if value is None:
                continue
            compared += 1
            bit = observed[cycle] >> chain & 1
            if bit != value:
                mismatches.append(cycle)
        arrivals = [cycle - walk_start for cycle in range(walk_start, 2 * walk_start) if observed[cycle] >> chain & 1]
        latency = str(arrivals[0]) if arrivals else '-'
        first = 'cycle %d' % mismatches[0] if mismatches else ''
        print('%-5d %-8s %6d %7d %8s %8d %9d  %s' % (chain, entry['clock'], len(entry['edges']),
                                                     entry['edges'].count('F'), latency, compared,
                                                     len(mismatches), first))
        # A falling-edge head takes scan_in in the cycle that drives it, so
        # its chain returns each bit one cycle before its length.
        length = len(entry['edges'])
        wanted = length - 1 if entry['edges'].startswith('F') else length
        if mismatches:
            faults.append('chain %d: %d of %d compared cycles differ from a chain of %d flops'
                          % (chain, len(mismatches), compared, length))
        if not arrivals:
            faults.append('chain %d: the walking one never came out' % chain)
        elif arrivals[0] != wanted:
            faults.append('chain %d: the walking one came out after %d cycles, not %d' % (chain, arrivals[0], wanted))
        if compared < length:
            faults.append('chain %d: only %d cycles could be compared' % (chain, compared))

    for fault in faults:
        print('FAIL ' + fault)
    if faults:
        print('scan-shift: FAIL, %d faults' % len(faults))
        return 1
    print('scan-shift: PASS, %d chains, %d shift cycles' % (len(plan), len(cycles)))
    return 0


def break_chain(options):
    """A copy of the netlist in which one flop of a chain loses its scan input."""
    chains = read_chains(options.chains)
    flop = chains[options.chain][len(chains[options.chain]) // 2]
    with open(options.netlist) as handle:
        text = handle.read()
    start = text.find('\\%s ' % flop)
    if start < 0:
        start = text.find(' %s ' % flop)
    end = text.find(';', start)
    if start < 0 or end < 0:
        sys.exit('scan_shift: %s is not in %s' % (flop, options.netlist))
    instance, count = re.subn(r'\.SCD\([^()]*\)', ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit('scan_shift: %s has no scan input' % flop)
    with open(options.out, 'w') as handle:
        handle.write(text[:start] + instance + text[end:])
    print('scan_shift: scan input of %s (chain %d) tied low in %s' % (flop, options.chain, options.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    run = commands.add_parser('check', help='simulate and judge every chain')
    run.add_argument('--netlist', required=True)
    run.add_argument('--chains', required=True, help='the stitch report with each chain in order')
    run.add_argument('--liberty', required=True)
    run.add_argument('--clocks', nargs='+', required=True, help='the clock port of each chain, in chain order')
    run.add_argument('--simulation', required=True, help='the built scan testbench')
    run.add_argument('--out-dir', required=True)
    run.add_argument('--seed', type=int, default=1)
    run.add_argument('--timeout', type=int, default=600)
    run.set_defaults(handler=check)

    broken = commands.add_parser('break', help='write a netlist with one chain broken')
    broken.add_argument('--netlist', required=True)
    broken.add_argument('--chains', required=True)
    broken.add_argument('--chain', type=int, default=3)
    broken.add_argument('--out', required=True)
    broken.set_defaults(handler=break_chain)

    options = parser.parse_args()
    try:
        return options.handler(options)
    except (OSError, ValueError) as error:
        print('scan-shift: FAIL, %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
