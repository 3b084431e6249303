#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project root.

The flow and its constraints are release 1.1's and keep their paths.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--source', required=True, help='patched design.json')
    parser.add_argument('--root', required=True, help='folder of the patched copy, from the project root')
    parser.add_argument('--spec', required=True, help='specification, from the project root')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    prefix = args.root.rstrip('/') + '/'
    design['files'] = [prefix + path for path in design['files']]
    design['inc'] = [prefix + path for path in design['inc']]
    bench = design['bench']
    for key in ('files', 'inc', 'data'):
        bench[key] = [prefix + path for path in bench[key]]
    design['spec'] = args.spec
    design['model'] = prefix + design['model']
    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')


if __name__ == '__main__':
    main()
