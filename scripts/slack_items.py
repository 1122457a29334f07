#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys

ITEM = re.compile(r'^(-?[\d.eE+-]+) ns \(at least [^)]*\), (.*)$')
ITEMS = ('setup/', 'hold/')
OUTPUT_ITEMS = ('output_setup/', 'output_hold/')
CLOCK_ITEMS = ('pulse_width/', 'min_period/')


class CheckError(Exception):
    pass


def report_items(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise CheckError(f'{path}: {error}')
    checks = report.get('checks')
    if not isinstance(checks, dict) or 'slack' not in checks:
        raise CheckError(f'{path}: no slack check')
    items = {}
    for item in checks['slack'].get('items', []):
        match = ITEM.match(item.get('text', ''))
        if not match:
            raise CheckError(f'{path}: cannot read slack item {item.get("name")}: {item.get("text")!r}')
        items[item['name']] = (float(match.group(1)), match.group(2))
    if not items:
        raise CheckError(f'{path}: the slack check has no items')
    return items


def read_bars(path):
    bars = {}
    with open(path) as source:
        rows = [line for line in source if not line.startswith('#')]
    for row in csv.DictReader(rows):
        try:
            bars[row['item']] = float(row['slack_ns'])
        except (KeyError, ValueError):
            raise CheckError(f'{path}: cannot read row {row}')
    if not bars:
        raise CheckError(f'{path}: no items')
    return bars


def extract(args):
    items = report_items(args.report)
    with open(args.out, 'w', newline='') as out:
        out.write(f'# slack items of {args.run}, written by scripts/slack_items.py from its report\n')
        writer = csv.writer(out)
        writer.writerow(['item', 'slack_ns', 'path'])
        for name, (slack, where) in items.items():
            writer.writerow([name, f'{slack:g}', where])
    print(f'{len(items)} items written to {args.out}')
    return 0


# Each setup and hold item must be no worse than the best of the bars
# given for it. Paths to output ports, pulse widths and minimum periods have
# items of their own, which take only the bars of the files given for every
# item.
def compare(args):
    items = report_items(args.report)
    bar_sets = [(read_bars(path), ITEMS) for path in args.bars]
    bar_sets += [(read_bars(path), ITEMS + OUTPUT_ITEMS + CLOCK_ITEMS) for path in args.every_item]
    failures = 0
    compared = 0
    for name in sorted({name for bars, _ in bar_sets for name in bars}):
        kinds = [bars[name] for bars, prefixes in bar_sets if name in bars and name.startswith(prefixes)]
        if not kinds:
            continue
        compared += 1
        if name not in items:
            print(f'FAIL {name}: not in {args.report}')
            failures += 1
            continue
        bar = max(kinds)
        slack = items[name][0]
        verdict = 'PASS' if slack >= bar else 'FAIL'
        failures += verdict == 'FAIL'
        print(f'{verdict} {name}: {slack * 1000:.2f} ps against {bar * 1000:.2f} ps ({(slack - bar) * 1000:+.2f} ps)')
    if not compared:
        raise CheckError('no item to compare')
    print(f'{failures} of {compared} items are worse than their bar' if failures else f'all {compared} items are at or above their bars')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Sign-off's worst-slack items against earlier runs'")
    commands = parser.add_subparsers(dest='command', required=True)
    extract_parser = commands.add_parser('extract')
    extract_parser.add_argument('report')
    extract_parser.add_argument('--run', required=True)
    extract_parser.add_argument('--out', required=True)
    compare_parser = commands.add_parser('compare')
    compare_parser.add_argument('report')
    compare_parser.add_argument('--bars', action='append', default=[], help='bars for the setup and hold items')
    compare_parser.add_argument('--every-item', action='append', default=[], help='bars for the output items too')
    args = parser.parse_args()
    try:
        return extract(args) if args.command == 'extract' else compare(args)
    except CheckError as error:
        print(f'FAIL {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
