#!/usr/bin/env python3

import argparse
import collections
import math
import pathlib
import re
import statistics
import sys

CORNERS = ("slow", "fast")
CLASSES = ("scan input", "functional", "SRAM pin", "port", "other")
HOLD_CELL = re.compile(r"(eco_)?hold\d+$")

# REPORT LINES
POINT_LINE = re.compile(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^()]+)\)$")
NOTE_LINE = re.compile(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?([a-z].*)$")
TOTAL_LINE = re.compile(r"\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
OBJECT_LINE = re.compile(r"(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
CLOCK_EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)$")
CLOCK_NOTES = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}
CHECK_NOTES = {"clock uncertainty", "clock reconvergence pessimism", "library hold time",
               "library removal time", "clock gating hold time", "output external delay"}

Point = collections.namedtuple("Point", "delay time pin master")
Note = collections.namedtuple("Note", "delay time text")


class ReportError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


class Lines:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().splitlines()
        self.index = 0

    def at_end(self):
        return self.index >= len(self.lines)

    def peek(self):
        return "" if self.at_end() else self.lines[self.index]

    def take(self):
        if self.at_end():
            raise ReportError(f"{self.path}: report ends inside a path")
        line = self.lines[self.index]
        self.index += 1
        return line

    def error(self, text):
        return ReportError(f"{self.path}:{self.index}: {text}")

    def expect(self, pattern, what):
        line = self.take()
        match = re.fullmatch(pattern, line)
        if not match:
            raise self.error(f"expected {what}, found '{line}'")
        return match


def read_object(lines, kind):
    match = lines.expect(OBJECT_LINE, f"{kind} line")
    if match.group(1) != kind:
        raise lines.error(f"expected {kind}, found {match.group(1)}")
    description = match.group(3)
    if description is None:
        description = lines.expect(r"\s+\((.+)\)", f"{kind} description").group(1)
    return match.group(2), description


def read_points(lines, closing):
    points = []
    while True:
        line = lines.take()
        total = TOTAL_LINE.fullmatch(line)
        if total:
            if total.group(2) != closing:
                raise lines.error(f"expected {closing}, found '{line}'")
            return points
        point = POINT_LINE.fullmatch(line)
        if point:
            points.append(Point(float(point.group(1)), float(point.group(2)), point.group(4), point.group(5)))
            continue
        note = NOTE_LINE.fullmatch(line)
        if note:
            text = note.group(3)
            if text in CLOCK_NOTES or text in CHECK_NOTES or text == "input external delay" or CLOCK_EDGE.fullmatch(text):
                points.append(Note(float(note.group(1)), float(note.group(2)), text))
                continue
        raise lines.error(f"cannot read '{line}'")


def clock_side(points):
    pins = [point for point in points if isinstance(point, Point)]
    gates = tuple(dict.fromkeys(instance_of(point.pin) for point in pins if point.master.startswith("ICG")))
    leaf = None
    if pins:
        register = instance_of(pins[-1].pin)
        drivers = [instance_of(point.pin) for point in pins if instance_of(point.pin) != register]
        leaf = drivers[-1] if drivers else None
    return gates, leaf


def read_path(lines):
    start, start_description = read_object(lines, "Startpoint")
    end, end_description = read_object(lines, "Endpoint")
    lines.expect(r"Path Group: \S+", "path group")
    lines.expect(r"Path Type: min", "a min path")
    lines.expect(r"", "blank line")
    lines.expect(r"\s*Delay\s+Time\s+Description", "column heading")
    lines.expect(r"-+", "rule")
    launch = read_points(lines, "data arrival time")
    lines.expect(r"", "blank line")
    capture = read_points(lines, "data required time")
    lines.expect(r"-+", "rule")
    lines.expect(TOTAL_LINE, "data required time")
    lines.expect(TOTAL_LINE, "data arrival time")
    lines.expect(r"-+", "rule")
    slack = float(lines.expect(SLACK_LINE, "slack").group(1))

    # LAUNCH CLOCK AND DATA
    # A port's launch point is the external delay, which is counted from the
    # reference register's clock arrival just above it.
    start_is_port = "input port" in start_description
    if start_is_port:
        marks = [index for index, point in enumerate(launch)
                 if isinstance(point, Note) and point.text == "input external delay"]
        if not marks or marks[0] == 0:
            raise lines.error(f"no input external delay on the path from {start}")
        launch_clock = launch[:marks[0]]
        data = launch[marks[0] + 1:]
        launch_arrival = launch_clock[-1].time
    else:
        marks = [index for index, point in enumerate(launch)
                 if isinstance(point, Point) and instance_of(point.pin) == start]
        if not marks:
            raise lines.error(f"no clock pin of the startpoint {start}")
        launch_clock = launch[:marks[0] + 1]
        data = launch[marks[0] + 1:]
        launch_arrival = launch[marks[0]].time
    data_pins = [point for point in data if isinstance(point, Point)]
    if not data_pins:
        raise lines.error(f"no data pins on the path to {end}")

    # CAPTURE CLOCK
    checks = [index for index, point in enumerate(capture) if isinstance(point, Note) and point.text in CHECK_NOTES]
    if not checks or checks[0] == 0:
        raise lines.error(f"no capture clock arrival on the path to {end}")
    capture_clock = capture[:checks[0]]
    capture_arrival = capture_clock[-1].time
    hold_times = [point.delay for point in capture if isinstance(point, Note) and point.text == "library hold time"]

    # HOLD CELLS
    # The input pin line of each cell is needed to tell its own delay from
    # the wire into it.
    hold_points = collections.defaultdict(list)
    for point in data_pins:
        if HOLD_CELL.fullmatch(instance_of(point.pin)):
            hold_points[instance_of(point.pin)].append(point)
    hold_delays = {}
    for cell, points in hold_points.items():
        if len(points) != 2:
            raise lines.error(f"hold cell {cell} has {len(points)} pin lines, expected its input and output")
        hold_delays[cell] = points[1].delay

    launch_gates, launch_leaf = clock_side(launch_clock)
    capture_gates, capture_leaf = clock_side(capture_clock)
    return {
        "start": start,
        "start_is_port": start_is_port,
        "end": end,
        "end_pin": data_pins[-1].pin,
        "slack": slack,
        "skew": capture_arrival - launch_arrival,
        "hold_time": hold_times[0] if hold_times else None,
        "hold_delays": hold_delays,
        "hold_delay": sum(hold_delays.values()),
        "different_gates": launch_gates != capture_gates,
        "same_leaf": launch_leaf is not None and launch_leaf == capture_leaf,
    }


def read_paths(path):
    if not path.is_file():
        raise ReportError(f"missing path report {path}")
    lines = Lines(path)
    paths = []
    while True:
        while not lines.at_end() and lines.peek().strip() == "":
            lines.take()
        if lines.at_end():
            break
        paths.append(read_path(lines))
    if not paths:
        raise ReportError(f"no paths in {path}")
    return paths


def read_cells(path):
    if not path.is_file():
        raise ReportError(f"missing cell table {path}")
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or not HOLD_CELL.fullmatch(fields[0]):
                raise ValueError
            cells[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
    if not cells:
        raise ReportError(f"no cells in {path}")
    return cells


def endpoint_class(path):
    if path["start_is_port"]:
        return "port"
    if "u_macro" in instance_of(path["end_pin"]):
        return "SRAM pin"
    pin = path["end_pin"].rsplit("/", 1)[-1] if "/" in path["end_pin"] else None
    if pin == "SI":
        return "scan input"
    if pin == "D":
        return "functional"
    return "other"


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def print_table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    for row in [headings] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())


def print_masters(cells):
    counts = collections.Counter()
    for name, (master, _, _) in cells.items():
        counts[master, "eco_hold" if name.startswith("eco_") else "hold"] += 1
    masters = sorted({master for master, _ in counts})
    rows = [[master, counts[master, "hold"], counts[master, "eco_hold"], counts[master, "hold"] + counts[master, "eco_hold"]]
            for master in masters]
    rows.append(["total", sum(row[1] for row in rows), sum(row[2] for row in rows), len(cells)])
    print("HOLD CELLS BY MASTER")
    print_table(["master", "hold", "eco_hold", "total"], rows)


def print_classes(corner, paths, cells, margin):
    owner = {}
    for path in sorted(paths, key=lambda path: (path["slack"], path["end"])):
        for cell in path["hold_delays"]:
            owner.setdefault(cell, endpoint_class(path))
    owned = collections.Counter(owner.values())
    by_class = collections.defaultdict(list)
    for path in paths:
        by_class[endpoint_class(path)].append(path)

    rows = []
    for name in CLASSES + ("total",):
        members = paths if name == "total" else by_class[name]
        skews = [path["skew"] for path in members]
        spare = [path["slack"] - path["hold_delay"] for path in members]
        rows.append([
            name,
            len(members),
            len(owner) if name == "total" else owned[name],
            median(skews),
            f"{max(skews):.1f}" if skews else "-",
            median([path["hold_time"] for path in members if path["hold_time"] is not None]),
            median([path["hold_delay"] for path in members]),
            median([path["slack"] for path in members]),
            sum(1 for value in spare if value < 0),
            sum(1 for value in spare if value < margin),
            sum(1 for path in members if path["different_gates"]),
            sum(1 for path in members if path["same_leaf"]),
        ])
    print(f"ENDPOINTS WITH A HOLD CELL ON THEIR WORST HOLD PATH, {corner.upper()} CORNER")
    print(f"{len(owner)} of {len(cells)} hold cells lie on these paths.")
    print_table(["class", "endpoints", "cells", "median skew", "max skew", "median hold time", "median hold delay", "median slack",
                 "miss without", f"under {margin:g} without", "different gates", "same leaf"], rows)


def print_removable(corner_cells, margin):
    slow, fast = (corner_cells[corner] for corner in CORNERS)
    untimed = sorted(name for name in slow
                     if not all(math.isfinite(cells[name][1]) and abs(cells[name][1]) < 1e20 for cells in (slow, fast)))
    timed = [name for name in sorted(slow) if name not in untimed]
    removable = [name for name in timed
                 if all(cells[name][1] - cells[name][2] >= margin for cells in (slow, fast))]
    masters = collections.Counter(slow[name][0] for name in removable)
    print(f"HOLD CELLS REMOVABLE ALONE WITH {margin:g} PS LEFT AT BOTH CORNERS")
    print(f"{len(removable)} of {len(timed)} timed cells, median fast slack through hold cells "
          f"{median([fast[name][1] for name in timed])} ps, through the removable ones "
          f"{median([fast[name][1] for name in removable])} ps.")
    if untimed:
        print(f"{len(untimed)} cells carry no timed path, for example {untimed[0]}.")
    print_table(["master", "removable"], [[master, count] for master, count in sorted(masters.items())])


def print_trace(corner, paths, start, register):
    carried = collections.defaultdict(list)
    for path in paths:
        for cell in path["hold_delays"]:
            carried[cell].append(path["end"])
    print(f"HOLD CELLS FROM {start} TO {register}, {corner.upper()} CORNER")
    ends = [path for path in paths if path["end"] == register or path["end"].startswith(register + "$")]
    if not ends:
        print(f"No worst hold path through a hold cell ends at {register}.")
        return
    for path in ends:
        if path["start"] != start:
            print(f"The worst hold path at {path['end']} starts at {path['start']}, not at {start}.")
            continue
        print(f"{path['end']}: slack {path['slack']:.1f} ps, hold delay {path['hold_delay']:.1f} ps")
        rows = []
        for cell, delay in path["hold_delays"].items():
            served = sorted(carried[cell])
            rows.append([cell, f"{delay:.1f}", len(served), " ".join(served)])
        print_table(["cell", "delay", "endpoints", "worst hold path of"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hold_dir", type=pathlib.Path, help="the stage's hold folder with both corners' reports")
    parser.add_argument("--margin", type=float, default=15.0, help="hold repair margin in ps")
    parser.add_argument("--trace-start", default="llr_tready", help="port whose hold cells are listed")
    parser.add_argument("--trace-register", default="u_llr_output.beat_valid", help="register at the end of that path")
    arguments = parser.parse_args()

    try:
        corner_cells = {corner: read_cells(arguments.hold_dir / f"{corner}.cells.tsv") for corner in CORNERS}
        corner_paths = {corner: read_paths(arguments.hold_dir / f"{corner}.paths.rpt") for corner in CORNERS}
    except ReportError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    if set(corner_cells["slow"]) != set(corner_cells["fast"]):
        print("FAIL the two corners list different hold cells", file=sys.stderr)
        return 1

    print_masters(corner_cells["slow"])
    for corner in CORNERS:
        print()
        print_classes(corner, corner_paths[corner], corner_cells[corner], arguments.margin)
    print()
    print_removable(corner_cells, arguments.margin)
    for corner in CORNERS:
        print()
        print_trace(corner, corner_paths[corner], arguments.trace_start, arguments.trace_register)
    return 0


if __name__ == "__main__":
    sys.exit(main())
