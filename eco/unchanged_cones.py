#!/usr/bin/env python3
"""Registers whose input cones the ECO left exactly as release 2.0 had them.

For each register named, the fan-in cone of its inputs, back to registers,
ports and macros, must hold the same instances, of the same cells, on the
same nets in the routed netlists before and after the change, and the patch
must not touch the RTL file of the unit that holds it. Such a register
keeps release 2.0's proofs: sign-off's equiv of that layout against its
synthesis, and the equivalence of that synthesis with the RTL.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'scan'))
import cones  # noqa: E402


# Scan pins, which the ECO's stitching may move and which the proofs hold off
SCAN_PINS = ('SCD', 'SCE')


def cone(netlist, library, key):
    """The instances of a register's input cone with their cells and nets."""
    master, pins, _ = netlist.instances[key]
    functional = {pin: net for pin, net in pins.items()
                  if library.directions.get(master, {}).get(pin) == 'input' and pin not in SCAN_PINS}
    found = {}
    stack = list(functional.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        cell, cell_pins, _ = netlist.instances[instance]
        if library.kinds.get(cell) != 'logic':
            # A register or macro at the cone's edge counts by its cell; its
            # own cone is another point
            found[instance] = (cell, ())
            continue
        found[instance] = (cell, tuple(sorted(cell_pins.items())))
        stack.extend(n for p, n in cell_pins.items() if library.directions[cell].get(p) == 'input')
    found[key] = (master, tuple(sorted(functional.items())))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--before', required=True, help="release 2.0's routed netlist")
    parser.add_argument('--after', required=True, help="the ECO's routed netlist")
    parser.add_argument('--points', required=True, help="sign-off's equiv points.txt")
    parser.add_argument('--patch', required=True)
    args = parser.parse_args()

    library = cones.Library(args.liberty)
    before = cones.Netlist(args.before, library)
    after = cones.Netlist(args.after, library)
    patched = set(re.findall(r'^\+\+\+ b/(\S+)', open(args.patch).read(), re.M))

    # Every line of points.txt must be an undecided register
    registers = []
    for line in open(args.points):
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r'undecided registers (\S+)', line)
        if not match:
            sys.exit(f'unchanged_cones: unread line in {args.points}: {line}')
        registers.append(match.group(1))
    if not registers:
        sys.exit(f'unchanged_cones: {args.points} names no register')

    failed = 0
    for name in registers:
        keys = [key for key in after.instances if key == name or key.startswith(name + '$')]
        if len(keys) != 1:
            print(f'FAIL {name}: {len(keys)} registers of that name in the ECO netlist')
            failed += 1
            continue
        key = keys[0]
        unit = name.split('.')[0]
        source = 'rtl/tethys_' + unit[2:] + '.v' if unit.startswith('u_') else None
        if source is None or source in patched:
            print(f'FAIL {name}: the patch changes {source or "its unit"}')
            failed += 1
            continue
        if key not in before.instances:
            print(f'FAIL {name}: not in the netlist of release 2.0')
            failed += 1
            continue
        old = cone(before, library, key)
        new = cone(after, library, key)
        if old != new:
            moved = sorted(set(old.items()) ^ set(new.items()))
            print(f'FAIL {name}: {len(moved)} cone entries differ, first {moved[0][0]}')
            failed += 1
            continue
        print(f'PASS {name}: {len(new)} cells of its cone as in release 2.0, {source} unpatched')
    if failed:
        sys.exit(f'unchanged_cones: {failed} of {len(registers)} registers changed')
    print(f'unchanged_cones: all {len(registers)} registers keep release 2.0\'s cones')


if __name__ == '__main__':
    main()
