#!/usr/bin/env python3
"""Write the design description of a speed grade.

The 140 MHz grade is design.json with the core clock's period and target set
to the grade's period; everything else is kept. Sign-off's bench runs and its
power run take the clock's period from this file.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True, help='design.json of the specification grade')
    parser.add_argument('--clock', required=True, help='clock port whose period changes')
    parser.add_argument('--period-ns', required=True, type=float)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design['clocks'] if clock['port'] == args.clock]
    if len(clocks) != 1:
        sys.exit('design_grade: %d clocks named %s in %s' % (len(clocks), args.clock, args.design))
    clocks[0]['period_ns'] = args.period_ns
    clocks[0]['target_ns'] = args.period_ns
    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')


if __name__ == '__main__':
    main()
