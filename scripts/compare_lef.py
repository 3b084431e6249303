#!/usr/bin/env python3
"""Compare a block's LEF with an earlier release's: outline, pins and their shapes.

The outline, the set of pins and each pin's direction, use and port shapes
must be the same, or the script exits 1. Antenna figures and obstructions
follow the layout inside the block, so their changes are listed but pass.
"""

import argparse
import sys


def read_lef(path):
    macro = {'size': None, 'pins': {}, 'obstructions': 0}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                macro['pins'][pin] = {'direction': None, 'use': None, 'shapes': [], 'antenna': []}
                section = 'pin'
            elif words[0] == 'END' and len(words) > 1 and pin and words[1] == pin:
                pin = None
                section = None
            elif words[0] == 'OBS':
                section = 'obs'
            elif words[0] == 'END' and len(words) == 1 and section == 'obs':
                section = None
            elif section == 'obs' and words[0] == 'RECT':
                macro['obstructions'] += 1
            elif section == 'pin':
                if words[0] == 'DIRECTION':
                    macro['pins'][pin]['direction'] = words[1]
                elif words[0] == 'USE':
                    macro['pins'][pin]['use'] = words[1]
                elif words[0] == 'LAYER':
                    layer = words[1]
                elif words[0] == 'RECT':
                    box = tuple(round(float(value), 3) for value in words[1:5])
                    macro['pins'][pin]['shapes'].append((layer, box))
                elif words[0].startswith('ANTENNA'):
                    macro['pins'][pin]['antenna'].append(' '.join(words).rstrip(' ;'))
    if macro['size'] is None or not macro['pins']:
        raise SystemExit('compare_lef: no macro outline or pins in ' + path)
    return macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help="the earlier release's LEF")
    parser.add_argument('--after', required=True, help='the new LEF')
    args = parser.parse_args()

    before = read_lef(args.before)
    after = read_lef(args.after)
    differences = []

    if before['size'] != after['size']:
        differences.append('outline %.2f by %.2f um, before %.2f by %.2f um' % (after['size'] + before['size']))
    for name in sorted(set(before['pins']) - set(after['pins'])):
        differences.append('pin %s removed' % name)
    for name in sorted(set(after['pins']) - set(before['pins'])):
        differences.append('pin %s added' % name)

    antenna_changed = 0
    for name in sorted(set(before['pins']) & set(after['pins'])):
        old = before['pins'][name]
        new = after['pins'][name]
        for key in ('direction', 'use'):
            if old[key] != new[key]:
                differences.append('pin %s %s %s, before %s' % (name, key, new[key], old[key]))
        if sorted(old['shapes']) != sorted(new['shapes']):
            differences.append('pin %s shapes %s, before %s' % (name, sorted(new['shapes']), sorted(old['shapes'])))
        if old['antenna'] != new['antenna']:
            antenna_changed += 1

    print('outline: %.2f by %.2f um, before %.2f by %.2f um' % (after['size'] + before['size']))
    print('pins: %d, before %d' % (len(after['pins']), len(before['pins'])))
    print('antenna figures changed on %d pins (they follow the routes inside the block)' % antenna_changed)
    print('obstruction rectangles: %d, before %d' % (after['obstructions'], before['obstructions']))
    for difference in differences:
        print('DIFFERS ' + difference)
    if differences:
        print('compare_lef: %d differences in outline or pins' % len(differences))
        sys.exit(1)
    print('compare_lef: outline and pins the same')


if __name__ == '__main__':
    main()
