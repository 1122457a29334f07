#!/usr/bin/env python3

import argparse
import re
import sys

DIE_AREA = re.compile(r'^DIEAREA\s+(.*);', re.MULTILINE)
POINT = re.compile(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)')
UNITS = re.compile(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', re.MULTILINE)
RECT = re.compile(r'^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$')


class NotchError(Exception):
    pass


def read_notch(def_path):
    with open(def_path) as source:
        text = source.read()
    units = UNITS.search(text)
    area = DIE_AREA.search(text)
    if not units or not area:
        raise NotchError(f'{def_path}: no UNITS or DIEAREA')
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in POINT.findall(area.group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise NotchError(f'{def_path}: die area {points} is not an L')

    # The plan's L has its notch in the northeast corner
    left, notch_x, right = xs
    bottom, notch_y, top = ys
    expected = {(left, bottom), (left, top), (notch_x, top), (notch_x, notch_y), (right, notch_y), (right, bottom)}
    if set(points) != expected:
        raise NotchError(f'{def_path}: die area {points} has no northeast notch')
    return notch_x, notch_y, right, top


def clip(rect, notch):
    """The parts of a rectangle that lie outside the notch."""
    x1, y1, x2, y2 = rect
    nx1, ny1, nx2, ny2 = notch
    if x2 <= nx1 or y2 <= ny1 or x1 >= nx2 or y1 >= ny2:
        return [rect]
    parts = []
    if x1 < nx1:
        parts.append((x1, y1, nx1, y2))
    if y1 < ny1:
        parts.append((max(x1, nx1), y1, x2, ny1))
    return parts


def main():
    parser = argparse.ArgumentParser(description='Frees the notch of an L-shaped block in its LEF abstract')
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF with the L-shaped die area')
    parser.add_argument('--lef', required=True, help='abstract as written')
    parser.add_argument('--out', required=True, help='abstract with the notch free')
    arguments = parser.parse_args()

    try:
        notch = read_notch(arguments.def_path)
        with open(arguments.lef) as source:
            lines = source.read().split('\n')

        # OBSTRUCTIONS
        # The abstract writer blocks every layer over the notch, where the chip
        # places other macros. Obstructions are cut back to the L. A pin in the
        # notch would be a layout fault, so it stops the script.
        # An obstruction layer whose shapes all lay in the notch is dropped.
        output = []
        section = None
        layer_line = None
        clipped = 0
        removed = 0
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:1] == ['OBS']:
                section = 'OBS'
            elif words[:1] == ['PIN']:
                section = 'PIN ' + words[1]
            elif words[:1] == ['END'] and section == 'OBS':
                section = None
                layer_line = None
            if 'POLYGON' in words:
                raise NotchError(f'{arguments.lef}:{number}: polygons are not handled')
            if section == 'OBS' and words[:1] == ['LAYER']:
                layer_line = line
                continue
            match = RECT.match(line)
            if not match:
                if 'RECT' in words:
                    raise NotchError(f'{arguments.lef}:{number}: cannot read {line.strip()}')
                output.append(line)
                continue
            rect = tuple(float(value) for value in match.group(2, 3, 4, 5))
            parts = clip(rect, notch)
            if parts != [rect]:
                if section != 'OBS':
                    raise NotchError(f'{arguments.lef}:{number}: {section} has a shape in the notch')
                if parts:
                    clipped += 1
                else:
                    removed += 1
            if parts and layer_line is not None:
                output.append(layer_line)
                layer_line = None
            if parts == [rect]:
                output.append(line)
                continue
            for part in parts:
                output.append(f'{match.group(1)}RECT  {part[0]:.3f} {part[1]:.3f} {part[2]:.3f} {part[3]:.3f} ;')
    except (NotchError, OSError, ValueError) as error:
        print(f'LEF notch: {error}')
        return 2

    with open(arguments.out, 'w') as target:
        target.write('\n'.join(output))
    print(f'LEF notch x {notch[0]:.3f} to {notch[2]:.3f}, y {notch[1]:.3f} to {notch[3]:.3f}: '
          f'{clipped} obstructions cut back, {removed} removed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
