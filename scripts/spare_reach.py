#!/usr/bin/env python3
"""Reach of the spare cells: how far a metal-only fix can carry a signal.

A fix that uses a spare r um away adds about r of wire to the net that feeds
the spare and r to the spare's own output. Each leg costs its driver the
slope of its delay table over the load range of such a wire, on the worse of
its rising and falling arcs, plus the wire's own RC. The reach is the largest
r whose added delay stays within the budget, for the weakest output among the
spares, fed by the given driver.
"""

import argparse
import re


def cell_body(library, name):
    found = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(name), library)
    if not found:
        raise SystemExit('spare_reach: no cell %s in the library' % name)
    following = re.search(r'\n\s*cell\s*\(', library[found.end():])
    return library[found.end():found.end() + following.start() if following else len(library)]


def worst_slope(library, name, slew, load_low, load_high):
    """Largest delay per load, in ps/fF, over the cell's output arcs."""
    table = re.compile(r'(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;'
                       r'\s*index_2\s*\(\s*"([^"]*)"\s*\)\s*;\s*values\s*\(([^;]*)\)\s*;')
    slopes = []
    for match in table.finditer(cell_body(library, name)):
        slews = [float(value) for value in match.group(2).split(',')]
        loads = [float(value) for value in match.group(3).split(',')]
        rows = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]*)"', match.group(4))]
        row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - slew))]
        low = min(range(len(loads)), key=lambda index: abs(loads[index] - load_low))
        high = min(range(len(loads)), key=lambda index: abs(loads[index] - load_high))
        slopes.append((row[high] - row[low]) / (loads[high] - loads[low]))
    if not slopes:
        raise SystemExit('spare_reach: no delay tables for %s' % name)
    return max(slopes)


def spare_masters(config):
    text = open(config).read()
    found = re.search(r'set spare_masters \{([^}]*)\}', text)
    if not found:
        raise SystemExit('spare_reach: no spare_masters in ' + config)
    words = found.group(1).split()
    return [words[index] for index in range(0, len(words), 2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True, help='slow-corner standard-cell Liberty')
    parser.add_argument('--config', default='flow/config.tcl')
    parser.add_argument('--driver', default='sg13g2_nand2_1', help='the cell that feeds a spare')
    parser.add_argument('--budget-ns', type=float, default=0.5)
    parser.add_argument('--cap-ff-per-um', type=float, default=0.194, help="sign-off's slow corner")
    parser.add_argument('--res-ohm-per-um', type=float, default=2.07)
    parser.add_argument('--slew-ns', type=float, default=0.174, help='input edge of the tables')
    args = parser.parse_args()

    library = open(args.liberty).read()
    load_low, load_high = 0.0234, 0.0648
    driver = worst_slope(library, args.driver, args.slew_ns, load_low, load_high)
    print('driver %-18s %5.2f ps/fF' % (args.driver, driver))
    weakest = None
    for name in spare_masters(args.config):
        slope = worst_slope(library, name, args.slew_ns, load_low, load_high)
        print('spare  %-18s %5.2f ps/fF' % (name, slope))
        if weakest is None or slope > weakest[1]:
            weakest = (name, slope)

    # Added delay in ps at r um: both legs through their drivers, and the RC
    # of two wires of r um each (0.38 for a distributed line)
    per_um = (driver + weakest[1]) * args.cap_ff_per_um
    rc_per_um2 = 2 * 0.38 * args.res_ohm_per_um * args.cap_ff_per_um * 1e-3
    budget = args.budget_ns * 1000
    reach = (-per_um + (per_um ** 2 + 4 * rc_per_um2 * budget) ** 0.5) / (2 * rc_per_um2)
    print('weakest spare %s, %.2f ps/um through both drivers, wire RC %.5f ps/um2' % (weakest[0], per_um, rc_per_um2))
    print('reach %.0f um for %.0f ps (drivers %.0f ps, wires %.0f ps), load %.0f fF a leg' % (
        reach, budget, per_um * reach, rc_per_um2 * reach ** 2, args.cap_ff_per_um * reach))


if __name__ == '__main__':
    main()
