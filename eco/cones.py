#!/usr/bin/env python3
"""Fan-in cones of new and changed registers, as edits to a routed netlist.

Both netlists are cut at registers, clock gates, macros and ports, whose
outputs get the same random words in both (registers and macros by instance
name). Every net then has a signature. We walk each new or changed register's
inputs back through the new netlist and stop at a register, a port, a macro,
or a net whose signature equals that of a net of the routed netlist (or its
complement, through an inverter). Every other gate is copied. Equal
signatures are not a proof; the equivalence checks that follow the edit are.
"""

import argparse
import hashlib
import json
import os
import re

import numpy
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'scan'))
import cell_models  # noqa: E402

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', re.M)

# Smallest count of ones or zeros for a signature that may be matched. Below
# it a net is nearly constant under random inputs, and two unrelated nets of
# that kind would look equal.
BALANCE = 24

# Probability of a 1 in each pattern, in turn
BIASES = numpy.array([0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.02, 0.98, 0.25, 0.75, 0.05, 0.95])


def odb_name(token):
    """The database's name of a Verilog net or instance token."""
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Library:
    """Cell kinds and output functions from Liberty."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.cells.update(cell_models.read_library(path))
        self.functions = {}
        self.kinds = {}
        self.directions = {}
        for name, cell in self.cells.items():
            _, _, attributes, children = cell
            pins = [child for child in children if child[0] == 'pin']
            self.directions[name] = {pin[1][0]: pin[2].get('direction') for pin in pins}
            states = [child for child in children if child[0] in ('ff', 'latch', 'statetable')]
            if 'clock_gating_integrated_cell' in attributes:
                kind = 'gate'
            elif any(state[0] == 'ff' for state in states):
                kind = 'flop'
            elif states:
                kind = 'latch'
            else:
                kind = 'logic'
            self.kinds[name] = kind
            outputs = {}
            for pin in pins:
                if pin[2].get('direction') != 'output' or 'function' not in pin[2]:
                    continue
                text = cell_models.verilog(pin[2]['function'])
                text = text.replace("1'b0", '0').replace("1'b1", '(-1)')
                outputs[pin[1][0]] = compile(text, name + '.' + pin[1][0], 'eval')
            self.functions[name] = outputs


class Netlist:
    """A flat structural netlist: instances, drivers and loads by net."""

    def __init__(self, path, library):
        text = open(path).read()
        header_end = text.index(';', text.index('module'))
        body = text[header_end + 1:]
        self.inputs = set()
        self.outputs = set()
        for kind, _, high, low, names in DECLARATION.findall(body):
            for name in (item.strip() for item in names.split(',')):
                if high:
                    bits = [f'{name}[{bit}]' for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                else:
                    bits = [name]
                if kind == 'input':
                    self.inputs.update(bits)
                elif kind == 'output':
                    self.outputs.update(bits)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.tokens = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            key = name.strip().lstrip('\\')
            pins = {}
            bits = []
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if net.startswith('{'):
                    parts = [part.strip() for part in net[1:-1].split(',')]
                    bits += [(f'{pin}[{len(parts) - 1 - index}]', part) for index, part in enumerate(parts)]
                else:
                    bits.append((pin, net))
            for pin, net in bits:
                if not net:
                    continue
                net_key = net.lstrip('\\')
                self.tokens.setdefault(net_key, net)
                pins[pin] = net_key
                direction = library.directions.get(master, {}).get(pin)
                if master not in library.cells:
                    direction = 'macro'
                if direction == 'output':
                    self.driver[net_key] = (key, pin)
                elif direction == 'input':
                    self.loads.setdefault(net_key, []).append((key, pin))
            self.instances[key] = (master, pins, name.strip())
        # Macro pins: the read data are outputs, all else inputs
        for key, (master, pins, _) in self.instances.items():
            if master in library.cells:
                continue
            for pin, net in pins.items():
                if pin.startswith(('A_DOUT', 'B_DOUT')):
                    self.driver[net] = (key, pin)
                else:
                    self.loads.setdefault(net, []).append((key, pin))


class Signatures:
    """Random-simulation words of the nets of one netlist."""

    def __init__(self, netlist, library, width, seed, held=()):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = set(held)
        self.values = {}

    def word(self, key):
        # Half the patterns are fair coins. The rest lean towards 0 or 1, so
        # that a decode of a constant, such as an address, is also hit.
        digest = hashlib.sha256(f'{self.seed}:{key}'.encode()).digest()
        generator = numpy.random.default_rng(int.from_bytes(digest[:8], 'little'))
        bits = generator.random(self.width) < BIASES[numpy.arange(self.width) % len(BIASES)]
        return int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')

    def net(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in ("1'b0", "1'h0"):
                self.values[net] = 0
                stack.pop()
                continue
            if net in ("1'b1", "1'h1"):
                self.values[net] = self.mask
                stack.pop()
                continue
            if net in self.netlist.inputs or net not in self.netlist.driver:
                self.values[net] = self.word('port:' + net)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[net]
            master, pins, _ = self.netlist.instances[instance]
            kind = self.library.kinds.get(master, 'macro')
            if kind == 'flop':
                state = 0 if instance in self.held else self.word('state:' + instance)
                function = self.library.functions[master][pin]
                self.values[net] = eval(function, {}, {'IQ': state, 'IQN': ~state}) & self.mask
                stack.pop()
                continue
            if kind != 'logic':
                self.values[net] = self.word(f'{kind}:{instance}:{pin}')
                stack.pop()
                continue
            missing = [pins[name] for name, direction in self.library.directions[master].items()
                       if direction == 'input' and name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] if name in pins else 0
                      for name, direction in self.library.directions[master].items() if direction == 'input'}
            self.values[net] = eval(self.library.functions[master][pin], {}, inputs) & self.mask
            stack.pop()
        return self.values[start]


# Largest support that is checked exhaustively
EXACT_INPUTS = 20


class Exact(Signatures):
    """Truth tables of nets over a given set of inputs, every pattern once."""

    def __init__(self, netlist, library, inputs):
        super().__init__(netlist, library, 1 << len(inputs), 0)
        self.patterns = {}
        for index, key in enumerate(sorted(inputs)):
            half = 1 << index
            unit = ((1 << half) - 1) << half
            period = 2 * half
            count = self.width // period
            self.patterns[key] = unit * (((1 << (period * count)) - 1) // ((1 << period) - 1))

    def word(self, key):
        return self.patterns.get(key, 0)


def support(netlist, library, start, limit):
    """Keys of the inputs that a net depends on, or None past the limit."""
    found = set()
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            continue
        driver = netlist.driver.get(net)
        if net in netlist.inputs or driver is None:
            found.add('port:' + net)
        else:
            instance, pin = driver
            master, pins, _ = netlist.instances[instance]
            kind = library.kinds.get(master, 'macro')
            if kind == 'flop':
                found.add('state:' + instance)
            elif kind != 'logic':
                found.add(f'{kind}:{instance}:{pin}')
            else:
                stack.extend(pins[name] for name, direction in library.directions[master].items()
                             if direction == 'input' and name in pins)
        if len(found) > limit:
            return None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--base', required=True, help='routed netlist')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--edits', required=True, help='edit list for the import stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--json', help='the edits as JSON, for the spare-cell mapping')
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco')
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = Library(args.liberty)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    base_values = Signatures(base, library, args.patterns, args.seed)
    new_values = Signatures(new, library, args.patterns, args.seed)
    mask = base_values.mask

    # A second, independent set of patterns checks every match and every
    # unchanged register, since equal words on one set can still hide a rare
    # difference.
    base_check = Signatures(base, library, args.patterns, args.seed + 1)
    new_check = Signatures(new, library, args.patterns, args.seed + 1)

    # Every driven net of the routed netlist, by signature
    table = {}
    for net, (instance, _) in base.driver.items():
        master = base.instances[instance][0]
        if library.kinds.get(master) in ('gate', 'latch'):
            continue
        value = base_values.net(net)
        ones = bin(value).count('1')
        if min(ones, args.patterns - ones) < BALANCE:
            continue
        table.setdefault(value, []).append(net)

    def matchable(value):
        ones = bin(value).count('1')
        return min(ones, args.patterns - ones) >= BALANCE

    report = []
    flops = {key: item for key, item in new.instances.items() if library.kinds.get(item[0]) == 'flop'}
    base_flops = {key for key, item in base.instances.items() if library.kinds.get(item[0]) == 'flop'}
    added = sorted(key for key in flops if key not in base_flops)
    removed = sorted(key for key in base_flops if key not in flops)
    changed = []
    for key in sorted(flops):
        if key not in base_flops:
            continue
        _, pins, _ = flops[key]
        _, base_pins, _ = base.instances[key]
        for pin in ('D', 'RESET_B', 'SET_B'):
            if pin in pins:
                if pin not in base_pins or new_values.net(pins[pin]) != base_values.net(base_pins[pin]) \
                        or new_check.net(pins[pin]) != base_check.net(base_pins[pin]):
                    changed.append((key, pin))
    # Random patterns rarely reach a new register through an address decode,
    # so every register whose input depends on a new one is compared over all
    # patterns of its support, or taken as changed where that is too large.
    added_keys = {'state:' + key for key in added}
    suspects = {}
    for key in sorted(flops):
        if key not in base_flops:
            continue
        _, pins, _ = flops[key]
        _, base_pins, _ = base.instances[key]
        for pin in ('D', 'RESET_B', 'SET_B'):
            if pin not in pins or pin not in base_pins:
                continue
            own = support(new, library, pins[pin], EXACT_INPUTS)
            if own is not None and not own & added_keys:
                continue
            if own is None:
                deep = support(new, library, pins[pin], 4 * EXACT_INPUTS)
                if deep is not None and not deep & added_keys:
                    continue
            suspects[(key, pin)] = own
            if (key, pin) in changed:
                continue
            theirs = support(base, library, base_pins[pin], EXACT_INPUTS) if own is not None else None
            if theirs is None or len(own | theirs) > EXACT_INPUTS:
                changed.append((key, pin))
                continue
            inputs = own | theirs
            if Exact(new, library, inputs).net(pins[pin]) != Exact(base, library, inputs).net(base_pins[pin]):
                changed.append((key, pin))
    report.append(f'registers added {len(added)}, changed {len(set(k for k, _ in changed))}, removed {len(removed)}')
    if removed:
        report += ['removed register ' + key for key in removed]

    # Other sinks that must not change: macro inputs, clock-gate enables, outputs
    other = 0
    for key, (master, pins, _) in new.instances.items():
        kind = library.kinds.get(master, 'macro')
        if kind not in ('macro', 'gate'):
            continue
        if key not in base.instances:
            report.append(f'new {kind} {key}')
            other += 1
            continue
        base_pins = base.instances[key][1]
        for pin, net in pins.items():
            if (kind == 'gate' and library.directions[master].get(pin) == 'input' and pin != 'CLK') or \
                    (kind == 'macro' and not pin.startswith(('A_DOUT', 'B_DOUT', 'A_CLK', 'B_CLK'))):
                if pin not in base_pins or new_values.net(net) != base_values.net(base_pins[pin]):
                    report.append(f'changed input {key}/{pin}')
                    other += 1
    for port in sorted(new.outputs):
        if port.startswith('scan_out'):
            continue
        if new_values.net(port) != base_values.net(port):
            report.append(f'changed output {port}')
            other += 1

    # Cone copies
    edits = []
    mapped = {}
    counts = {'copied': 0, 'matched': 0, 'inverted': 0, 'boundary': 0, 'rejected': 0, 'exact': 0, 'moved': 0}

    def map_net(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in mapped:
                stack.pop()
                continue
            driver = new.driver.get(net)
            master = new.instances[driver[0]][0] if driver else None
            kind = library.kinds.get(master, 'macro') if driver else 'port'
            if net in new.inputs:
                mapped[net] = ('base', [odb_name(new.tokens.get(net, net))])
                counts['boundary'] += 1
            elif kind == 'flop':
                instance, pin = driver
                if instance in base_flops:
                    base_net = base.instances[instance][1].get(pin)
                    if base_net is None:
                        sys.exit(f'cones: {instance}/{pin} has no net in the routed netlist')
                    mapped[net] = ('base', [odb_name(base.tokens[base_net])])
                    counts['boundary'] += 1
                else:
                    mapped[net] = ('new', f'{args.prefix}_q{len(mapped)}')
            elif kind == 'macro' and driver:
                instance, pin = driver
                base_net = base.instances[instance][1].get(pin)
                mapped[net] = ('base', [odb_name(base.tokens[base_net])])
                counts['boundary'] += 1
            elif kind != 'logic':
                sys.exit(f'cones: {net} is driven by {kind} {driver[0] if driver else None}')
            else:
                value = new_values.net(net)
                instance, pin = driver
                _, pins, _ = new.instances[instance]
                inputs = [pins[p] for p, d in library.directions[master].items() if d == 'input' and p in pins]
                check = new_check.net(net)
                same = [item for item in table.get(value, []) if base_check.net(item) == check] \
                    if matchable(value) else []
                opposite = [item for item in table.get(~value & mask, []) if base_check.net(item) == (~check & mask)] \
                    if matchable(value) else []
                # Small supports are compared over every pattern
                own = support(new, library, net, EXACT_INPUTS) if same or opposite else None
                if own is not None:
                    kept_same = []
                    kept_opposite = []
                    for item, polarity in [(item, 0) for item in same] + [(item, 1) for item in opposite]:
                        theirs = support(base, library, item, EXACT_INPUTS)
                        if theirs is None or len(own | theirs) > EXACT_INPUTS:
                            continue
                        together = own | theirs
                        left = Exact(new, library, together).net(net)
                        right = Exact(base, library, together).net(item)
                        full = (1 << (1 << len(together))) - 1
                        if left == (right if polarity == 0 else ~right & full):
                            (kept_same if polarity == 0 else kept_opposite).append(item)
                    counts['exact'] += 1
                    same, opposite = kept_same, kept_opposite
                if matchable(value) and len(same) + len(opposite) < len(table.get(value, [])) + len(table.get(~value & mask, [])):
                    counts['rejected'] += 1
                if same:
                    mapped[net] = ('base', [odb_name(base.tokens[item]) for item in same])
                    counts['matched'] += 1
                elif opposite:
                    source = [odb_name(base.tokens[item]) for item in opposite]
                    name = f'{args.prefix}_n{len(mapped)}'
                    mapped[net] = ('new', name)
                    edits.append(('cell', f'{args.prefix}_inv{len(edits)}', 'sg13g2_inv_1',
                                  [('A', 'base', source), ('Y', 'new', name)]))
                    counts['inverted'] += 1
                elif not inputs:
                    # A constant gets a tie cell of its own at every use
                    stack.pop()
                    continue
                else:
                    missing = [item for item in inputs if item not in mapped and not tie(item)]
                    if missing:
                        stack.extend(missing)
                        continue
                    name = f'{args.prefix}_n{len(mapped)}'
                    mapped[net] = ('new', name)
                    connections = [(p, *use(pins[p])) for p, d in library.directions[master].items()
                                   if d == 'input' and p in pins]
                    connections.append((pin, 'new', name))
                    edits.append(('cell', f'{args.prefix}_g{len(edits)}', master, connections))
                    counts['copied'] += 1
            stack.pop()
        return mapped[start]

    def tie(net):
        driver = new.driver.get(net)
        if not driver:
            return False
        master = new.instances[driver[0]][0]
        return library.kinds.get(master) == 'logic' and not any(
            d == 'input' for d in library.directions[master].values())

    def use(net):
        if not tie(net):
            return map_net(net)
        instance, pin = new.driver[net]
        name = f'{args.prefix}_n{len(mapped)}_{len(edits)}'
        edits.append(('cell', f'{args.prefix}_tie{len(edits)}', new.instances[instance][0], [(pin, 'new', name)]))
        counts['copied'] += 1
        return ('new', name)

    def constant(net):
        return net in ("1'b0", "1'b1", "1'h0", "1'h1")

    # New registers: inputs, and the clock they share with existing ones
    clock_groups = {}
    for key, (master, pins, _) in flops.items():
        if 'CLK' in pins:
            clock_groups.setdefault(pins['CLK'], []).append(key)
    for key in added:
        master, pins, _ = flops[key]
        connections = []
        for pin, direction in library.directions[master].items():
            if pin not in pins or pin == 'CLK':
                continue
            net = pins[pin]
            if direction == 'output':
                if net not in mapped:
                    mapped[net] = ('new', f'{args.prefix}_q{len(mapped)}')
                connections.append((pin, *mapped[net]))
            elif constant(net):
                connections.append((pin, 'const', net[-1]))
            else:
                connections.append((pin, *use(net)))
        siblings = [item for item in clock_groups.get(pins['CLK'], []) if item in base_flops]
        if not siblings:
            sys.exit(f'cones: new register {key} has no existing register on its clock')
        edits.append(('register', odb_name(flops[key][2]), master, connections))
        edits.append(('clock', odb_name(flops[key][2]), [odb_name(flops[item][2]) for item in siblings]))

    # Departures
    # With the new registers held at their reset value 0, the changed design
    # equals the routed one almost everywhere. A changed net whose value there
    # equals a routed net is that net departing: the routed net's loads move
    # to a copy of the changed net, and everything behind them follows without
    # a copied gate. This keeps a mux inserted ahead of a wide fan-out to the
    # mux alone. The earliest departures are taken first, and the result is
    # simulated against the changed netlist; a register that still differs
    # gets its cone copied as before.
    zero_values = Signatures(new, library, args.patterns, args.seed, held=added)
    zero_check = Signatures(new, library, args.patterns, args.seed + 1, held=added)

    def source(netlist, net):
        while True:
            driver = netlist.driver.get(net)
            if driver is None or not netlist.instances[driver[0]][0].startswith('sg13g2_buf_'):
                return net
            net = netlist.instances[driver[0]][1]['A']

    def matched(net):
        value = new_values.net(net)
        return matchable(value) and any(base_check.net(item) == new_check.net(net) for item in table.get(value, []))

    depths = {}

    def depth(net):
        stack = [net]
        while stack:
            item = stack[-1]
            if item in depths:
                stack.pop()
                continue
            driver = base.driver.get(item)
            if driver is None or library.kinds.get(base.instances[driver[0]][0]) != 'logic':
                depths[item] = 0
                stack.pop()
                continue
            master, pins, _ = base.instances[driver[0]]
            inputs = [pins[p] for p, d in library.directions[master].items() if d == 'input' and p in pins]
            missing = [item for item in inputs if item not in depths]
            if missing:
                stack.extend(missing)
                continue
            depths[item] = 1 + max([depths[item] for item in inputs] + [0])
            stack.pop()
        return depths[net]

    candidates = []
    seen = set()
    stack = [flops[key][1][pin] for key, pin in changed if not constant(flops[key][1][pin])]
    while stack:
        net = stack.pop()
        if net in seen or constant(net) or net in new.inputs:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or library.kinds.get(new.instances[driver[0]][0]) != 'logic' or matched(net):
            continue
        value = zero_values.net(net)
        if matchable(value):
            for item in table.get(value, []):
                if base_check.net(item) == zero_check.net(net):
                    origin = source(base, item)
                    candidates.append((depth(origin), origin, net))
                    break
        master, pins, _ = new.instances[driver[0]]
        stack.extend(pins[p] for p, d in library.directions[master].items() if d == 'input' and p in pins)

    # A departure behind a taken one is expected to follow it and is not
    # taken. The check below finds any that does not.
    taken = {}
    covered = set()
    for _, origin, net in sorted(candidates):
        if origin in covered or origin in taken:
            continue
        taken[origin] = net
        work = [origin]
        while work:
            item = work.pop()
            covered.add(item)
            for instance, _ in base.loads.get(item, []):
                if library.kinds.get(base.instances[instance][0]) == 'logic':
                    for output in [n for p, n in base.instances[instance][1].items()
                                   if library.directions[base.instances[instance][0]].get(p) == 'output']:
                        if output not in covered:
                            work.append(output)

    for origin, net in taken.items():
        replacement = use(net)
        for instance, pin in base.loads.get(origin, []):
            master = base.instances[instance][0]
            if pin in ('SCD', 'SCE') or master not in library.cells:
                continue
            edits.append(('connect', odb_name(base.instances[instance][2]), [(pin, *replacement)]))
            counts['moved'] += 1

    # Check by simulation of the edited routed netlist
    def edited_netlist():
        edited = Netlist.__new__(Netlist)
        edited.inputs = base.inputs
        edited.outputs = base.outputs
        edited.instances = dict(base.instances)
        edited.driver = dict(base.driver)
        edited.tokens = base.tokens
        by_name = {odb_name(item[2]): key for key, item in base.instances.items()}

        def key_of(kind, names):
            if kind == 'const':
                return "1'b" + names
            name = names[0] if isinstance(names, list) else names
            return name.replace('\\[', '[').replace('\\]', ']')

        for edit in edits:
            if edit[0] in ('cell', 'register'):
                _, name, master, connections = edit
                key = key_of('new', name)
                pins = {pin: key_of(kind, names) for pin, kind, names in connections}
                edited.instances[key] = (master, pins, name)
                for pin, net in pins.items():
                    if library.directions[master].get(pin) == 'output':
                        edited.driver[net] = (key, pin)
            elif edit[0] == 'connect':
                _, name, connections = edit
                key = by_name[name]
                master, pins, token = edited.instances[key]
                pins = dict(pins)
                for pin, kind, names in connections:
                    pins[pin] = key_of(kind, names)
                edited.instances[key] = (master, pins, token)
        return edited

    def differing():
        edited = edited_netlist()
        result = []
        for seed, reference in ((args.seed, new_values), (args.seed + 1, new_check)):
            values = Signatures(edited, library, args.patterns, seed)
            for key, pin in changed:
                if (key, pin) not in result and values.net(edited.instances[key][1][pin]) != reference.net(flops[key][1][pin]):
                    result.append((key, pin))
        for (key, pin), own in suspects.items():
            if (key, pin) in result or own is None:
                continue
            theirs = support(edited, library, edited.instances[key][1][pin], EXACT_INPUTS)
            if theirs is None or len(own | theirs) > EXACT_INPUTS:
                result.append((key, pin))
                continue
            inputs = own | theirs
            if Exact(edited, library, inputs).net(edited.instances[key][1][pin]) != \
                    Exact(new, library, inputs).net(flops[key][1][pin]):
                result.append((key, pin))
        return result

    fallback = differing()
    kept = len(changed) - len(fallback)
    for key, pin in fallback:
        net = flops[key][1][pin]
        if constant(net):
            edits.append(('connect', odb_name(flops[key][2]), [(pin, 'const', net[-1])]))
        else:
            edits.append(('connect', odb_name(flops[key][2]), [(pin, *use(net))]))
    left = differing()
    if left:
        sys.exit('cones: registers still differ after their cones were copied: '
                 + ' '.join(key for key, _ in left[:10]))
    # The new registers' outputs reach only cones copied above, or nothing
    report.append('copied gates {copied}, matched nets {matched}, inverters {inverted}, boundary nets {boundary}'
                  .format(**counts))
    report.append('departures {} (routed nets whose loads move to a new net), loads moved {}, registers left on '
                  'their routed input {}, registers copied after the check {}'
                  .format(len(taken), counts['moved'], kept, len(fallback)))
    report.append(f'other changes {other}')
    report.append(f"matches rejected by the second patterns {counts['rejected']}, nets compared over all patterns {counts['exact']}")
    for key, pin in changed:
        report.append(f'changed register {key} pin {pin}')
    for key in added:
        report.append(f'added register {key}')

    def pins_text(connections):
        items = []
        for pin, kind, net in connections:
            names = net if isinstance(net, list) else [net]
            items.append('{%s %s {%s}}' % (pin, kind, ' '.join('{%s}' % name for name in names)))
        return ' '.join(items)

    if args.json:
        with open(args.json, 'w') as handle:
            json.dump({'edits': edits, 'added': [odb_name(flops[key][2]) for key in added]}, handle, indent=1)

    with open(args.edits, 'w') as handle:
        handle.write('# Generated by eco/cones.py from the routed and the changed netlist\n')
        for edit in edits:
            kind = edit[0]
            if kind == 'cell':
                _, name, master, connections = edit
                pins = pins_text(connections)
                handle.write('cell {%s} %s {%s}\n' % (name, master, pins))
            elif kind == 'register':
                _, name, master, connections = edit
                pins = pins_text(connections)
                handle.write('register {%s} %s {%s}\n' % (name, master, pins))
            elif kind == 'clock':
                _, name, siblings = edit
                handle.write('clock {%s} {%s}\n' % (name, ' '.join('{%s}' % item for item in siblings)))
            elif kind == 'connect':
                _, name, connections = edit
                pins = pins_text(connections)
                handle.write('connect {%s} {%s}\n' % (name, pins))
    report.append('')
    report.append('Nets of the changed netlist and where they come from')
    for net, (kind, names) in sorted(mapped.items()):
        names = names if isinstance(names, list) else [names]
        report.append(f'{net} {kind} {" ".join(names)}')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:3] + report[-len(added) - len(changed) - 2:][:2]))
    if other:
        sys.exit('cones: sinks other than registers changed; see ' + args.report)


if __name__ == '__main__':
    main()
