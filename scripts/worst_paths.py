#!/usr/bin/env python3
"""Summarize the setup paths of a full_clock_expanded timing report."""

import argparse
import collections
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def unit(name):
    if "." not in name and "/" not in name:
        return "port"
    return name.split(".")[0].split("/")[0]


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
        launch, capture = block.split("data arrival time", 1)
        launch_lines = [m for m in map(LINE.match, launch.splitlines()) if m]
        capture_lines = [m for m in map(LINE.match, capture.splitlines()) if m]
        launch_pin = next((i for i, m in enumerate(launch_lines)
                           if m.group(1) is None and m.group(7).startswith(start + "/")), None)
        if launch_pin is None:
            before, after = launch.split("input external delay", 1)
            external = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*$", before)
            launch_clock = float(external.group(2)) - float(external.group(1))
            data_lines = [m for m in map(LINE.match, after.splitlines()) if m]
        else:
            launch_clock = float(launch_lines[launch_pin].group(5))
            data_lines = launch_lines[launch_pin + 1:]
        capture_pin = next(m for m in capture_lines if m.group(7).startswith(end + "/"))
        reconvergence = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", capture)
        capture_clock = float(capture_pin.group(5)) - 1000.0 + (float(reconvergence.group(1)) if reconvergence else 0.0)
        outputs = [m for m in data_lines if m.group(1) is not None]
        inputs = [m for m in data_lines if m.group(1) is None]
        levels = len(outputs) - (0 if launch_pin is None else 1)
        cell_delay = sum(float(m.group(4)) for m in outputs)
        wire_delay = sum(float(m.group(4)) for m in inputs)
        hold_cells = sum(1 for m in outputs if m.group(8).startswith("HB"))
        macro = next((m.group(8) for m in launch_lines + capture_lines
                      if m.group(8).startswith("fakeram") and m.group(7).split("/")[0] in (start, end)), "")
        paths.append({
            "slack": slack, "start": start, "end": end, "levels": levels,
            "cell": cell_delay, "wire": wire_delay, "hold_cells": hold_cells, "macro": macro,
            "skew": capture_clock - launch_clock,
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    arguments = parser.parse_args()
    with open(arguments.report) as handle:
        paths = parse(handle.read())
    if not paths:
        print(f"FAIL no paths read from {arguments.report}")
        return 1
    print("slack  start unit          end unit            levels  cell  wire  skew  hold cells  macro")
    for path in paths:
        print(f"{path['slack']:5.1f}  {unit(path['start']):18}  {unit(path['end']):18}  {path['levels']:6d}  "
              f"{path['cell']:4.0f}  {path['wire']:4.0f}  {path['skew']:4.0f}  {path['hold_cells']:10d}  {path['macro']}")
    groups = collections.defaultdict(list)
    for path in paths:
        groups[(unit(path["start"]), unit(path["end"]))].append(path)
    print()
    print("paths  from -> to                               worst  levels  cell  wire  skew")
    for (start, end), members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        count = len(members)
        print(f"{count:5d}  {start + ' -> ' + end:40} {min(p['slack'] for p in members):5.1f}  "
              f"{sum(p['levels'] for p in members) / count:6.1f}  {sum(p['cell'] for p in members) / count:4.0f}  "
              f"{sum(p['wire'] for p in members) / count:4.0f}  {sum(p['skew'] for p in members) / count:4.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
