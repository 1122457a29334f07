#!/usr/bin/env python3

import argparse
import os
import re
import sys
import traceback
from collections import Counter

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_BUILD = os.path.join(PROJECT_DIR, 'build', 'flow')
STAGES = ['final', 'detail_place', 'global_place']

# The specification's bars, as shares of counted cells
MAX_SLVT_PCT = 32.0
MIN_RVT_PCT = 35.0

CELL_NAME = re.compile(r'^(\w+)_ASAP7_75t_(R|L|SL)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|FILLERxp5|DECAP)')
MACRO = re.compile(r'^fakeram')
FLAVORS = [('R', 'RVT'), ('L', 'LVT'), ('SL', 'SLVT')]


class CheckError(Exception):
    pass


def default_input():
    for stage in STAGES:
        path = os.path.join(FLOW_BUILD, stage, 'bluebottle_pucch.def')
        if os.path.exists(path):
            return path
    return os.path.join(FLOW_BUILD, 'synth', 'bluebottle_pucch.v')


def def_masters(path):
    with open(path) as source:
        text = source.read()
    header = re.search(r'^COMPONENTS (\d+) ;(.*?)^END COMPONENTS', text, re.MULTILINE | re.DOTALL)
    if not header:
        raise CheckError(f'{path}: no COMPONENTS section')
    masters = []
    for statement in header.group(2).split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 3:
            raise CheckError(f'{path}: cannot read component {" ".join(words[:4])}')
        masters.append(words[2])
    if len(masters) != int(header.group(1)):
        raise CheckError(f'{path}: {len(masters)} components read, {header.group(1)} declared')
    return masters


def netlist_masters(path):
    with open(path) as source:
        text = source.read()
    start = re.search(r'^\s*module\s+\w+[^;]*;', text, re.MULTILINE)
    end = re.search(r'^\s*endmodule\b', text, re.MULTILINE)
    if not start or not end or end.start() < start.end():
        raise CheckError(f'{path}: no complete module')
    masters = []
    for statement in text[start.end():end.start()].split(';'):
        words = statement.split()
        if not words or words[0] in ('input', 'output', 'inout', 'wire', 'assign', 'supply0', 'supply1'):
            continue
        if len(words) < 2 or '(' not in statement:
            raise CheckError(f'{path}: cannot read statement {" ".join(words[:4])}')
        masters.append(words[0])
    return masters


def count(masters):
    """Count cells by flavour, leaving out physical cells and macros."""
    flavors = Counter()
    left_out = Counter()
    for master in masters:
        if MACRO.match(master):
            left_out['macros'] += 1
            continue
        match = CELL_NAME.match(master)
        if not match:
            raise CheckError(f'unknown master {master}')
        if PHYSICAL.match(match.group(1)):
            left_out['fill, tap and decap'] += 1
            continue
        flavors[match.group(2)] += 1
    return flavors, left_out


def main():
    parser = argparse.ArgumentParser(description='Cell count by threshold flavour against the Vt bars')
    parser.add_argument('input', nargs='?', default=default_input(), help='DEF or Verilog netlist')
    parser.add_argument('--max-slvt', type=float, default=MAX_SLVT_PCT)
    parser.add_argument('--min-rvt', type=float, default=MIN_RVT_PCT)
    arguments = parser.parse_args()

    try:
        if arguments.input.endswith('.def'):
            masters = def_masters(arguments.input)
        else:
            masters = netlist_masters(arguments.input)
        flavors, left_out = count(masters)
    except (CheckError, OSError) as error:
        print(f'Vt mix cannot run: {error}')
        return 2
    total = sum(flavors.values())
    if total == 0:
        print(f'Vt mix cannot run: no standard cells in {arguments.input}')
        return 2

    print(f'Vt mix of {arguments.input}')
    print(f'{"flavour":<8} {"cells":>8} {"share":>7}')
    for suffix, name in FLAVORS:
        print(f'{name:<8} {flavors[suffix]:>8} {100 * flavors[suffix] / total:>6.1f}%')
    print(f'{"total":<8} {total:>8}')
    for group, cells in sorted(left_out.items()):
        print(f'left out: {group}, {cells} cells')

    slvt = 100 * flavors['SL'] / total
    rvt = 100 * flavors['R'] / total
    failed = False
    if slvt > arguments.max_slvt:
        print(f'FAIL SLVT {slvt:.1f}% above {arguments.max_slvt:g}%')
        failed = True
    if rvt < arguments.min_rvt:
        print(f'FAIL RVT {rvt:.1f}% below {arguments.min_rvt:g}%')
        failed = True
    print(f'Vt mix: {"fail" if failed else "pass"}')
    return 1 if failed else 0


if __name__ == '__main__':
    # A check that crashes cannot run, and must not pass for a plain failure
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
