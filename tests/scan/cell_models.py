#!/usr/bin/env python3
"""Verilog models of the standard cells that a netlist uses, from Liberty."""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*\'\[\]]+|[(){}:;,]', re.S)


def parse_groups(text):
    """Nested Liberty groups as (kind, arguments, attributes, children)."""
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == '}':
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ':':
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
                attributes[name] = value.strip('"')
            elif tokens[position] == '(':
                position += 1
                values = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == '{':
                    position += 1
                    children.append(group(name, values))
                else:
                    if tokens[position] == ';':
                        position += 1
                    attributes.setdefault(name, values)
            else:
                position += 1
        return (kind, arguments, attributes, children)

    return group('root', [])


class Expression:
    """Liberty boolean function to a fully bracketed Verilog expression."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
        self.position = 0

    def convert(self):
        result = self.disjunction()
        if self.position != len(self.tokens):
            raise ValueError('trailing text in function')
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ('+', '|'):
            self.position += 1
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == '^':
            self.position += 1
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def conjunction(self):
        terms = [self.factor()]
        # Liberty also writes a product as two terms side by side
        while self.peek() not in (None, '+', '|', '^', ')'):
            if self.peek() in ('*', '&'):
                self.position += 1
            terms.append(self.factor())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def factor(self):
        token = self.peek()
        if token is None:
            raise ValueError('function ends early')
        self.position += 1
        if token == '!':
            result = '(~' + self.factor() + ')'
        elif token == '(':
            result = self.disjunction()
            if self.peek() != ')':
                raise ValueError('unbalanced brackets in function')
            self.position += 1
        elif token in ('0', '1'):
            result = "1'b" + token
        elif re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise ValueError('unexpected %r in function' % token)
        while self.peek() == "'":
            self.position += 1
            result = '(~' + result + ')'
        return result


def verilog(function):
    return Expression(function).convert()


def edge(function, what):
    match = re.fullmatch(r'\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*', function)
    if not match:
        raise ValueError('%s %r is not a single pin' % (what, function))
    return ('negedge ' if match.group(1) else 'posedge ') + match.group(2)


def cell_model(cell):
    _, (name,), attributes, children = cell
    pins = [child for child in children if child[0] == 'pin']
    for bus in (child for child in children if child[0] in ('bus', 'bundle')):
        raise ValueError('bus pins are not supported (%s)' % bus[1][0])
    inputs = [pin[1][0] for pin in pins if pin[2].get('direction') == 'input']
    outputs = [pin for pin in pins if pin[2].get('direction') == 'output']
    states = [child for child in children if child[0] in ('ff', 'latch', 'statetable')]
    for pin in outputs:
        if 'three_state' in pin[2]:
            raise ValueError('three-state output %s' % pin[1][0])

    lines = ['module %s (%s);' % (name, ', '.join([pin[1][0] for pin in outputs] + inputs))]
    lines += ['    input %s;' % pin for pin in inputs]
    lines += ['    output %s;' % pin[1][0] for pin in outputs]

    for state in states:
        kind, names, rules, _ = state
        if kind == 'statetable':
            raise ValueError('state table needs a hand-written model')
        true_name, false_name = (names + [None])[:2]
        lines.append('    reg %s;' % true_name)
        if false_name:
            lines.append('    wire %s = ~%s;' % (false_name, true_name))
        clear = rules.get('clear')
        preset = rules.get('preset')
        if kind == 'ff':
            events = [edge(rules['clocked_on'], 'clocked_on')]
            events += [edge(rule, 'clear/preset') for rule in (clear, preset) if rule]
            lines.append('    always @(%s)' % ' or '.join(events))
            assign = '<='
            update = '%s <= %s;' % (true_name, verilog(rules['next_state']))
        else:
            lines.append('    always @*')
            assign = '='
            update = 'if (%s) %s = %s;' % (verilog(rules['enable']), true_name, verilog(rules['data_in']))
        branches = []
        if clear:
            branches.append('if (%s) %s %s 1\'b0;' % (verilog(clear), true_name, assign))
        if preset:
            branches.append('if (%s) %s %s 1\'b1;' % (verilog(preset), true_name, assign))
        branches.append(update)
        lines.append('        ' + '\n        else '.join(branches))

    for pin in outputs:
        function = pin[2].get('function')
        if function is None:
            raise ValueError('output %s has no function' % pin[1][0])
        lines.append('    assign %s = %s;' % (pin[1][0], verilog(function)))
    lines.append('endmodule')
    return '\n'.join(lines)


def read_library(path):
    """Cells of a Liberty file by name."""
    with open(path) as handle:
        root = parse_groups(handle.read())
    cells = {}
    for group in root[3]:
        if group[0] == 'library':
            cells.update((cell[1][0], cell) for cell in group[3] if cell[0] == 'cell')
    if not cells:
        raise ValueError('no cells in %s' % path)
    return cells


def pin_directions(cell):
    return {pin[1][0]: pin[2].get('direction') for pin in cell[3] if pin[0] == 'pin'}


NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[(){}.,;:\[\]]|\S")


def read_netlist(path):
    """Ports and cell instances of a flat structural Verilog netlist.

    Escaped names lose their backslash, so an instance name reads as in the
    layout database with its brackets unescaped.
    """
    with open(path) as handle:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', handle.read(), flags=re.S)
    tokens = [token[1:] if token.startswith('\\') else token for token in NETLIST_TOKEN.findall(text)]
    ports = {}
    instances = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == 'endmodule':
            break
        end = tokens.index(';', position)
        statement = tokens[position:end]
        position = end + 1
        if token in ('input', 'output', 'inout'):
            names = [name for name in statement[1:] if name not in (',',)]
            if names and names[0] == '[':
                msb, lsb = int(names[1]), int(names[3])
                for name in names[5:]:
                    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                        ports['%s[%d]' % (name, bit)] = token
            else:
                for name in names:
                    ports[name] = token
        elif token in ('module', 'wire', 'assign', 'reg', 'supply0', 'supply1') or len(statement) < 3:
            continue
        elif statement[2] == '(':
            connections = {}
            index = 3
            while index < len(statement):
                if statement[index] == '.':
                    pin = statement[index + 1]
                    depth = 0
                    value = []
                    index += 2
                    while True:
                        part = statement[index]
                        depth += part == '('
                        depth -= part == ')'
                        index += 1
                        if depth == 0:
                            break
                        if not (depth == 1 and part == '('):
                            value.append(part)
                    connections[pin] = ' '.join(value)
                else:
                    index += 1
            instances.append((token, statement[1], connections))
    return ports, instances


def used_cells(netlists):
    used = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*(\w+)\s+\\?\S+\s*\(', line)
                if match:
                    used.add(match.group(1))
    return used


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--model', action='append', default=[],
                        help='hand-written models; their cells are not generated')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    try:
        cells = read_library(options.liberty)
    except (OSError, ValueError) as error:
        sys.exit('cell_models: %s' % error)

    skip = defined_modules(options.model)
    wanted = sorted(name for name in used_cells(options.netlist) & set(cells) if name not in skip)
    models = []
    for name in wanted:
        try:
            models.append(cell_model(cells[name]))
        except (ValueError, KeyError) as error:
            sys.exit('cell_models: %s: %s' % (name, error))

    with open(options.out, 'w') as handle:
        handle.write('// Generated from %s\n' % options.liberty)
        handle.write('/* verilator lint_off UNUSEDSIGNAL */\n')
        # Dumps then hold the netlist's own nets and no cell internals
        handle.write('/* verilator tracing_off */\n')
        handle.write('\n\n'.join(models) + '\n')
    print('cell_models: %d cells written to %s' % (len(models), options.out))


if __name__ == '__main__':
    main()
