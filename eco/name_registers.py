#!/usr/bin/env python3
"""Copy of the patched RTL's synthesized netlist in which the registers that
the ECO put on spare flops carry the spares' names, so that sign-off's equiv
can pair them with the routed netlist by name."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--edits', required=True, help='spares.edits of eco/spares.py')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = {}
    for line in open(args.edits):
        match = re.match(r'^register \{([^}]*)\} \{([^}]*)\}', line)
        if match:
            spare, register = match.groups()
            names['\\' + register.replace('\\[', '[').replace('\\]', ']')] = spare
    if not names:
        raise SystemExit(f'name_registers: no register in {args.edits}')
    text = open(args.netlist).read()
    for register, spare in names.items():
        text, count = re.subn(r'(^\s*sg13g2_\w+\s+)' + re.escape(register) + r'(\s+\()',
                              lambda match: match.group(1) + spare + match.group(2), text, flags=re.M)
        if count != 1:
            raise SystemExit(f'name_registers: {register} found {count} times in {args.netlist}')
    open(args.out, 'w').write(text)
    print(f'name_registers: {len(names)} registers take their spares\' names')


if __name__ == '__main__':
    main()
