#!/usr/bin/env python3
"""Reference netlist of the ECO for sign-off's equivalence: the patched RTL,
synthesized as an ECO's revised netlist is, so that what the patch leaves
alone keeps the structure of release 2.0's implementation.

Both syntheses run release 2.0's script with the same kept hierarchy and
write each kept unit as a module (tethys_demux_units.v). A unit instance is
taken from release 2.0 when the top instantiates it with the same parameters
in both source folders and its module's text, with the text of every module
below it, is byte for byte the same; the top and every other unit come from
the synthesis of the patched copy. The choice is made from the sources alone,
and the build stops if a unit taken from release 2.0 differs (--take forces
one, to see that check fail).

Synthesis keeps each unit's module but lets constants and shared buffers
pass its borders: a module may have made-up ports (_portN_), and lose input
bits that are constant and output bits that are unread or equal to another.
So release 2.0's module cannot simply replace the patched one. Each of its
port bits is bound by what its net carries in release 2.0's top: a port bit
of the RTL, of some unit instance or of the top, a tie, or such a bit behind
buffers and inverters. The patched top's net at the same point takes the
port bit, through an added inverter where the parity is odd. An output bit
that the patched top reads but release 2.0's module lacks is found the other
way round, from the bits that read it. Anything that cannot be bound stops
the build. The binding is no proof; sign-off's equiv of the routed ECO
netlist against the reference, and the project's unit proofs (eco/eco.mk,
eco-equivalence), are.

The result is one flat module, named as synthesis names a flat netlist
(instance path, a dot, the name inside). Before it is written, every cell is
held against the same-named cell of the flat netlist of the synthesis that
its unit came from: the same kind, the same nets inside the unit, and no
cell of that unit missing.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'scan'))
import cell_models  # noqa: E402

MODULE = re.compile(r'^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule', re.M | re.S)
DECLARATION = re.compile(r'^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', re.M)
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\\\S+\s|[A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][01]")
MADE_UP = re.compile(r'^_port\d+_$')
PLAIN = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')
BUFFERS = re.compile(r'^sg13g2_buf_\d+$')
INVERTERS = re.compile(r'^sg13g2_inv_\d+$')
TIES = {'sg13g2_tielo': ('L_LO', 0), 'sg13g2_tiehi': ('L_HI', 1)}
INVERTER = ('sg13g2_inv_1', 'A', 'Y')


class Module:
    """A module of a synthesized netlist, bit by bit."""

    def __init__(self, name, header, body):
        self.name = name
        self.order = [port.strip().lstrip('\\').strip() for port in header.replace('\n', ' ').split(',')]
        self.widths = {}
        self.directions = {}
        for kind, _, msb, lsb, names in DECLARATION.findall(body):
            for port in names.split(','):
                port = port.strip().lstrip('\\').strip()
                if kind == 'wire':
                    if msb:
                        raise SystemExit(f'reference: bus wire {port} in {name} is not read')
                    continue
                self.directions[port] = kind
                self.widths[port] = (int(msb), int(lsb)) if msb else None
        self.cells = []
        for kind, instance, body_text in INSTANCE.findall(body):
            if kind in ('input', 'output', 'inout', 'wire', 'module'):
                continue
            pins = {pin.strip().lstrip('\\'): self.bits(expression)
                    for pin, expression in CONNECTION.findall(body_text)}
            self.cells.append((kind, instance.strip().lstrip('\\').strip(), pins))

    def port_bits(self, port):
        width = self.widths[port]
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f'{port}[{index}]' for index in range(msb, lsb + step, step)]

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith('{'):
            expression = expression[1:-1]
        result = []
        for token in TOKEN.findall(expression):
            if "'" in token:
                result.append('#' + token[-1])
            elif token.startswith('\\'):
                result.append(token[1:])
            elif token in self.widths and self.widths[token] is not None:
                result.extend(self.port_bits(token))
            else:
                result.append(token)
        return result

    def direction(self, key):
        return self.directions.get(key) or self.directions[re.sub(r'\[\d+\]$', '', key)]

    def port_keys(self):
        """Every port bit with its direction, in the header's order."""
        keys = []
        for port in self.order:
            keys.extend((bit, self.directions[port]) for bit in self.port_bits(port))
        return keys


