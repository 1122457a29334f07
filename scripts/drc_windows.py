#!/usr/bin/env python3
"""Count the die windows that the DRC runs of sign-off have drawn."""

import argparse
import collections
import math
import pathlib
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    # Shapes that cross a window edge are kept whole, and rails and straps
    # run across the die, so each layer whose shapes span less than 1.5
    # windows votes with the centre of its extent.
    votes = collections.Counter()
    # Wiring layers are cut at the window, so they vote first. A window in
    # the notch holds only slivers of the cells at its edge.
    layers = [index for index in layout.layer_indexes() if 19 <= layout.get_info(index).layer < 100]
    if not any(not db.Region(top.begin_shapes_rec(index)).is_empty() and
               db.Region(top.begin_shapes_rec(index)).bbox().width() * layout.dbu <= 1.5 * WINDOW_UM
               for index in layers):
        layers = layout.layer_indexes()
    for index in layers:
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        if box.width() * layout.dbu > 1.5 * WINDOW_UM or box.height() * layout.dbu > 1.5 * WINDOW_UM:
            continue
        centre = box.center()
        votes[(int(centre.x * layout.dbu / (width / columns)), int(centre.y * layout.dbu / (height / rows)))] += 1
    if not votes:
        raise SystemExit(f"FAIL {path}: no layer lies within one window")
    return votes.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die box width in um")
    parser.add_argument("--height", type=float, required=True, help="die box height in um")
    parser.add_argument("--notch-width", type=float, default=0.0, help="northeast notch width in um")
    parser.add_argument("--notch-height", type=float, default=0.0, help="northeast notch height in um")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    arguments = parser.parse_args()

    columns = math.ceil(arguments.width / WINDOW_UM)
    rows = math.ceil(arguments.height / WINDOW_UM)
    total = columns * rows
    drawn = set()
    for folder in arguments.runs:
        windows = sorted(pathlib.Path(folder).glob("window*.gds"))
        if not windows:
            print(f"FAIL {folder}: no window GDS")
            return 1
        seen = {window_of(path, arguments.width, arguments.height, columns, rows) for path in windows}
        new = seen - drawn
        drawn |= seen
        print(f"{folder}: {len(windows)} windows, {len(seen)} places, {len(new)} not drawn before")
    print(f"drawn at least once: {len(drawn)} of {total} windows ({100.0 * len(drawn) / total:.1f}%)")

    # A window belongs to the L when its centre lies outside the notch.
    def in_l(place):
        x = (place[0] + 0.5) * arguments.width / columns
        y = (place[1] + 0.5) * arguments.height / rows
        return not (x > arguments.width - arguments.notch_width and y > arguments.height - arguments.notch_height)

    l_windows = [(column, row) for column in range(columns) for row in range(rows) if in_l((column, row))]
    drawn_in_l = [place for place in drawn if in_l(place)]
    print(f"in the L: {len(drawn_in_l)} of {len(l_windows)} windows ({100.0 * len(drawn_in_l) / len(l_windows):.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
