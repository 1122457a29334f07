#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.MULTILINE)
LEAKAGE = re.compile(r'leakage_power\s*\(\s*\)\s*\{([^}]*)\}')
VALUE = re.compile(r'value\s*:\s*"?([-+\d.eE]+)"?\s*;')
WHEN = re.compile(r'when\s*:\s*"([^"]*)"')
CELL_LEAKAGE = re.compile(r'cell_leakage_power\s*:\s*"?([-+\d.eE]+)"?\s*;')
UNIT = re.compile(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?')
TABLE = re.compile(r'(cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)', re.DOTALL)
UNIT_TO_PW = {'pW': 1.0, 'nW': 1e3, 'uW': 1e6, 'mW': 1e9}


class LibertyError(Exception):
    pass


def read_library(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as source:
        text = source.read()
    unit = UNIT.search(text)
    if not unit:
        raise LibertyError(f'{path}: no leakage_power_unit')
    scale = UNIT_TO_PW[unit.group(1)]
    starts = list(CELL.finditer(text))
    cells = {}
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        cells[start.group(1)] = (cell_leakage(path, start.group(1), body) * scale, nominal_delay(body))
    return cells


# The group without a state condition is the cell's mean over its states.
# Where a cell has none, its states are taken as equally likely.
def cell_leakage(path, name, body):
    plain = 0.0
    plain_found = False
    by_state = {}
    for group in LEAKAGE.finditer(body):
        value = VALUE.search(group.group(1))
        if not value:
            raise LibertyError(f'{path}: {name}: leakage group without a value')
        when = WHEN.search(group.group(1))
        if when:
            by_state[when.group(1)] = by_state.get(when.group(1), 0.0) + float(value.group(1))
        else:
            plain += float(value.group(1))
            plain_found = True
    if plain_found:
        return plain
    if by_state:
        return sum(by_state.values()) / len(by_state)
    total = CELL_LEAKAGE.search(body)
    if total:
        return float(total.group(1))
    raise LibertyError(f'{path}: {name}: no leakage')


# Delay at the middle of the first arc's tables, rise and fall averaged
def nominal_delay(body):
    delays = []
    for table in TABLE.finditer(body):
        rows = [row for row in re.findall(r'"([^"]*)"', table.group(2))]
        if not rows:
            continue
        row = [float(word) for word in rows[len(rows) // 2].split(',')]
        delays.append(row[len(row) // 2])
        if len(delays) == 2:
            break
    return sum(delays) / len(delays) if delays else None


def main():
    parser = argparse.ArgumentParser(description='Leakage and nominal delay of every cell, by corner')
    parser.add_argument('--corner', action='append', nargs='+', metavar=('NAME', 'LIBRARY'), required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    corners = []
    tables = {}
    try:
        for name, *libraries in args.corner:
            if not libraries:
                raise LibertyError(f'corner {name} has no library')
            corners.append(name)
            tables[name] = {}
            for library in libraries:
                tables[name].update(read_library(library))
    except (OSError, LibertyError) as error:
        print(f'FAIL {error}', file=sys.stderr)
        return 1

    names = sorted(tables[corners[0]])
    with open(args.out, 'w') as out:
        out.write('master\t' + '\t'.join(f'leakage_pw_{corner}\tdelay_ps_{corner}' for corner in corners) + '\n')
        for name in names:
            fields = [name]
            for corner in corners:
                if name not in tables[corner]:
                    print(f'FAIL {name} is missing at corner {corner}', file=sys.stderr)
                    return 1
                leakage, delay = tables[corner][name]
                fields += [f'{leakage:.1f}', 'NA' if delay is None else f'{delay:.2f}']
            out.write('\t'.join(fields) + '\n')
    print(f'{len(names)} cells at {len(corners)} corners written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