def read_netlist(path):
    text = open(path).read()
    modules = {name: Module(name, header, body) for name, header, body in MODULE.findall(text)}
    if not modules:
        raise SystemExit(f'reference: no module in {path}')
    return modules


class Top:
    """The top of a hierarchical netlist: its nets, their drivers and readers,
    and the connection of every unit instance, port bit by port bit."""

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.top = modules[top]
        self.units = {}       # instance -> module name
        self.connection = {}  # instance -> {port bit: net}
        self.drivers = {}     # net -> (kind, instance, pin)
        self.readers = {}     # net -> [(kind, instance, pin)]
        for key, direction in self.top.port_keys():
            if direction == 'input':
                self.drivers[key] = ('port', '', key)
            else:
                self.readers.setdefault(key, []).append(('port', '', key))
        for kind, instance, pins in self.top.cells:
            if kind in modules:
                module = modules[kind]
                self.units[instance] = kind
                bits = {}
                for pin, nets in pins.items():
                    keys = module.port_bits(pin)
                    if len(keys) != len(nets):
                        raise SystemExit(f'reference: {instance}.{pin} has {len(nets)} bits, its port {len(keys)}')
                    bits.update(zip(keys, nets))
                self.connection[instance] = bits
                for key, net in bits.items():
                    self.connect(net, module.direction(key) == 'output', ('unit', instance, key))
            else:
                pin_directions = directions.get(kind)
                if pin_directions is None:
                    raise SystemExit(f'reference: cell {kind} of {instance} is not in the libraries')
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        pin_name = pin if len(nets) == 1 else f'{pin}[{len(nets) - 1 - index}]'
                        self.connect(net, pin_directions.get(pin) == 'output', ('cell', instance, pin_name))
        self.cells = {instance: (kind, pins) for kind, instance, pins in self.top.cells if kind not in modules}

    def connect(self, net, drives, point):
        if net.startswith('#'):
            return
        if drives:
            if net in self.drivers:
                raise SystemExit(f'reference: net {net} has two drivers')
            self.drivers[net] = point
        else:
            self.readers.setdefault(net, []).append(point)

    def component(self, net):
        """Nets joined to net by buffers and inverters, with their parity."""
        seen = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            parity = seen[current]
            steps = []
            driver = self.drivers.get(current)
            if driver and driver[0] == 'cell':
                kind, pins = self.cells[driver[1]]
                if BUFFERS.match(kind) or INVERTERS.match(kind):
                    steps.append((pins['A'][0], parity ^ bool(INVERTERS.match(kind))))
            for reader in self.readers.get(current, []):
                if reader[0] == 'cell':
                    kind, pins = self.cells[reader[1]]
                    if BUFFERS.match(kind) or INVERTERS.match(kind):
                        output = pins['Y' if INVERTERS.match(kind) else 'X'][0]
                        steps.append((output, parity ^ bool(INVERTERS.match(kind))))
            for other, other_parity in steps:
                if other not in seen:
                    seen[other] = other_parity
                    queue.append(other)
        return seen

    def points(self, net):
        """What a net of the top carries, as named points with a parity:
        ('tie', value), ('port', bit) or ('unit', instance, port bit), the
        driver's side first."""
        found = []
        for other, parity in sorted(self.component(net).items(), key=lambda item: (item[1], item[0])):
            driver = self.drivers.get(other)
            if driver and driver[0] == 'cell' and self.cells[driver[1]][0] in TIES:
                found.append((0, ('tie', TIES[self.cells[driver[1]][0]][1]), parity))
            if driver and driver[0] in ('port', 'unit') and not MADE_UP.match(driver[2].split('[')[0]):
                found.append((1, driver if driver[0] == 'unit' else ('port', driver[2]), parity))
            for reader in self.readers.get(other, []):
                if reader[0] == 'unit' and not MADE_UP.match(reader[2].split('[')[0]):
                    found.append((2, reader, parity))
                if reader[0] == 'port':
                    found.append((2, ('port', reader[2]), parity))
        return [(point, parity) for _, point, parity in sorted(found, key=lambda item: item[0])]


