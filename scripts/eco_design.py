#!/usr/bin/env python3

import argparse
import json
import os
import sys


def replace_rtl(value, rtl_copy, missing):
    if isinstance(value, dict):
        return {key: replace_rtl(item, rtl_copy, missing) for key, item in value.items()}
    if isinstance(value, list):
        return [replace_rtl(item, rtl_copy, missing) for item in value]
    if isinstance(value, str) and value.startswith('rtl/'):
        path = os.path.join(rtl_copy, value[len('rtl/'):])
        if not os.path.isfile(path):
            missing.append(path)
        return path
    return value


def main():
    parser = argparse.ArgumentParser(description='Design description with its RTL taken from a patched copy.')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--rtl', required=True, help='the patched copy of rtl/, as a path from the project root')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    missing = []
    patched = replace_rtl(design, arguments.rtl, missing)
    if missing:
        for path in missing:
            print(f'FAIL {path} is not in the patched copy', file=sys.stderr)
        return 1

    with open(arguments.out, 'w') as target:
        json.dump(patched, target, indent=2)
        target.write('\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
