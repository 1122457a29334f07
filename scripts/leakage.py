#!/usr/bin/env python3

import argparse
import math
import os
import sys
import traceback
from collections import Counter, defaultdict

from vt_mix import CELL_NAME, FLAVORS, MACRO, PHYSICAL

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DIR = os.path.join(PROJECT_DIR, 'build', 'flow', 'final', 'leakage')
CORNERS = [('slow', 'SS'), ('typical', 'TT'), ('fast', 'FF')]

# Setup slack bands at SS in ps, each up to but not including its bound
BANDS = [(30.0, '<30'), (50.0, '30-50'), (100.0, '50-100'), (math.inf, '>=100')]
UNTIMED = 'untimed'


class CheckError(Exception):
    pass


def number(text, path, line_number, what):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f'{path} line {line_number}: {what} {text!r} is not a number')
    if not math.isfinite(value):
        raise CheckError(f'{path} line {line_number}: {what} {text!r} is not finite')
    return value


def read_corner(path, with_slack):
    """Read one corner's table into {instance: (group, flavor, master, leakage, slack)}."""
    width = 4 if with_slack else 3
    instances = {}
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != width:
                raise CheckError(f'{path} line {line_number}: {len(fields)} fields, {width} expected')
            name, master, leakage = fields[:3]
            if not name or name in instances:
                raise CheckError(f'{path} line {line_number}: instance {name!r} empty or repeated')

            cell = CELL_NAME.match(master)
            if MACRO.match(master):
                group, flavor = 'macro', None
            elif cell and PHYSICAL.match(cell.group(1)):
                group, flavor = 'physical', cell.group(2)
            elif cell:
                group, flavor = 'logic', cell.group(2)
            else:
                raise CheckError(f'{path} line {line_number}: unknown master {master}')

            if leakage == 'none':
                if group != 'physical':
                    raise CheckError(f'{path} line {line_number}: {master} has no Liberty cell')
                leakage = None
            else:
                leakage = number(leakage, path, line_number, 'leakage')

            slack = None
            if with_slack:
                slack = fields[3]
                if slack == 'none' and leakage is None:
                    slack = None
                elif slack != UNTIMED:
                    slack = number(slack, path, line_number, 'slack')
            instances[name] = (group, flavor, master, leakage, slack)
    if not instances:
        raise CheckError(f'{path}: no instances')
    return instances


def check_same_instances(tables):
    first_corner, first = tables[0]
    for corner, table in tables[1:]:
        for name in first.keys() - table.keys():
            raise CheckError(f'instance {name} of the {first_corner} table is missing from the {corner} table')
        for name in table.keys() - first.keys():
            raise CheckError(f'instance {name} of the {corner} table is missing from the {first_corner} table')
        for name, row in table.items():
            if row[2] != first[name][2]:
                raise CheckError(f'instance {name} is {first[name][2]} at {first_corner} and {row[2]} at {corner}')


def band(slack):
    if slack == UNTIMED:
        return UNTIMED
    for bound, label in BANDS:
        if slack < bound:
            return label
    raise CheckError(f'slack {slack} in no band')


def microwatts(watts):
    return f'{watts * 1e6:10.2f}'


def main():
    parser = argparse.ArgumentParser(description='Leakage by threshold flavour and cell counts by setup slack band')
    parser.add_argument('folder', nargs='?', default=DEFAULT_DIR,
                        help='leakage folder of one stage, with slow.tsv, typical.tsv and fast.tsv')
    arguments = parser.parse_args()

    try:
        tables = []
        for corner, _ in CORNERS:
            path = os.path.join(arguments.folder, f'{corner}.tsv')
            tables.append((corner, read_corner(path, corner == 'slow')))
        check_same_instances(tables)
    except (CheckError, OSError) as error:
        print(f'Leakage cannot run: {error}')
        return 2

    # LEAKAGE BY GROUP
    groups = [(f'{name} logic', 'logic', suffix) for suffix, name in FLAVORS]
    groups.append(('logic total', 'logic', None))
    groups += [(f'{name} tap and fill', 'physical', suffix) for suffix, name in FLAVORS]
    groups.append(('SRAM macros', 'macro', None))
    groups.append(('block total', None, None))
    cells = Counter()
    unmodelled = Counter()
    leakage = defaultdict(float)
    for corner, table in tables:
        for group, flavor, _, watts, _ in table.values():
            for key in {(group, flavor), (group, None), (None, None)}:
                if corner == 'slow':
                    cells[key] += 1
                    if watts is None:
                        unmodelled[key] += 1
                leakage[(corner, *key)] += watts or 0.0

    print(f'Leakage of {arguments.folder}, uW')
    print(f'{"group":<22} {"cells":>8} {"no model":>8}' + ''.join(f' {label:>10}' for _, label in CORNERS))
    for title, group, flavor in groups:
        key = (group, flavor)
        row = f'{title:<22} {cells[key]:>8} {unmodelled[key]:>8}'
        row += ''.join(' ' + microwatts(leakage[(corner, *key)]) for corner, _ in CORNERS)
        print(row)

    # SLACK BANDS AT SS
    labels = [label for _, label in BANDS] + [UNTIMED]
    counts = Counter()
    worst = {}
    for group, flavor, _, _, slack in tables[0][1].values():
        if group != 'logic':
            continue
        for key in (flavor, None):
            counts[(key, band(slack))] += 1
            if slack != UNTIMED and (key not in worst or slack < worst[key]):
                worst[key] = slack

    print()
    print('Logic cells by worst setup slack of their outputs at SS, ps')
    print(f'{"flavour":<8}' + ''.join(f' {label:>8}' for label in labels) + f' {"total":>8} {"worst":>8}')
    for suffix, name in FLAVORS + [(None, 'total')]:
        row = f'{name:<8}' + ''.join(f' {counts[(suffix, label)]:>8}' for label in labels)
        row += f' {sum(counts[(suffix, label)] for label in labels):>8}'
        row += f' {worst[suffix]:>8.1f}' if suffix in worst else f' {"-":>8}'
        print(row)
    return 0


if __name__ == '__main__':
    # A check that crashes cannot run, and must not pass for a plain failure
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