# Sources

SOURCE_MODULE = re.compile(r'^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)\b.*?^\s*endmodule\b', re.M | re.S)


def read_sources(folder):
    modules = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith(('.v', '.sv')):
            for match in SOURCE_MODULE.finditer(open(os.path.join(folder, name)).read()):
                modules[match.group(1)] = match.group(0)
    return modules


def below(sources, name):
    """A module and every module that it instantiates, down to the leaves."""
    found = {name}
    queue = [name]
    while queue:
        for other in re.findall(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(|[A-Za-z_\\])', sources[queue.pop()], re.M):
            if other in sources and other not in found:
                found.add(other)
                queue.append(other)
    return found


def instantiation(sources, top, instance):
    """The parameters given to every instance of this name in the top's
    source (generate loops repeat a name), with the declarations of the
    top's parameters that they name."""
    text = sources[top]
    matches = list(re.finditer(r'^\s*[A-Za-z_][A-Za-z0-9_]*\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*'
                               + re.escape(instance) + r'\s*\(', text, re.M))
    if not matches:
        raise SystemExit(f'reference: instance {instance} not found in the source of {top}')
    parameters = [match.group(1) or '' for match in matches]
    named = set(re.findall(r'\(\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)', ' '.join(parameters)))
    declarations = [line.strip() for line in text.splitlines()
                    if re.search(r'\b(parameter|localparam)\b', line)
                    and any(re.search(r'\b' + name + r'\s*=', line) for name in named)]
    return parameters, declarations


def source_instance(instance):
    """g_record[3].u_macro -> u_macro (generate loops name their instances
    by the block's label in the netlist)."""
    return instance.split('.')[-1]


def choose(base_sources, new_sources, top, new_top, base_top, forced):
    """Units taken from release 2.0, with the reason for every unit."""
    taken = {}
    reasons = {}
    for instance, module in sorted(new_top.units.items()):
        unit = re.sub(r'(\$\d+|__\w+)$', '', module)
        if unit not in new_sources or unit not in base_sources:
            raise SystemExit(f'reference: unit {unit} of {instance} has no source')
        names = below(new_sources, unit) | below(base_sources, unit)
        changed = sorted(name for name in names if base_sources.get(name) != new_sources.get(name))
        parameters = (instantiation(base_sources, top, source_instance(instance))
                      != instantiation(new_sources, top, source_instance(instance)))
        if instance not in base_top.units:
            reasons[instance] = (unit, 'patched', 'not in release 2.0')
        elif changed:
            reasons[instance] = (unit, 'patched', 'source changed: ' + ' '.join(changed))
        elif parameters:
            reasons[instance] = (unit, 'patched', 'parameters changed')
        else:
            taken[instance] = base_top.units[instance]
            reasons[instance] = (unit, 'release 2.0', 'source the same: ' + ' '.join(sorted(names)))
    for instance in forced:
        if instance not in new_top.units or instance not in base_top.units:
            raise SystemExit(f'reference: --take {instance}: no such unit instance')
        taken[instance] = base_top.units[instance]
    # Whatever chose them, no unit that the patch changes is taken from
    # release 2.0
    for instance in sorted(taken):
        unit = re.sub(r'(\$\d+|__\w+)$', '', taken[instance])
        names = below(new_sources, unit) | below(base_sources, unit)
        changed = sorted(name for name in names if base_sources.get(name) != new_sources.get(name))
        if changed or (instantiation(base_sources, top, source_instance(instance))
                       != instantiation(new_sources, top, source_instance(instance))):
            raise SystemExit(f'reference: {instance} would be taken from release 2.0, but the patch changes '
                             f'{" ".join(changed) or "its parameters"}')
    return taken, reasons


# Binding and the flat netlist

def describe(point):
    if point[0] == 'tie':
        return f'tie {point[1]}'
    if point[0] == 'port':
        return f'port {point[1]}'
    return f'{point[1]}.{point[2]}'


class Reference:
    def __init__(self, base_top, new_top):
        self.base = base_top
        self.new = new_top
        self.binding = {}  # taken instance -> {port bit: net}
        self.alias = {}    # net of the patched top -> net that drives it
        self.added = []    # (kind, instance, pins)
        self.notes = []

    def point_net(self, point, taken):
        """The reference's net at a named point other than a tie, or None."""
        if point[0] == 'port':
            return point[1] if point[1] in self.new.drivers or point[1] in self.new.readers else None
        _, instance, key = point
        if instance in taken:
            return self.binding[instance].get(key)
        return self.new.connection.get(instance, {}).get(key)

    def tie(self, value):
        name = f'eco_reference_tie{value}'
        if not any(cell[1] == name + '_cell' for cell in self.added):
            kind = 'sg13g2_tiehi' if value else 'sg13g2_tielo'
            pin = 'L_HI' if value else 'L_LO'
            self.added.append((kind, name + '_cell', {pin: [name]}))
        return name

    def inverted(self, net):
        name = f'eco_reference_not_{net}'
        if not any(cell[1] == name + '_cell' for cell in self.added):
            self.added.append((INVERTER[0], name + '_cell', {INVERTER[1]: [net], INVERTER[2]: [name]}))
        return name

    def resolve(self, points, taken, exclude, forbidden=()):
        """The first named point that the reference has, as (net, point,
        parity); a tie comes with its value and parity 0."""
        for point, parity in points:
            if point in exclude:
                continue
            if point[0] == 'tie':
                return self.tie(point[1] ^ parity), ('tie', point[1] ^ parity), 0
            net = self.point_net(point, taken)
            if net is None or self.net(net) in forbidden:
                continue
            return net, point, parity
        return None, None, None

    def bind(self, taken, modules):
        # Outputs first: a taken module drives the patched top's net of the
        # same port bit; an output that the patched top does not connect gets
        # a net of its own
        for instance, module in sorted(taken.items()):
            bits = {}
            for key, direction in modules[module].port_keys():
                if direction == 'output':
                    bits[key] = self.new.connection[instance].get(key, f'{instance}.{key}')
            self.binding[instance] = bits
        # Patched nets whose driver was a port bit that release 2.0's module
        # lacks: found from what reads them
        for instance, module in sorted(taken.items()):
            outputs = {key for key, direction in modules[module].port_keys() if direction == 'output'}
            new_module = self.new.modules[self.new.units[instance]]
            for key, direction in new_module.port_keys():
                if direction != 'output' or key in outputs:
                    continue
                net = self.new.connection[instance].get(key)
                if net is None or not self.new.readers.get(net):
                    continue
                found = None
                for point, parity in self.new.points(net):
                    if point[0] != 'unit' or point[1] == instance:
                        continue
                    base_net = self.base.connection.get(point[1], {}).get(point[2])
                    if base_net is None or self.base.drivers.get(base_net) == point:
                        continue
                    target, via, base_parity = self.resolve(self.base.points(base_net), taken, {point},
                                                            forbidden={net})
                    if target is not None:
                        found = (target, parity ^ base_parity, point, via)
                        break
                if found is None:
                    raise SystemExit(f'reference: {instance}.{key}, which the patched top reads, '
                                     f'has no counterpart in release 2.0\'s module')
                target, parity, point, via = found
                self.alias[net] = self.inverted(target) if parity else target
                self.notes.append(f'{instance}.{key} (absent from release 2.0\'s module): read at '
                                  f'{describe(point)}, which release 2.0 feeds from {describe(via)}'
                                  + (' inverted' if parity else ''))
        # Inputs: the patched top's net of the same port bit, or what
        # release 2.0's top feeds the bit with
        for instance, module in sorted(taken.items()):
            for key, direction in modules[module].port_keys():
                if direction != 'input':
                    continue
                if not MADE_UP.match(key) and key in self.new.connection[instance]:
                    self.binding[instance][key] = self.new.connection[instance][key]
                    continue
                base_net = self.base.connection[instance][key]
                net, point, parity = self.resolve(self.base.points(base_net), taken, {('unit', instance, key)})
                if net is None:
                    raise SystemExit(f'reference: input {instance}.{key} of release 2.0\'s module cannot be bound')
                self.binding[instance][key] = self.inverted(net) if parity else net
                self.notes.append(f'{instance}.{key}: {describe(point)}' + (' inverted' if parity else ''))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def flat_cells(self, taken, base_modules):
        """Every cell of the reference, named as in a flat netlist."""
        cells = []
        for kind, instance, pins in self.new.top.cells:
            if kind in self.new.modules:
                if instance in taken:
                    module = base_modules[taken[instance]]
                    bound = self.binding[instance]
                else:
                    module = self.new.modules[kind]
                    bound = self.new.connection[instance]
                for inner_kind, inner, inner_pins in module.cells:
                    if inner_kind in base_modules or inner_kind in self.new.modules:
                        raise SystemExit(f'reference: {instance} holds a kept module {inner_kind}')
                    cells.append((inner_kind, f'{instance}.{inner}', {
                        pin: [self.net(bound[bit]) if bit in bound else
                              (bit if bit.startswith('#') else f'{instance}.{bit}') for bit in nets]
                        for pin, nets in inner_pins.items()}))
            else:
                cells.append((kind, instance, {pin: [self.net(bit) for bit in nets] for pin, nets in pins.items()}))
        cells.extend(self.added)
        return cells


def compare_flat(cells, taken, units, flats, border):
    """Each cell of the reference against the same-named cell of the flat
    netlist that its unit came from (release 2.0's for the units taken from
    it, the patched copy's for the rest): the same kind and, inside the unit,
    the same nets; and every cell of that unit in the flat netlist is there.
    Returns the faults."""
    prefixes = sorted(units, key=len, reverse=True)

    def unit_of(cell_name):
        return next((unit for unit in prefixes if cell_name.startswith(unit + '.')), '')

    faults = []
    seen = {'base': set(), 'new': set()}
    for kind, cell_name, pins in cells:
        if cell_name.startswith('eco_reference_'):
            continue
        unit = unit_of(cell_name)
        origin = 'base' if unit in taken else 'new'
        source = flats[origin].get(cell_name)
        if source is None:
            faults.append(f'{cell_name} is not in the {origin} flat netlist')
            continue
        seen[origin].add(cell_name)
        if source[0] != kind:
            faults.append(f'{cell_name} is {kind}, {source[0]} in the {origin} flat netlist')
            continue
        for pin, bits in pins.items():
            for bit, source_bit in zip(bits, source[1].get(pin, [])):
                if unit and bit.startswith(unit + '.') and bit not in border and bit != source_bit:
                    faults.append(f'{cell_name}.{pin} on {bit}, on {source_bit} in the {origin} flat netlist')
    for origin, flat in flats.items():
        for cell_name in flat:
            unit = unit_of(cell_name)
            if (unit in taken) == (origin == 'base') and cell_name not in seen[origin]:
                faults.append(f'{cell_name} of the {origin} flat netlist is missing')
    return faults


def name(text):
    return text if PLAIN.match(text) else f'\\{text} '


def bit_name(text, top_ports):
    if text.startswith('#'):
        return f"1'b{text[1]}"
    match = re.match(r'^(.*)\[(\d+)\]$', text)
    if match and match.group(1) in top_ports:
        return text
    return name(text)


def write(path, top, cells, directions, generator):
    top_ports = {port for port in top.order if top.widths[port] is not None}
    declared = set(key for key, _ in top.port_keys())
    nets = []
    for _, _, pins in cells:
        for bits in pins.values():
            for bit in bits:
                if bit not in declared and not bit.startswith('#'):
                    declared.add(bit)
                    nets.append(bit)
    drivers = {}
    for kind, instance, pins in cells:
        for pin, bits in pins.items():
            if directions[kind].get(pin) == 'output':
                for bit in bits:
                    if bit in drivers:
                        raise SystemExit(f'reference: net {bit} driven by {drivers[bit]} and {instance}')
                    drivers[bit] = instance
    for key, direction in top.port_keys():
        if direction == 'input':
            drivers[key] = 'port'
    undriven = sorted({bit for kind, instance, pins in cells for pin, bits in pins.items()
                       if directions[kind].get(pin) != 'output' for bit in bits
                       if not bit.startswith('#') and bit not in drivers})
    undriven += [key for key, direction in top.port_keys() if direction == 'output' and key not in drivers]
    if undriven:
        raise SystemExit(f'reference: {len(undriven)} nets read but not driven, such as {", ".join(undriven[:5])}')
    with open(path, 'w') as out:
        out.write(f'/* generated by {generator}: the ECO\'s reference for equivalence; do not edit */\n')
        out.write(f'module {top.name}({", ".join(top.order)});\n')
        for port in top.order:
            width = top.widths[port]
            out.write(f'  {top.directions[port]} {f"[{width[0]}:{width[1]}] " if width else ""}{port};\n')
        for net in nets:
            out.write(f'  wire {name(net)};\n')
        for kind, instance, pins in cells:
            connections = []
            for pin, bits in pins.items():
                parts = [bit_name(bit, top_ports) for bit in bits]
                connections.append(f'    .{pin}({parts[0] if len(parts) == 1 else "{ " + ", ".join(parts) + " }"})')
            out.write(f'  {kind} {name(instance)} (\n' + ',\n'.join(connections) + '\n  );\n')
        out.write('endmodule\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True, help="release 2.0's synthesis, each kept unit a module")
    parser.add_argument('--new', required=True, help="the patched copy's synthesis, each kept unit a module")
    parser.add_argument('--base-rtl', required=True, help="release 2.0's RTL folder")
    parser.add_argument('--new-rtl', required=True, help="the patched copy's RTL folder")
    parser.add_argument('--top', default='tethys_demux')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--base-flat', required=True, help="release 2.0's flat synthesized netlist")
    parser.add_argument('--new-flat', required=True, help="the patched copy's flat synthesized netlist")
    parser.add_argument('--take', action='append', default=[], help='take this unit instance from release 2.0 '
                        'whatever its source (for the check that must then fail)')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = {}
    for path in args.liberty:
        for cell, model in cell_models.read_library(path).items():
            directions[cell] = {pin[1][0]: pin[2].get('direction') for pin in model[3] if pin[0] in ('pin', 'bus')}
    base_modules = read_netlist(args.base)
    new_modules = read_netlist(args.new)
    base_top = Top(base_modules, args.top, directions)
    new_top = Top(new_modules, args.top, directions)
    base_sources = read_sources(args.base_rtl)
    new_sources = read_sources(args.new_rtl)

    taken, reasons = choose(base_sources, new_sources, args.top, new_top, base_top, args.take)
    reference = Reference(base_top, new_top)
    reference.bind(taken, base_modules)
    cells = reference.flat_cells(taken, base_modules)
    for kind, *_ in cells:
        directions.setdefault(kind, {})
    flats = {}
    for origin, path in (('base', args.base_flat), ('new', args.new_flat)):
        flat = read_netlist(path)[args.top]
        flats[origin] = {cell_name: (kind, pins) for kind, cell_name, pins in flat.cells}
    border = {net for bits in reference.binding.values() for net in bits.values()}
    faults = compare_flat(cells, taken, new_top.units, flats, border)
    if faults:
        for fault in faults[:20]:
            print(f'reference: {fault}')
        raise SystemExit(f'reference: {len(faults)} cells differ from the syntheses they come from')
    write(args.out, new_modules[args.top], cells, directions, os.path.basename(__file__))

    with open(args.report, 'w') as report:
        report.write('# unit instance, unit, taken from, why\n')
        for instance, (unit, origin, why) in sorted(reasons.items()):
            report.write(f'{instance}\t{unit}\t{origin}\t{why}\n')
        report.write('# port bits of release 2.0\'s modules bound other than by their own name\n')
        for note in reference.notes:
            report.write(f'bound\t{note}\n')
        report.write(f'# cells {len(cells)}, added {len(reference.added)}\n')
    print(f'reference: {len(taken)} unit instances from release 2.0 '
          f'({", ".join(sorted(set(re.sub(r"[$].*", "", m) for m in taken.values())))}), '
          f'{len(new_top.units) - len(taken)} synthesized from the patched copy, '
          f'{len(reference.notes)} port bits bound through release 2.0\'s top, {len(reference.added)} cells added')


if __name__ == '__main__':
    main()
