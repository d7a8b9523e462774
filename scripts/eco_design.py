#!/usr/bin/env python3
"""Design file of a patched copy of the sources, with its paths taken from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True, help="the copy's design file")
    parser.add_argument('--root', required=True, help='folder of the copy, from the project root')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        copied = os.path.join(args.root, path)
        if not os.path.exists(copied):
            raise SystemExit(f'{copied}: not in the copy')
        return copied

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    design['model'] = moved(design['model'])
    bench = design['bench']
    bench['files'] = [moved(path) for path in bench['files']]
    bench['inc'] = [moved(path) for path in bench['inc']]
    bench['data'] = [moved(path) for path in bench['data']]

    # The bench runs from the project root, so it is sent to the copy's cases.
    cases = moved('tests/cases')
    bench['plusargs'] = [f'{args} +cases={cases}' for args in bench['plusargs']]
    with open(args.out, 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')


if __name__ == '__main__':
    main()
